source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/frome_tic/settings.tcl
source $::env(FLOW_DIR)/incremental_route.tcl

foreach corner {slow fast} {
  set extra_libs($corner) $::env(PHASE_DIR)/ftic_phase_$corner.lib
}
read_libraries {slow fast}
read_db $::env(LEVEL_DIR)/cts.odb
set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(LEVEL_DIR)/reports

# PARTITION ANTENNAS
# The partition's abstract has no antenna values, so check_antennas sees
# neither the gates behind its inputs nor the drivers behind its outputs. A
# diode goes beside every partition input, just outside the halo, and beside
# every gate that a partition output drives.
set diode [$db findMaster sg13g2_antennanp]
set diodes 0
proc add_diode {net x y} {
  global block diode diodes
  set inst [odb::dbInst_create $block $diode antenna_$diodes]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr diodes
}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != $partition_master } {
    continue
  }
  set outline [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    if { [$iterm isInputSignal] } {
      set box [$iterm getBBox]
      set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      set gap [expr {$partition_halo + 1.0}]
      if { [$box xMin] <= [$outline xMin] } {
        set x [expr {$x - $gap - 1.44}]
      } elseif { [$box xMax] >= [$outline xMax] } {
        set x [expr {$x + $gap}]
      } elseif { [$box yMin] <= [$outline yMin] } {
        set y [expr {$y - $gap - 3.78}]
      } else {
        set y [expr {$y + $gap}]
      }
      add_diode $net $x $y
    } elseif { [$iterm isOutputSignal] } {
      foreach load [$net getITerms] {
        if { [$load isInputSignal] && [[[$load getInst] getMaster] getName] != $partition_master } {
          lassign [[$load getInst] getLocation] x y
          add_diode $net [microns $x] [microns $y]
        }
      }
    }
  }
}
global_connect
detailed_placement
puts "partition antennas: $diodes diodes"
set_wire_parasitics
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
free_scan_controls
set_dont_use $dont_use_cells

# GLOBAL ROUTE
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
file delete -force $reports/congestion.rpt
utl::teeStringBegin
global_route -allow_congestion -congestion_report_file $reports/congestion.rpt -verbose
set log [utl::teeStringEnd]
estimate_parasitics -global_routing

# REPAIR
# Two rounds, since buffers from the first get their real routes only in the
# incremental route. Setup is repaired without removing rebuffer chains here:
# on the global route the removal joined nets whose routes no longer met,
# and the parasitics update stopped with GRT-0267 (net _03607_ at 39c7a85).
routed_repair repair_design -slew_margin 20 -cap_margin 20
for {set round 0} {$round < 2} {incr round} {
  routed_repair repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  routed_repair repair_timing -hold -hold_margin $hold_margin
  global_route -start_incremental
  detailed_placement
  end_incremental_route
}

# USEFUL SKEW
# The LMS drop and accept counters end paths of about 5.5 ns of cells from
# the engine's gap tracker, and start only paths into the register file's
# read mux. They sit near the clock trunk in the south band, about 0.35 ns
# ahead of the tracker. Registers still short after repair get a later
# clock, one buffer a pass, up to the cap of the skew across both levels
# (useful_skew_cap). Launch clocks move earlier only in the last ECO stage:
# moved here as well, on the release 2.4 placement, they left that stage to
# start from -0.385 ns against -0.275 ns.
for {set pass 0} {$pass < $useful_skew_passes} {incr pass} {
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
set start [string first "Final congestion report" $log]
set end [string first "\[INFO GRT-0018\]" $log]
if { $start < 0 || $end < 0 } {
  error "no congestion report in the global route log"
}
write_gcell_usage $reports/congestion.csv {Metal2 Metal3 Metal4 Metal5 TopMetal1}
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
