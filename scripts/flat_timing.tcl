set root [file dirname [file dirname [file normalize [info script]]]]
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)

# LIBRARIES
# One corner a session, so that no view mixes the slow and fast corners.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
switch $corner {
  slow {
    set cell_corner slow_1p08V_125C
    set sram_corner slow_1p08V_125C
  }
  fast {
    set cell_corner fast_1p32V_m40C
    set sram_corner fast_1p32V_m55C
  }
  default {
    error "unknown corner $corner"
  }
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
foreach master {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${master}_$sram_corner.lib
}

# NETLISTS
# No Liberty view of ftic_phase is read, so every copy must link to the
# partition netlist.
read_verilog $::env(PHASE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design frome_tic
set partitions {u_phase0 u_phase1 u_phase2 u_phase3}
set notes {}
foreach partition $partitions {
  set cells [llength [get_cells -quiet $partition/*]]
  if { $cells == 0 } {
    error "$partition is not linked to the partition netlist"
  }
}
lappend notes "partition netlist: $::env(PHASE_NETLIST), [llength [get_cells u_phase0/*]] cells in each of 4 copies"
lappend notes "top netlist: $::env(TOP_NETLIST)"

# PARASITICS
# Read ahead of the SDC, whose mean clock arrival needs the tree's wires.
# The top's SPEF goes first. A read at the top level replaces the network of
# each net it names, while a read with -path adds the partition's part of an
# edge net to the network of the net outside, joined at the partition pin. In
# the other order the edge nets kept one part only. Each file is read once,
# since a second read adds to the first.
set failures {}
set annotation_failures {}
sta::redirect_string_begin
read_spef $::env(TOP_SPEF)
foreach partition $partitions {
  read_spef -path $partition $::env(PHASE_SPEF)
}
set log [sta::redirect_string_end]
set spef_warnings [regexp -all -inline -line {^Warning.*$} $log]
if { $spef_warnings != {} } {
  lappend annotation_failures "[llength $spef_warnings] warnings while reading the SPEF, first: [lindex $spef_warnings 0]"
  puts $log
}
lappend notes "parasitics: $::env(FLAT_PARASITICS) ($::env(TOP_SPEF), then $::env(PHASE_SPEF) in each copy)"

# ANNOTATION
# Every driver on a net must have parasitics that reach all its loads. An
# output with no net has no wire to annotate and is counted apart. Those are
# the open outputs of the clock tree's dummy loads (clkload*), which the
# annotation report lists as unannotated drivers.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set log [sta::redirect_string_end]
if { ![regexp {Found (\d+) unannotated drivers} $log match unannotated_count]
     || ![regexp {Found (\d+) partially unannotated drivers} $log match partial_count] } {
  error "unread annotation report: $log"
}
set section ""
set unannotated {}
set partial {}
foreach line [split $log "\n"] {
  if { [regexp {^Found \d+ unannotated} $line] } {
    set section unannotated
  } elseif { [regexp {^Found \d+ partially} $line] } {
    set section partial
  } elseif { $section != "" && [regexp {^ (\S.*)$} $line match name] } {
    lappend $section $name
  }
}
if { [llength $unannotated] != $unannotated_count || [llength $partial] != $partial_count } {
  error "annotation report lists [llength $unannotated] and [llength $partial] drivers against counts of $unannotated_count and $partial_count"
}

proc net_name {pin name} {
  if { $pin == "NULL" || [$pin is_top_level_port] || [$pin net] == "NULL" } {
    return $name
  }
  return [get_full_name [$pin net]]
}

# A tie cell whose every load a metal-only ECO has taken drives a net with no
# load and so no wire, which no extraction can annotate; it is counted apart.
set open_outputs 0
set unloaded 0
set unannotated_nets {}
foreach name $unannotated {
  set pin [sta::find_pin $name]
  if { $pin != "NULL" && ![$pin is_top_level_port] && [$pin net] == "NULL" } {
    incr open_outputs
  } elseif { $pin != "NULL" && ![$pin is_top_level_port]
             && [llength [get_pins -quiet -of_objects [$pin net] -filter "direction == input"]] == 0
             && [llength [get_ports -quiet -of_objects [$pin net]]] == 0 } {
    incr unloaded
  } else {
    lappend unannotated_nets [net_name $pin $name]
  }
}
set partial_nets {}
foreach name $partial {
  lappend partial_nets [net_name [sta::find_pin $name] $name]
}

set drivers [llength [get_ports -quiet -filter "direction == input"]]
foreach pin [get_pins -hierarchical *] {
  if { ![$pin is_hierarchical] && [$pin is_driver] && [$pin net] != "NULL" } {
    incr drivers
  }
}
set annotated [expr {$drivers - [llength $unannotated_nets] - [llength $partial_nets] - $unloaded}]
set annotation [format "annotation: %d of %d drivers annotated, %d unannotated, %d partly; %d open outputs with no net, %d on nets with no load" \
  $annotated $drivers [llength $unannotated_nets] [llength $partial_nets] $open_outputs $unloaded]
if { $unannotated_nets != {} } {
  lappend annotation_failures "[llength $unannotated_nets] drivers without parasitics, nets [join [lrange $unannotated_nets 0 4] {, }]"
}
if { $partial_nets != {} } {
  lappend annotation_failures "[llength $partial_nets] drivers with loads outside their parasitics, nets [join [lrange $partial_nets 0 4] {, }]"
}
lappend failures {*}$annotation_failures

# CONSTRAINTS
# A constraint that matches nothing only warns, so any warning fails.
set ::clock_tree_built [expr {$::env(FLAT_CLOCK_TREE) == "built"}]
sta::redirect_string_begin
read_sdc $root/constraints/frome_tic.$mode.sdc
set log [sta::redirect_string_end]
set warnings [regexp -all -line {^Warning} $log]
if { $warnings > 0 } {
  lappend failures "$warnings warnings while reading the $mode SDC"
  puts $log
}

# The partition's own mbist mode holds its BIST enable register, which the
# top's SDC can't name.
if { $mode == "mbist" } {
  foreach partition $partitions {
    set_case_analysis 1 [get_pins $partition/bist_enable\$_*/Q]
  }
}
if { $::clock_tree_built } {
  set_propagated_clock [all_clocks]
  lappend notes "clocks: propagated through the built trees"
} else {
  lappend notes "clocks: ideal, since no clock tree is built yet"
}

# PATHS
# Setup binds at the slow corner and hold at the fast one, but both checks are
# judged at both corners.
set endpoints [sta::endpoint_count]
set summaries {}
set worst_paths {}
foreach {check kind} {max setup min hold} {
  set worst [expr {[sta::worst_slack_cmd $check] * 1e9}]
  set total [expr {[sta::total_negative_slack_cmd $check] * 1e9}]
  set violations [sta::endpoint_violation_count $check]
  sta::redirect_string_begin
  report_checks -path_delay $check -group_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 3
  set path [sta::redirect_string_end]
  lappend worst_paths $path
  if { ![regexp -line {^Startpoint: (\S+)} $path match start] || ![regexp -line {^Endpoint: (\S+)} $path match end] } {
    set start none
    set end none
  }

  set levels {}
  if { $violations > 0 } {
    set violated {}
    foreach path_end [find_timing_paths -path_delay $check -group_path_count $violations -endpoint_path_count 1 -slack_max 0] {
      dict set violated [get_full_name [$path_end pin]] 1
    }
    foreach name [dict keys $violated] {
      dict incr levels [expr {[regexp {^(u_phase\d)/} $name match partition] ? $partition : "top"}]
    }
    set levels " ([join [lmap {level count} [lsort -stride 2 -index 0 $levels] {concat $level $count}] {, }])"
  }
  lappend summaries [format "%s %s %s: worst %.3f ns, total %.3f ns, %d of %d endpoints violated%s, worst path %s to %s" \
    $mode $corner $kind $worst $total $violations $endpoints $levels $start $end]
  if { $worst < 0.0 } {
    lappend failures "$kind slack [format %.3f $worst] ns on $violations endpoints"
  }
}

set report $::env(FLAT_REPORT)
set channel [open $report w]
foreach line [concat $notes [list $annotation] $summaries] {
  puts $channel $line
}
foreach path $worst_paths {
  puts $channel $path
}
close $channel
sta::redirect_file_append_begin $report
foreach check {max min} {
  report_checks -path_delay $check -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format end -digits 3
}
sta::redirect_file_end

# CLOCK TREE
if { [info exists ::env(CLOCK_REPORT)] } {
  source $root/scripts/clock_tree_report.tcl
}

# VERDICT
set channel [open $report a]
foreach failure $failures {
  puts $channel "failed: $failure"
}
puts $channel [expr {$failures == {} ? "PASS" : "FAIL"}]
close $channel
puts $annotation
puts [join $summaries "\n"]
exit [expr {$failures == {} ? 0 : 1}]
