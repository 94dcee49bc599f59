source $::env(FLOW_DIR)/common.tcl

set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set failures {}
set notes [list "abstract: $::env(HANDOFF_LEF)" "timing view: $::env(HANDOFF_LIB)"]

# TEST TOP
# The block is read only through its views, under a top that wires each of
# its pins to a port of the same name.
set extra_libs($corner) $::env(HANDOFF_LIB)
read_libraries $corner
read_physical
read_lef $::env(HANDOFF_LEF)
read_verilog $::env(HANDOFF_TEST_TOP)
link_design ${level}_test

set inst [[ord::get_db_block] findInst block]
if { $inst == "NULL" } {
  error "no instance of $level in the test top"
}
set master [$inst getMaster]
lappend notes [format "%s: %s, %.3f x %.3f um" $level [$master getType] \
  [microns [$master getWidth]] [microns [$master getHeight]]]
if { ![$master isBlock] } {
  lappend failures "$level is no block in its abstract ([$master getType])"
}

# PINS
# The netlist's ports, the abstract's signal pins and the timing view's pins
# must be the same bits.
set ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
  lappend ports [$bterm getName]
}
set abstract {}
set supplies {}
foreach mterm [$master getMTerms] {
  if { [$mterm getSigType] in {POWER GROUND} } {
    lappend supplies [$mterm getName]
  } else {
    lappend abstract [$mterm getName]
  }
}
set lib_cell [get_lib_cells */$level]
set timing {}
set buses {}
foreach pin [get_lib_pins [get_full_name $lib_cell]/*] {
  set name [get_name $pin]
  if { [regexp {^(.*)\[\d+\]$} $name match bus] } {
    lappend buses $bus
  }
  lappend timing $name
}
set timing [lmap name $timing {expr {$name in $buses ? [continue] : $name}}]

# write_timing_model gives the supply pins as plain inputs, which the
# netlist leaves unconnected.
set timing_supplies [lmap name $timing {expr {$name in $supplies ? $name : [continue]}}]
set timing [lmap name $timing {expr {$name in $supplies ? [continue] : $name}}]
if { $timing_supplies != {} } {
  lappend notes "supply pins as plain inputs in the timing view: $timing_supplies"
}
foreach {view names} [list abstract $abstract "timing view" $timing] {
  set missing [lmap port $ports {expr {$port in $names ? [continue] : $port}}]
  set extra [lmap name $names {expr {$name in $ports ? [continue] : $name}}]
  if { $missing != {} } {
    lappend failures "[llength $missing] ports missing from the $view: [lrange [lsort -dictionary $missing] 0 9]"
  }
  if { $extra != {} } {
    lappend failures "[llength $extra] pins of the $view not in the netlist: [lrange [lsort -dictionary $extra] 0 9]"
  }
}
lappend notes "pins: [llength $ports] in the netlist, [llength $abstract] signal pins in the abstract, [llength $timing] in the timing view"

# PATHS
# The level's own func constraints of this corner fit the test top, whose
# ports carry the same names.
utl::teeStringBegin
read_sdc $::env(HANDOFF_SDC)
set log [utl::teeStringEnd]
set warnings [regexp -all -line {^\[?WARNING} $log]
lappend notes "warnings while reading $::env(HANDOFF_SDC): $warnings"
set report $::env(HANDOFF_REPORT).paths
sta::redirect_file_begin $report
report_checks -path_delay min_max -group_path_count 3 -digits 3
sta::redirect_file_end
set channel [open $report]
set paths [regexp -all -line {^Startpoint:} [read $channel]]
close $channel
if { $paths == 0 } {
  lappend failures "report_checks found no path through $level"
}
lappend notes [format "report_checks: %d paths, worst setup %.3f ns, hold %.3f ns" $paths \
  [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]

# The full netlist under the same SDC, port by port, for comparison. Ports
# held by case analysis read 0 for both and are left out.
source [file dirname [info script]]/slack.tcl
set channel [open $::env(HANDOFF_RECORD)]
set netlist {}
foreach line [lrange [split [string trim [read $channel]] "\n"] 1 end] {
  dict set netlist [lindex $line 0] [lrange $line 1 end]
}
close $channel
set worst {}
foreach line [lrange [slack_record] 1 end] {
  set name [lindex $line 0]
  if { ![dict exists $netlist $name] || ([lindex $line 1] == 0 && [lindex $line 2] == 0) } {
    continue
  }
  foreach slack [lrange $line 1 end] reference [dict get $netlist $name] side {setup hold} {
    if { ![regexp {^-?[0-9.]+$} $slack] || ![regexp {^-?[0-9.]+$} $reference] } {
      continue
    }
    foreach key {view netlist} value [list $slack $reference] {
      if { ![dict exists $worst $side $key] || $value < [lindex [dict get $worst $side $key] 0] } {
        dict set worst $side $key [list $value $name]
      }
    }
  }
}
foreach side {setup hold} {
  lappend notes [format "worst %s through a port: view %.3f ns at %s, netlist %.3f ns at %s" \
    $side {*}[dict get $worst $side view] {*}[dict get $worst $side netlist]]
}

# VERDICT
set channel [open $::env(HANDOFF_REPORT) w]
foreach note $notes {
  puts $channel $note
}
foreach failure $failures {
  puts $channel "failed: $failure"
}
puts $channel [expr {$failures == {} ? "PASS" : "FAIL"}]
close $channel
exit [expr {$failures == {} ? 0 : 1}]
