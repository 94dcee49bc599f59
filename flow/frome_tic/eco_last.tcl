source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/frome_tic/settings.tcl

foreach corner {slow fast} {
  set extra_libs($corner) $::env(PHASE_DIR)/ftic_phase_$corner.lib
}
read_libraries {slow fast}
read_db $::env(LEVEL_DIR)/eco_second.odb
set_wire_parasitics
foreach corner {slow fast} {
  read_spef -corner $corner $::env(LEVEL_DIR)/eco_second_$corner.spef
}
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
free_scan_controls
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
set reports $::env(LEVEL_DIR)/reports

# Each instance's master, place and pin connections, so that every net of a
# cell that the stage resizes, moves or reconnects (pin swaps included) is
# routed again.
proc instance_state {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
    [lmap iterm [$inst getITerms] {expr {[$iterm getNet] == "NULL" ? "" : [[$iterm getNet] getName]}}]]
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [instance_state $inst]
}
global_route -start_incremental
puts "eco_last: start, setup [format %.3f [worst_slack -max]] ns, hold [format %.3f [worst_slack -min]] ns"

# LONG CLOCK LEAVES
# The tree builder and the skew trim can leave a register on a leaf net whose
# driver lies far away. After the release 2.4 routing, a trim buffer at x
# 2019 um clocked u_regfile.request_seen at x 3081 um, and both sinks of that
# net read 215 ps of slew at the typical corner, against 150. Such a register
# moves to the nearest clock buffer's net, where its arrival changes little.

proc clock_drivers {} {
  set drivers {}
  foreach pin [all_registers -clock clk -clock_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] && [ungated_clock_buffer [$iterm getInst]] } {
        dict set drivers [[$iterm getInst] getName] $net
      }
    }
  }
  return $drivers
}

set clock_leaf_reach 400.0         ;# um from a register to its clock driver
set drivers [clock_drivers]
set moved 0
set moved_nets {}
foreach pin [all_registers -clock clk -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  set net [$iterm getNet]
  lassign [$iterm getAvgXY] ok x y
  set own ""
  foreach other [$net getITerms] {
    if { [$other isOutputSignal] } {
      set own [$other getInst]
    }
  }
  if { $own == "" || ![ungated_clock_buffer $own] } {
    continue
  }
  lassign [$own getLocation] dx dy
  set reach [microns [expr {abs($x - $dx) + abs($y - $dy)}]]
  if { $reach <= $clock_leaf_reach } {
    continue
  }
  set nearest ""
  set best $reach
  dict for {name leaf} $drivers {
    lassign [[$block findInst $name] getLocation] bx by
    set distance [microns [expr {abs($x - $bx) + abs($y - $by)}]]
    if { $distance < $best && $leaf != $net } {
      set best $distance
      set nearest $leaf
    }
  }
  if { $nearest != "" && $best <= $clock_leaf_reach } {
    lappend moved_nets [$net getName] [$nearest getName]
    $iterm disconnect
    $iterm connect $nearest
    puts [format "eco_last: %s moved from %s (%.0f um) to %s (%.0f um)" [$inst getName] [$net getName] $reach \
      [$nearest getName] $best]
    incr moved
  }
}
puts "eco_last: $moved registers moved to a nearer clock leaf"

# SKEW CAP
# The cap of the skew across both levels (useful_skew_cap, from the earliest
# sink of either level) holds on the extracted parasitics too: every skew
# buffer that leaves its register past the cap is taken out again, last
# buffer first, whatever the register's setup.
set skew_cap [useful_skew_cap]
set removed 0
set over {}
foreach name [lmap pin [all_registers -clock clk -clock_pins] {get_full_name $pin}] {
  if { [[[sta::sta_to_db_inst [get_cells -of_objects [get_pins $name]]] getMaster] isBlock] } {
    continue
  }
  while { [get_property [get_pins $name] arrival_max_rise] > $skew_cap } {
    if { ![remove_clock_skew_buffer $name] } {
      lappend over $name
      break
    }
    lappend moved_nets [[[sta::sta_to_db_pin [get_pins $name]] getNet] getName]
    incr removed
  }
}
puts [format "eco_last: skew cap %.3f ns, %d skew buffers taken out" $skew_cap $removed]
foreach name $over {
  puts [format "eco_last: %s at %.3f ns, past the cap with no skew buffer" $name \
    [get_property [get_pins $name] arrival_max_rise]]
}

