source $::env(FLOW_DIR)/common.tcl

set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set failures {}
set notes [list "abstract: $::env(HANDOFF_LEF)" "late view: $::env(HANDOFF_LATE_LIB)" "early view: $::env(HANDOFF_EARLY_LIB)"]

# TEST TOP
# The block is read only through its views, under a top that wires each of
# its pins to a port of the same name.
read_libraries $corner
read_liberty -max $::env(HANDOFF_LATE_LIB)
read_liberty -min $::env(HANDOFF_EARLY_LIB)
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
set lib_cell [get_lib_cells ${level}_${corner}_late/$level]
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

# PORTS AGAINST THE NETLIST
# The views carry the derates in their delays, so the SDC's derates must not
# apply to them again. Every port must time no more optimistically through
# the views than through the netlist with its parasitics under the same SDC.
# Ports held by case analysis read 0 for both and are left out.
foreach view {late early} {
  foreach early_late {early late} {
    set_timing_derate -$early_late -cell_delay 1.0 [get_lib_cells ${level}_${corner}_$view/$level]
  }
}
source [file dirname [info script]]/slack.tcl
set tolerance 0.005
set channel [open $::env(HANDOFF_RECORD)]
set netlist {}
set clocks {}
foreach line [split [string trim [read $channel]] "\n"] {
  if { [lindex $line 0] ni {design driven wire} } {
    dict set netlist [lindex $line 0] [lrange $line 1 end]
  }
}
close $channel
set channel [open $::env(HANDOFF_RECORD)]
foreach line [split [string trim [read $channel]] "\n"] {
  if { [lrange $line 0 1] == "driven clock" } {
    dict set clocks [lindex $line 2] [lrange $line 3 4]
  }
}
close $channel
set pin_delays {}
set channel [open $::env(HANDOFF_DRIVE)]
foreach line [split [string trim [read $channel]] "\n"] {
  if { [lindex $line 0] == "wire" } {
    dict set pin_delays [lindex $line 1] [lindex $line 3] [lindex $line 4] [lindex $line 5]
  }
}
close $channel
if { [dict size $netlist] == 0 || [dict size $clocks] == 0 } {
  error "no port or no clock in $::env(HANDOFF_RECORD)"
}
set gaps {}
set compared 0
set optimistic 0
foreach line [lrange [slack_record] 1 end] {
  set name [lindex $line 0]
  if { ![dict exists $netlist $name] } {
    lappend failures "$name is timed through the views but not in the netlist"
    continue
  }
  set reference [dict get $netlist $name]
  dict unset netlist $name
  if { [lrange $line 1 end] == {0.0 0.0} && $reference == {0.0 0.0} } {
    continue
  }
  foreach slack [lrange $line 1 end] expected $reference side {setup hold} {
    if { $expected == "INF" } {
      continue
    }
    if { ![string is double -strict $slack] || ![string is double -strict $expected] } {
      lappend failures "$name $side slack $slack through the views, $expected in the netlist"
      continue
    }
    incr compared
    set gap [expr {$slack - $expected}]
    if { ![dict exists $gaps $side] || $gap > [lindex [dict get $gaps $side] 0] } {
      dict set gaps $side [list $gap $name $slack $expected]
    }
    if { ![dict exists $gaps $side,low] || $gap < [lindex [dict get $gaps $side,low] 0] } {
      dict set gaps $side,low [list $gap $name $slack $expected]
    }
    if { $gap > $tolerance } {
      incr optimistic
      if { $optimistic <= 10 } {
        lappend failures [format "%s %s slack %.3f ns through the views, %.3f ns in the netlist" $name $side $slack $expected]
      }
    }
  }
}
foreach name [dict keys $netlist] {
  if { [lsearch -exact [dict get $netlist $name] INF] < 0 } {
    lappend failures "$name is timed in the netlist but not through the views"
  }
}
if { $optimistic > 10 } {
  lappend failures "[expr {$optimistic - 10}] more port slacks more optimistic than the netlist"
}
lappend notes "port slacks compared: $compared, more optimistic than the netlist by over [expr {$tolerance * 1000}] ps: $optimistic"
foreach side {setup hold} {
  if { [dict exists $gaps $side] } {
    lappend notes [format "largest %s gap, views less netlist: %+.4f ns at %s (%.3f against %.3f ns)" \
      $side {*}[dict get $gaps $side]]
    lappend notes [format "smallest %s gap, views less netlist: %+.4f ns at %s (%.3f against %.3f ns)" \
      $side {*}[dict get $gaps $side,low]]
  }
}

# CLOCK TREE PATHS
# In each view the clock pin's min and max clock tree paths give the earliest
# and latest clock arrival at the sinks after the pin. The record has the
# arrivals in the netlist with the derates, from the port with its driving
# cell, and the delay to the pin under the same cell is taken off.
set clock_tolerance 0.020
foreach clock [all_clocks] {
  set name [get_name $clock]
  set ports [lmap source [get_property $clock sources] {get_full_name $source}]
  if { ![dict exists $clocks $name] } {
    lappend failures "no clock arrivals of $name in the record"
    continue
  }
  lassign [dict get $clocks $name] driven_earliest driven_latest
  foreach view {late early} file [list $::env(HANDOFF_LATE_LIB) $::env(HANDOFF_EARLY_LIB)] {
    set channel [open $file]
    set text [read $channel]
    close $channel
    foreach port $ports {
      if { ![dict exists $pin_delays $port rise min] || ![dict exists $pin_delays $port rise max] } {
        lappend failures "no delay to the pin $port in $::env(HANDOFF_DRIVE)"
        continue
      }
      set earliest [expr {$driven_earliest - [dict get $pin_delays $port rise min]}]
      set latest [expr {$driven_latest - [dict get $pin_delays $port rise max]}]
      set paths {}
      if { [regexp "pin\\(\"$port\"\\) \\{(.*?)\n    \\}\n" $text match block] } {
        foreach {match kind value} [regexp -all -inline \
          {timing_sense : positive_unate;\s*timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $block] {
          dict set paths $kind $value
        }
      }
      if { [dict size $paths] != 2 } {
        lappend failures "$view view: no min and max clock tree path on $port"
        continue
      }
      set minimum [dict get $paths min]
      set maximum [dict get $paths max]
      lappend notes [format "%s view, %s: clock tree paths %.3f to %.3f ns, netlist arrivals %.3f to %.3f ns after the pin (%.3f to %.3f ns after the port)" \
        $view $port $minimum $maximum $earliest $latest $driven_earliest $driven_latest]
      if { $minimum > $maximum } {
        lappend failures [format "%s view: min_clock_tree_path %.3f ns above max_clock_tree_path %.3f ns on %s" \
          $view $minimum $maximum $port]
      }
      if { abs($minimum - $earliest) > $clock_tolerance || abs($maximum - $latest) > $clock_tolerance } {
        lappend failures [format "%s view: clock tree paths %.3f to %.3f ns on %s, netlist arrivals %.3f to %.3f ns" \
          $view $minimum $maximum $port $earliest $latest]
      }
    }
  }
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
