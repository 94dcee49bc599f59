source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/[file tail $::env(LEVEL_DIR)]/settings.tcl

set stage $::env(STAGE_NAME)
set mode $::env(MODE)
set corner $::env(CORNER)
if { [info exists ::env(PHASE_DIR)] } {
  set extra_libs($corner) $::env(PHASE_DIR)/ftic_phase_$corner.lib
}
read_libraries $corner
read_db $::env(LEVEL_DIR)/$stage.odb
set_wire_parasitics

# PARASITICS
switch $stage {
  place - cts {
    estimate_parasitics -placement
  }
  grt {
    estimate_parasitics -global_routing
  }
  default {
    read_spef $::env(LEVEL_DIR)/${stage}_$corner.spef
  }
}

if { $stage != "place" } {
  set ::clock_tree_built 1
}
read_constraints $::env(SDC_FILE)
set report $::env(LEVEL_DIR)/reports/${stage}_${mode}_$corner.rpt

# PATHS
set setup [sta::worst_slack_cmd max]
set setup_total [sta::total_negative_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set hold_total [sta::total_negative_slack_cmd min]
set channel [open $report w]
puts $channel [format "%s %s %s: setup %.3f ns (total %.3f), hold %.3f ns (total %.3f)" $stage $mode $corner \
  [expr {$setup * 1e9}] [expr {$setup_total * 1e9}] [expr {$hold * 1e9}] [expr {$hold_total * 1e9}]]
close $channel
sta::redirect_file_append_begin $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end

# CLOCK TREE
if { $stage != "place" } {
  set block_trees {}
  if { [info exists ::env(PHASE_DIR)] } {
    dict set block_trees ftic_phase [block_clock_tree $::env(PHASE_DIR)/ftic_phase_$corner.lib]
  }
  report_clock_tree $::env(LEVEL_DIR)/reports/${stage}_clock_$corner.txt $insertion_budget $skew_budget $block_trees
}

# UNCONSTRAINED ENDPOINTS
# Checked last, so that the report stands even when the mode fails here. An
# endpoint that check_setup calls unconstrained passes only if every start
# point behind it is an input port bounded by set_max_delay
# -ignore_clock_latency with set_false_path -hold, as for an asynchronous
# input. The exceptions are read back from the timer's own SDC.
set written $::env(LEVEL_DIR)/reports/${stage}_${mode}_$corner.sdc
write_sdc -no_timestamp $written
set source [open $written]
set text [string map [list "\\\n" " "] [read $source]]
close $source
file delete $written
set bounded {}
set held {}
foreach line [split $text "\n"] {
  set ports [regexp -all -inline {get_ports \{[^\}]*\}} $line]
  set names {}
  foreach entry $ports {
    lappend names {*}[string range $entry 11 end-1]
  }
  if { [regexp {^set_max_delay .*-ignore_clock_latency} $line] && ![regexp -- {-to|-through} $line] } {
    lappend bounded {*}$names
  } elseif { [regexp {^set_false_path -hold} $line] && ![regexp -- {-to|-through} $line] } {
    lappend held {*}$names
  }
}

utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_log [utl::teeStringEnd]
set failures {}
set blocks [regexp -all -inline {Warning:[^\n]*(?:\n[ \t]+[^\n]*)*} $setup_log]
set rest $setup_log
foreach block $blocks {
  set rest [string map [list $block ""] $rest]
}
if { [string trim $rest] != "" } {
  lappend failures "unread check_setup output: [string trim $rest]"
}
foreach block $blocks {
  set lines [split $block "\n"]
  # A spare flop's clock pin is tied low, so it has no clock.
  if { [string match "*unclocked register/latch pins*" [lindex $lines 0]] } {
    set unclocked {}
    foreach name [lrange $lines 1 end] {
      set name [string trim $name]
      set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"]
      if { ![string match spare_* $name] || $driver == ""
           || ![string match sg13g2_tie* [get_property [get_cells -of_objects $driver] ref_name]] } {
        lappend unclocked $name
      }
    }
    if { $unclocked != {} } {
      lappend failures "unclocked register pins: [join $unclocked {, }]"
    }
    continue
  }
  if { ![string match "*unconstrained endpoint*" [lindex $lines 0]] } {
    lappend failures $block
    continue
  }
  foreach endpoint [lrange $lines 1 end] {
    set endpoint [string trim $endpoint]
    set object [get_ports -quiet $endpoint]
    if { $object == "" } {
      set object [get_pins $endpoint]
    }
    set starts [get_fanin -to $object -startpoints_only -flat]
    set reasons {}
    if { $starts == "" } {
      lappend reasons "no start point"
    }
    foreach start $starts {
      set name [get_full_name $start]
      if { [get_ports -quiet $name] == "" || [get_property [get_ports $name] direction] != "input" } {
        lappend reasons "$name is no input port"
      } elseif { $name ni $bounded } {
        lappend reasons "$name has no set_max_delay -ignore_clock_latency"
      } elseif { $name ni $held } {
        lappend reasons "$name has no set_false_path -hold"
      }
    }
    if { $reasons != {} } {
      lappend failures "unconstrained endpoint $endpoint: [join $reasons {, }]"
    }
  }
}
if { [string trim $setup_log] == "" } {
  puts "check_setup: clean"
} elseif { $failures == {} } {
  puts "check_setup: every unconstrained endpoint is bounded as an asynchronous input"
} else {
  error "check_setup in mode $mode:\n[join $failures \n]"
}