# LAST SETUP MISSES
# Loads on paths still short move off hold repair's delay cells where their
# hold allows. Registers that start such paths move to an earlier clock net,
# down to the earliest sink, and registers still short whose own paths have
# room get a later clock, one buffer a pass, under the cap. Each of these
# edits reconnects pins on extracted nets, which the next extraction read
# within 0.02 ns in a trial. Sizing is left out: its estimate on nets that
# are routed afresh read +0.07 ns where the next extraction read -0.33 ns.
# The edits act on paths short of the setup margin, not of zero: the
# extraction after this stage read a path 0.03 ns worse than the stage had
# estimated (u_lms.term[0] to u_lms.phi[1], at 7889d25).
set eco_last_room 0.2
set eco_last_passes 6               ;# the cap, not the passes, bounds the delay
for {set pass 0} {$pass < $eco_last_passes} {incr pass} {
  set bypassed [bypass_hold_cells $setup_margin $hold_margin]
  set advanced [advance_launch_clocks $setup_margin]
  lappend moved_nets {*}$bypassed {*}$advanced
  set delayed [delay_capture_clocks $setup_margin $eco_last_room $useful_skew_cell $skew_cap]
  puts [format "eco_last: pass %d, %d loads off delay cells, %d launch clocks earlier, %d capture clocks later" \
    $pass [expr {[llength $bypassed] / 2}] [expr {[llength $advanced] / 2}] $delayed]
  if { $bypassed == {} && $advanced == {} && $delayed == 0 } {
    break
  }
}
# WEAK BUFFERS
# Repair buffers of the two smallest sizes on paths still short of the margin
# become sg13g2_buf_4, which keeps their pins and nets: four of them in a row
# (sg13g2_buf_1 and sg13g2_buf_2, with fanouts of 3 to 8) took 1.2 ns of the
# path from u_lms.phi[13] to u_lms.cube_high[16]. Clock and hold buffers keep
# their size.
set weak_buffers {sg13g2_buf_1 sg13g2_buf_2}
set pins [lsort -unique [concat {*}[lmap path [find_timing_paths -path_delay max -slack_max $setup_margin \
  -group_path_count 100 -endpoint_path_count 1] {lmap point [get_property $path points] {get_full_name [get_property $point pin]}}]]]
set upsized 0
foreach name $pins {
  set pin [get_pins -quiet $name]
  if { $pin == "" || [get_property $pin direction] != "output" } {
    continue
  }
  set cell [get_cells -of_objects $pin]
  if { [get_property $cell ref_name] in $weak_buffers
       && ![regexp {^(clk|clock|hold)} [get_full_name $cell]] } {
    replace_cell $cell sg13g2_buf_4
    incr upsized
  }
}
puts "eco_last: $upsized weak buffers upsized"
repair_timing -hold -hold_margin $hold_margin
puts "eco_last: repaired, setup [format %.3f [worst_slack -max]] ns, hold [format %.3f [worst_slack -min]] ns"

# LEGALISATION
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] == "PLACED" && [dict exists $before $name]
       && [dict get $before $name] == [instance_state $inst] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Every net of a new, resized, moved or reconnected instance, and every clock
# net that lost or gained a register, is routed afresh.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [dict get $before $name] == [instance_state $inst] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] != "NULL" } {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}
foreach name $moved_nets {
  dict set touched $name 1
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco_last: $rerouted nets rerouted"
global_route -end_incremental

# DETAILED ROUTE
set route_options [list -output_drc $reports/eco_last_drc.rpt -verbose 1]
detailed_route {*}$route_options
for {set round 0} {$round < $antenna_iterations} {incr round} {
  if { [check_antennas -report_file $reports/eco_last_antennas.txt] == 0 } {
    break
  }
  repair_antennas sg13g2_antennanp -iterations 1
  global_connect
  detailed_route {*}$route_options
}
check_antennas -report_file $reports/eco_last_antennas.txt
if { ![design_is_routed] } {
  error "unrouted nets remain"
}
write_stage eco
