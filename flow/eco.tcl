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
# Nets that the repairs split or rejoin have no extracted parasitics. Without
# a placement estimate underneath the SPEF the resizer read them as wire load
# models (EST-0027), with no wire at all: one round's repair read +0.32 ns on
# a path that read +0.04 ns with the old extraction put back. The top leaves
# it out, since with it every setup repair there stopped with GRT-0703.
set_wire_parasitics
if { ![info exists eco_placement_estimate] || $eco_placement_estimate } {
  estimate_parasitics -placement
}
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

# NETLIST CHECK
# A repair stopped by GRT-0703 left three hold buffers of the partition with
# no driver on their inputs (closing9, seen only by sign-off's structure
# check), so every cell that a round adds must have each input on a driven
# net before the round goes on.
proc check_new_cells {before} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [dict exists $before [$inst getName]] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set net [$iterm getNet]
      set driven 0
      if { $net != "NULL" } {
        set driven [expr {[llength [$net getBTerms]] > 0}]
        foreach other [$net getITerms] {
          if { [$other isOutputSignal] } {
            set driven 1
          }
        }
      }
      if { !$driven } {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if { $open != {} } {
    error "inputs of new cells without a driver: [lrange $open 0 9]"
  }
}

# REPAIR
# Long nets that go around the SRAM column or over it read far worse once
# extracted than at global route, so the repairs run once more on the
# extracted parasitics of the routed design, in rounds. A net that a repair
# splits or rejoins is estimated from placement, which reads a wire round the
# column as a straight one. On the partition a round's repair read +0.02 to
# +0.07 ns where the next extraction read -0.13 to -0.57 ns, so setup is
# repaired here to a margin of that size.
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

# PARTITION PINS
# The top's clock tree stage balances the H to the partitions' clock pins on
# a global route, where its arms read alike (1.547 to 1.563 ns at 4be563e).
# Extracted, release 2.4's east arm was slower, and the pins of partitions 0
# and 1 were clocked at 1.331 and 1.337 ns, those of partitions 2 and 3 at
# 1.428 and 1.458 ns. The earliest partition's SRAMs are the block's
# earliest sinks, from which the skew limit across both levels counts, so in
# the first round each pin that is a whole buffer ahead of the latest gets
# buffers in front of it.
if { [info exists pin_balance_step] && $source == "route" } {
  set partitions [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
  set arrivals [lmap inst $partitions {get_property [get_pins [$inst getName]/clk] arrival_max_rise}]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set pin_buffers 0
  foreach inst $partitions arrival $arrivals {
    set count [expr {int(round(($latest - $arrival) / $pin_balance_step))}]
    for {set k 0} {$k < $count} {incr k} {
      set net [[$inst findITerm clk] getNet]
      lassign [[$inst findITerm clk] getAvgXY] ok x y
      insert_buffer -buffer_cell $pin_buffer -net [$net getName] -load_pins [list [$inst getName]/clk] \
        -location [list [microns $x] [expr {[microns $y] - 12.0}]] -buffer_name clock_pin_balance
      incr pin_buffers
    }
  }
  puts "eco: partition pins at [join [lmap arrival $arrivals {format %.3f $arrival}] {, }] ns, $pin_buffers buffers"
}

# USEFUL SKEW
# On the partition the kernel MAC's high_partial registers end 7.1 ns paths
# and missed by up to 0.35 ns once extracted, while the paths that they start
# had over a nanosecond to spare. Each such register gets one more delay
# cell in front of its clock pin, in the first round only, since the same
# registers count towards the port skew of 0.5 ns and were already 0.24 ns
# late. As in the global route stage, no register passes the level's cap.
if { [info exists useful_skew_room] && $source == "route" } {
  puts "eco: [delay_capture_clocks 0.0 $useful_skew_room $useful_skew_cell \
    [useful_skew_cap]] capture clocks delayed"
}

# CLOCK FLOOR
# The top's tree is balanced on the global route, whose estimate read the
# long leaf nets to the out_data registers 0.5 ns late. Extracted, those
# registers were clocked 1.0 ns before the latest partition register, where
# the skew across both levels may be 0.8. Each leaf net whose registers all
# lie below the floor gets buffers in front of them, as long as none of its
# registers passes the latest partition register.
if { [info exists clock_floor_skew] } {
  lassign [block_clock_tree $::env(PHASE_DIR)/ftic_phase_slow.lib] inside_early inside_late
  set latest 0.0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set arrival [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
      set latest [expr {max($latest, $arrival + $inside_late)}]
    }
  }
  set floor [expr {$latest - $clock_floor_skew}]
  set groups {}
  foreach pin [all_registers -clock clk -clock_pins] {
    if { ![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] } {
      dict lappend groups [get_full_name [get_nets -of_objects $pin]] \
        [list [get_full_name $pin] [get_property $pin arrival_max_rise]]
    }
  }
  set floor_buffers 0
  dict for {net members} $groups {
    set arrivals [lmap member $members {lindex $member 1}]
    set count [expr {int(ceil(($floor - [tcl::mathfunc::max {*}$arrivals]) / $clock_floor_step))}]
    set count [expr {min($count, int(($latest - [tcl::mathfunc::max {*}$arrivals]) / $clock_floor_step))}]
    set pins [lmap member $members {lindex $member 0}]
    set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins [lindex $pins 0]]]]
    lassign [$inst getLocation] x y
    for {set k 0} {$k < $count} {incr k} {
      set net [get_full_name [get_nets -of_objects [get_pins [lindex $pins 0]]]]
      insert_buffer -buffer_cell $clock_floor_cell -net $net -load_pins $pins \
        -location [list [microns $x] [microns $y]] -buffer_name clock_floor
      incr floor_buffers
    }
  }
  puts [format "eco: clock floor %.3f ns under the latest partition register at %.3f ns, %d buffers" \
    $floor $latest $floor_buffers]
}

