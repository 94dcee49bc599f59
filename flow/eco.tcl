source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/[file tail $::env(LEVEL_DIR)]/settings.tcl

if { [info exists ::env(PHASE_DIR)] } {
  foreach corner {slow fast} {
    set extra_libs($corner) $::env(PHASE_DIR)/ftic_phase_$corner.lib
  }
}
read_libraries {slow fast}
set source $::env(ECO_SOURCE)
read_db $::env(LEVEL_DIR)/$source.odb
set_wire_parasitics
foreach corner {slow fast} {
  read_spef -corner $corner $::env(LEVEL_DIR)/${source}_$corner.spef
}

set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
free_scan_controls
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
close_layers_over_macros $closed_layers
set block [ord::get_db_block]
set reports $::env(LEVEL_DIR)/reports

# REPAIR
# Long nets that go around the SRAM column or over it read far worse once
# extracted than at global route, so the repairs run once more on the
# extracted parasitics of the routed design, in rounds. A net whose driver
# is resized loses its extracted parasitics and is estimated from placement,
# which reads a wire round the column as a straight one. On the partition a
# round's repair read +0.02 to +0.06 ns where the next extraction read -0.13
# to -0.48 ns, so setup is repaired here to a margin of that size.
if { ![info exists eco_setup_margin] } {
  set eco_setup_margin $setup_margin
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
    [lmap iterm [$inst getITerms] {expr {[$iterm getNet] == "NULL" ? "" : [[$iterm getNet] getName]}}]]
}
global_route -start_incremental

puts "eco: start, setup [format %.3f [worst_slack -max]] ns, hold [format %.3f [worst_slack -min]] ns"
# Buffers added here are sized on estimated wires, and their nets are routed
# only afterwards. On the partition's last round a fanout buffer of the
# smallest size came to drive 1,200 um across the SRAM column, with 1.4 ns of
# slew, and took setup from +0.02 to -0.48 ns once extracted. The two
# smallest buffers are barred in these rounds, and the delay cells, which
# the resizer otherwise takes as the next smallest, until hold repair.
set small_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set_dont_use $small_buffers
repair_design -slew_margin 20 -cap_margin 20

# The moves that rebuild a net (buffering, buffer removal, cloning) take the
# net's tree from the global route, which on a routed database can miss a
# load pin (RSZ-0074). On the top's last round this was a delay cell's A pin
# at y 35.43 to 36.10 um, across a gcell edge at 36.0 um, which the router
# reaches from the lower gcell while the resizer looks in the upper one, and
# other nets followed once it was held. The round then repairs setup again
# by sizing and pin swaps alone, and says so. Any other error stops it.
utl::teeStringBegin
set failed [catch {repair_setup $eco_setup_margin} message]
set log [utl::teeStringEnd]
if { $failed } {
  if { ![regexp {RSZ-0074\] [^\n]*} $log reason] } {
    error "setup repair failed: $message"
  }
  puts "eco: setup repair again by sizing and pin swaps, after $reason"
  repair_setup $eco_setup_margin -skip_buffering -skip_buffer_removal -skip_gate_cloning -skip_last_gasp
}
unset_dont_use $small_buffers
repair_timing -hold -hold_margin $hold_margin
puts "eco: repaired, setup [format %.3f [worst_slack -max]] ns, hold [format %.3f [worst_slack -min]] ns"

# HOLD LEFTOVERS
# repair_timing -hold gives up on some endpoints (RSZ-0064), among them the
# wrap feedthrough's capture registers at -0.11 to -0.08 ns. Each of them
# gets a buffer in front of its pin, provided its setup slack can take it.
# A delay cell there cost the wrap registers 0.6 ns at the slow corner for
# about 0.1 ns at the fast one, and left them 0.09 ns short of setup once
# extracted, so the smallest buffer serves instead. The endpoints are listed
# first, since a timing query in between invalidates the path list.
set hold_mend_cell sg13g2_buf_1
set hold_mend_setup_room 0.25       ;# ns, the cell's slow delay and a margin
set endpoints [lmap path [find_timing_paths -path_delay min -slack_max 0.0 -group_path_count 200 \
  -endpoint_path_count 1] {get_full_name [get_property $path endpoint]}]
set mended 0
foreach name $endpoints {
  set pin [get_pins $name]
  if { [get_property $pin slack_max] < $hold_mend_setup_room } {
    continue
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell $hold_mend_cell -net [get_full_name [get_nets -of_objects $pin]] \
    -load_pins [list $name] -location [list [microns $x] [microns $y]] \
    -buffer_name hold_mend -net_name hold_mend_net
  incr mended
}
puts "eco: $mended hold endpoints mended"
detailed_placement

# Every net of an instance that is new, gone, resized or moved loses its
# wires, so that the router joins it afresh.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if { [dict exists $before $name] && [lrange [dict get $before $name] 0 2] == $now } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] != "NULL" } {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}
dict for {name entry} $before {
  if { [$block findInst $name] == "NULL" } {
    foreach net [lindex $entry 3] {
      dict set touched $net 1
    }
  }
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: $rerouted nets rerouted"
global_route -end_incremental

# DETAILED ROUTE
set route_options [list -output_drc $reports/$::env(ECO_TARGET)_drc.rpt -verbose 1]
detailed_route {*}$route_options
for {set round 0} {$round < $antenna_iterations} {incr round} {
  if { [check_antennas -report_file $reports/$::env(ECO_TARGET)_antennas.txt] == 0 } {
    break
  }
  repair_antennas sg13g2_antennanp -iterations 1
  global_connect
  detailed_route {*}$route_options
}
check_antennas -report_file $reports/$::env(ECO_TARGET)_antennas.txt
if { ![design_is_routed] } {
  error "unrouted nets remain"
}
report_design_area
write_stage $::env(ECO_TARGET)
