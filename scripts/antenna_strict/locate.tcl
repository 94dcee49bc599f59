read_db $::env(ANTENNA_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set blocks [split $::env(ANTENNA_BLOCKS)]

# INSTANCES
set boxes {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  lappend boxes [list $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc pin_distance {iterm x y} {
  set box [$iterm getBBox]
  set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
  set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
  return [expr {hypot($dx, $dy)}]
}

# POINTS
# A point in a hardened block is given in the block's own coordinates, so
# that its database can name the gate.
set input [open $::env(ANTENNA_POINTS)]
set output [open $::env(ANTENNA_NAMES) w]
while { [gets $input line] >= 0 } {
  lassign $line xu yu
  set x [expr {round($xu * $dbu)}]
  set y [expr {round($yu * $dbu)}]
  set found 0
  foreach entry $boxes {
    lassign $entry inst left bottom right top
    if { $x < $left || $x > $right || $y < $bottom || $y > $top } {
      continue
    }
    set found 1
    set master [$inst getMaster]
    if { [$master getName] in $blocks } {
      switch [$inst getOrient] {
        R0 { set local [list [expr {$x - $left}] [expr {$y - $bottom}]] }
        MX { set local [list [expr {$x - $left}] [expr {$top - $y}]] }
        MY { set local [list [expr {$right - $x}] [expr {$y - $bottom}]] }
        R180 { set local [list [expr {$right - $x}] [expr {$top - $y}]] }
        default { error "[$inst getName] is placed [$inst getOrient]" }
      }
      puts $output "$xu $yu block [$inst getName] [$master getName] [expr {[lindex $local 0] / double($dbu)}] [expr {[lindex $local 1] / double($dbu)}]"
      continue
    }

    # The gates behind a macro's pins lie deep inside it, so no pin is named.
    if { [$master getType] == "BLOCK" } {
      puts $output "$xu $yu macro [$inst getName] [$master getName]"
      continue
    }
    set nearest ""
    set distance 1e18
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { ![$iterm isInputSignal] || $net == "NULL" } {
        continue
      }
      set d [pin_distance $iterm $x $y]
      if { $d < $distance } {
        set distance $d
        set nearest $iterm
      }
    }
    if { $nearest == "" } {
      puts $output "$xu $yu cell [$inst getName] [$master getName] - -"
    } else {
      puts $output "$xu $yu cell [$inst getName] [$master getName] [[$nearest getMTerm] getName] [[$nearest getNet] getName]"
    }
  }
  if { !$found } {
    puts $output "$xu $yu none"
  }
}
close $input
close $output