repair_design -slew_margin 20 -cap_margin 20

# The moves that rebuild a net (buffering, buffer removal, cloning) take the
# net's tree from the global route, which on a routed database can miss a
# load pin (RSZ-0074). On the top's last round this was a delay cell's A pin
# at y 35.43 to 36.10 um, across a gcell edge at 36.0 um, which the router
# reaches from the lower gcell while the resizer looks in the upper one, and
# other nets followed once it was held. The same moves stopped the top's
# first round with GRT-0703 (no routed segment at a pin) at 39c7a85. The
# round then repairs setup again by sizing and pin swaps alone, and says so.
# Any other error stops it.
# Buffer removal is left out: the resizer crashed (signal 11) in an
# UnbufferMove of the partition's second round at 74cbff0.
utl::teeStringBegin
set failed [catch {repair_setup $eco_setup_margin -skip_buffer_removal} message]
set log [utl::teeStringEnd]
if { $failed } {
  if { ![regexp {(?:RSZ-0074|GRT-0703)\] [^\n]*} $log reason] } {
    error "setup repair failed: $message"
  }
  puts "eco: setup repair again by sizing and pin swaps, after $reason"
  repair_setup $eco_setup_margin -skip_buffering -skip_buffer_removal -skip_gate_cloning -skip_last_gasp
}
unset_dont_use $small_buffers
repair_timing -hold -hold_margin $hold_margin
check_new_cells $before
puts "eco: repaired, setup [format %.3f [worst_slack -max]] ns, hold [format %.3f [worst_slack -min]] ns"

# HOLD LEFTOVERS
# repair_timing -hold gives up on some endpoints (RSZ-0064), among them the
# wrap feedthrough's capture registers at -0.11 to -0.08 ns. Each of them
# gets buffers in front of its pin, up to three, while its setup slack can
# take them. A delay cell there cost the wrap registers 0.6 ns at the slow
# corner for about 0.1 ns at the fast one, and left them 0.09 ns short of
# setup once extracted, so the smallest buffer serves instead. One buffer
# left neighbours[4] at -0.078 ns with 0.54 ns of setup slack. The endpoints
# are listed first, since a timing query in between invalidates the path
# list.
set hold_mend_cell sg13g2_buf_1
set hold_mend_setup_room 0.25       ;# ns, the cell's slow delay and a margin
set endpoints [lmap path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 200 \
  -endpoint_path_count 1] {get_full_name [get_property $path endpoint]}]
