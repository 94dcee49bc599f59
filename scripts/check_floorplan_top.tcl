set database $::env(FLOORPLAN_DB)
set shift [expr {[info exists ::env(FLOORPLAN_SHIFT)] ? $::env(FLOORPLAN_SHIFT) : 0.0}]
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
set channel_max 40.0

proc result {name passed detail} {
  global failures
  if { $passed } {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

# PARTITIONS
set partitions {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "ftic_phase" } {
    lappend partitions $inst
  }
}
set partitions [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $partitions]
result partitions [expr {[llength $partitions] == 4}] "[llength $partitions] ftic_phase instances"

# A bad input for the check's own test: the last partition moved east.
if { $shift != 0.0 } {
  set last [lindex $partitions end]
  lassign [$last getLocation] x y
  $last setPlacementStatus PLACED
  $last setLocation [expr {$x + round($shift * $dbu)}] $y
  puts "NOTE [$last getName] moved east by $shift um"
}

# CHANNELS
set south [[[lindex $partitions 0] getBBox] yMin]
foreach inst $partitions {
  set box [$inst getBBox]
  result row/[$inst getName] [expr {[$box yMin] == $south}] [format "south edge at %.2f um" [expr {double([$box yMin]) / $dbu}]]
}
foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
  set gap [expr {double([[$east getBBox] xMin] - [[$west getBBox] xMax]) / $dbu}]
  result channel/[$west getName] [expr {$gap > 0.0 && $gap <= $channel_max}] \
    [format "%.2f um to %s, at most %.1f um" $gap [$east getName] $channel_max]
}

if { $failures } {
  puts "FLOORPLAN CHECK FAILED ($failures)"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
