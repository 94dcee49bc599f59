source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/ftic_phase/settings.tcl
source $::env(FLOW_DIR)/incremental_route.tcl

# The SRAMs' Liberty gives their inputs no slew limit, so a weak gate behind
# a 450 fF net reached a BIST enable pin with 0.77 ns, over the table's
# 0.60. The repairs hold every net of the partition to 1.0 ns.
set max_slew 1.0

read_libraries {slow fast}
read_db $::env(LEVEL_DIR)/cts.odb
set_wire_parasitics
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_max_transition $max_slew [current_design]
free_scan_controls
set_dont_use $dont_use_cells
set reports $::env(LEVEL_DIR)/reports

# GLOBAL ROUTE
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
close_layers_over_macros $closed_layers
file delete -force $reports/congestion.rpt
utl::teeStringBegin
global_route -allow_congestion -congestion_report_file $reports/congestion.rpt -verbose
set log [utl::teeStringEnd]
estimate_parasitics -global_routing

# CLOCK TREE
# The tree is reported on global-route parasitics but not trimmed here. A
# trim needs an incremental route, which stopped with GRT-0232 after the
# first trim pass, and these parasitics read the clock wires around the SRAM
# column pessimistically. The tree is judged again once extracted.
report_clock_tree $reports/grt_clock.txt $insertion_budget $skew_budget
detailed_placement

# REPAIR
# Two rounds, since buffers from the first get their real routes, often
# around the SRAM column, only in the incremental route.
routed_repair repair_design -slew_margin 20 -cap_margin 20
for {set round 0} {$round < 2} {incr round} {
  routed_repair repair_setup $setup_margin
  routed_repair repair_timing -hold -hold_margin $hold_margin
  global_route -start_incremental
  detailed_placement
  end_incremental_route
}

# USEFUL SKEW
# The kernel MAC's partial-product registers end paths of about 6.5 ns from
# the regressor registers and start paths with 3 ns or more to spare. With
# the regions balanced, the longest of them missed setup by up to 0.29 ns
# once extracted, where sizing had nothing left to give. Those still short
# after repair get a later clock, one buffer at a time, never later than the
# latest register that the tree itself clocks (useful_skew_cap).
for {set pass 0} {$pass < 2} {incr pass} {
  global_route -start_incremental
  set delayed [delay_capture_clocks $useful_skew_window $useful_skew_room $useful_skew_cell \
    [useful_skew_cap]]
  puts "useful skew, pass $pass: $delayed registers"
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  end_incremental_route
  if { $delayed == 0 } {
    break
  }
}

# ANTENNAS
repair_antennas sg13g2_antennanp -iterations $antenna_iterations
global_connect
check_placement -verbose
check_antennas -report_file $reports/grt_antennas.txt

# REPORTS
# The usage table of the first pass goes to a report of its own, with the
# overflow that remains after the repairs. Overflowing gcells of the first
# pass, if any, are in congestion.rpt, and every gcell's usage in
# congestion.csv for the map.
set start [string first "Final congestion report" $log]
set end [string first "\[INFO GRT-0018\]" $log]
if { $start < 0 || $end < 0 } {
  error "no congestion report in the global route log"
}
write_gcell_usage $reports/congestion.csv {Metal2 Metal3 Metal4 Metal5}
set channel [open $reports/grt_usage.txt w]
puts $channel [string trim [string range $log $start [expr {$end - 1}]]]
puts $channel [string range [lindex [split [string range $log $end end] "\n"] 0] 16 end]
puts $channel "Overflow after repair: [gcell_overflow $reports/congestion.csv]"
close $channel

estimate_parasitics -global_routing
report_design_area
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

write_stage grt