set mended 0
foreach name $endpoints {
  set pin [get_pins -quiet $name]
  if { $pin == "" } {
    continue
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  lassign [$inst getLocation] x y
  for {set count 0} {$count < 3} {incr count} {
    if { [get_property $pin slack_min] >= $hold_margin || [get_property $pin slack_max] < $hold_mend_setup_room } {
      break
    }
    insert_buffer -buffer_cell $hold_mend_cell -net [get_full_name [get_nets -of_objects $pin]] \
      -load_pins [list $name] -location [list [microns $x] [microns $y]] \
      -buffer_name hold_mend -net_name hold_mend_net
    incr mended
  }
}
puts "eco: $mended hold mends"

# HOLD PADDING ON SETUP PATHS
# Hold repair pads the wrap feedthrough's capture registers at the fast
# corner, and a delay cell there costs about 2.5 times as much at the slow
# one: neighbours[5] missed setup by 0.17 ns with 0.24 ns of hold slack to
# spare. On a path under the trim margin, each delay cell steps down a size,
# and the smallest one becomes a plain buffer, as long as every path through
# it keeps the hold margin. Pads that an earlier stage added for a hold check
# that later changed stay behind otherwise: in closing10 the top's last round
# read +0.056 ns, above its setup margin of 0.05, on a path with three delay
# cells whose worst hold slack was 1.28 ns, and the extraction read -0.022 ns.
# The trim margin therefore covers the gap between a round's estimate and
# the next extraction.
set pad_trim_margin [expr {max($eco_setup_margin, 0.30)}]
set shorter {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1
  sg13g2_dlygate4sd1_1 sg13g2_buf_1}
set padded {}
foreach path [find_timing_paths -path_delay max -slack_max $pad_trim_margin -group_path_count 100 -endpoint_path_count 1] {
  if { [[get_property $path endpoint] is_top_level_port] } {
    continue
  }
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if { [$pin is_top_level_port] } {
      continue
    }
    set inst [get_cells -of_objects $pin]
    if { [dict exists $shorter [get_property $inst ref_name]] } {
      lappend cells [get_full_name $inst]
    }
  }
  lappend padded [list [get_full_name [get_property $path endpoint]] [lsort -unique $cells]]
}
set stepped 0
foreach entry $padded {
  lassign $entry endpoint cells
  foreach name $cells {
    set inst [get_cells $name]
    set output [get_pins $name/X]
    while { [get_property [get_pins $endpoint] slack_max] < $pad_trim_margin
            && [dict exists $shorter [get_property $inst ref_name]] } {
      set master [get_property $inst ref_name]
      replace_cell $inst [dict get $shorter $master]
      if { [get_property $output slack_min] < $hold_margin } {
        replace_cell $inst $master
        break
      }
      incr stepped
    }
  }
}
puts "eco: $stepped delay cells stepped down on setup paths"

# SRAM INPUTS
# Repairs may join an SRAM input to a long net again, as at the CTS stage.
if { [info exists sram_reach] } {
  puts "eco: [buffer_sram_inputs $sram_reach sg13g2_buf_2] SRAM input buffers"
}
# A weak gate can break an SRAM input's slew limit over less than that reach:
# in closing9 and closing10 an o21ai_1 drove A_DIN[6] over 94 um at 0.616 ns
# against 0.5952, where repair_design left the net as it was. Every SRAM input
# whose slew on the round's parasitics is over the repair's margin gets a
# buffer beside its pin.
set sram_input_slew 0.5952          ;# ns, max_transition of the SRAM inputs in their Liberty
set slew_buffers 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ni $sram_masters } {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isInputSignal] || $net == "NULL" || [$net getSigType] != "SIGNAL" } {
      continue
    }
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins $name]
    if { [get_property $pin slew_max] <= 0.8 * $sram_input_slew } {
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if { $driver == "" || [string match sg13g2_tie* [get_property [get_cells -of_objects $driver] ref_name]] } {
      continue
    }
    lassign [$iterm getAvgXY] ok px py
    set y [expr {abs($py - [$box yMin]) < abs($py - [$box yMax]) ? [microns [$box yMin]] - 6.0 : [microns [$box yMax]] + 6.0}]
    insert_buffer -buffer_cell sg13g2_buf_2 -net [get_full_name [get_nets -of_objects $pin]] -load_pins [list $name] \
      -location [list [microns $px] $y] -buffer_name sram_slew
    incr slew_buffers
  }
}
puts "eco: $slew_buffers SRAM input buffers for slew"

# LEGALISATION
# Legalising around the new and resized cells moved 266 cells that no repair
# had touched, by up to 96 um, and their rerouted nets came out 20 to 50%
# heavier. That cost the kernel MAC's worst path 0.38 ns in one round. The
# unchanged cells are locked while the others are legalised.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] == "PLACED" && [dict exists $before $name]
       && [lrange [dict get $before $name] 0 2] == [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "eco: [llength $locked] unchanged cells held in place"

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
