# LIBRARIES
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set sram_masters {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set sram_lefs {}
foreach master $sram_masters {
  lappend sram_lefs $kit/sg13g2_sram/lef/$master.lef
}

set cell_corner(slow) slow_1p08V_125C
set cell_corner(fast) fast_1p32V_m40C
set cell_corner(typ) typ_1p20V_25C
set sram_corner(slow) slow_1p08V_125C
set sram_corner(fast) fast_1p32V_m55C
set sram_corner(typ) typ_1p20V_25C

set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

set_thread_count $::env(NUM_CORES)

# Extra Liberty per corner, such as a hardened block's timing views, go in
# ::extra_libs(CORNER) before read_libraries.
proc read_libraries {corners} {
  global kit sram_masters cell_corner sram_corner extra_libs
  set ::library_corners $corners
  if { [llength $corners] > 1 } {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set files [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner($corner).lib]
    foreach master $sram_masters {
      lappend files $kit/sg13g2_sram/lib/${master}_$sram_corner($corner).lib
    }
    if { [info exists extra_libs($corner)] } {
      lappend files {*}$extra_libs($corner)
    }
    foreach file $files {
      if { [llength $corners] > 1 } {
        read_liberty -corner $corner $file
      } else {
        read_liberty $file
      }
    }
  }
}

proc read_physical {} {
  global tech_lef cell_lef sram_lefs
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $sram_lefs {
    read_lef $lef
  }
}

# TRACKS AND LAYERS
# Metal1 to Metal5 use the cells' grid of 0.48 by 0.42 rather than the
# technology pitches, which miss it and slow the router.
proc make_routing_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

# Layer RC fitted to this design's extraction, per corner. A session with one
# corner's libraries has no named corners, and takes that corner's values.
proc set_wire_parasitics {} {
  source $::env(FLOW_DIR)/layer_rc.tcl
  set corners [expr {[info exists ::library_corners] ? $::library_corners : "slow"}]
  foreach corner $corners {
    set option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach key [array names layer_rc $corner,*] {
      lassign $layer_rc($key) resistance capacitance
      set_layer_rc -layer [lindex [split $key ,] 1] -resistance $resistance -capacitance $capacitance {*}$option
    }
    foreach key [array names via_rc $corner,*] {
      set_layer_rc -via [lindex [split $key ,] 1] -resistance $via_rc($key) {*}$option
    }
    foreach kind {signal clock} {
      lassign $wire_rc($corner,$kind) resistance capacitance
      set_wire_rc -$kind -resistance $resistance -capacitance $capacitance {*}$option
    }
  }
}

# CONSTRAINTS
# A constraint that matches nothing only warns in OpenSTA, so every warning
# while the SDC is read stops the stage.
proc read_constraints {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set log [utl::teeStringEnd]
  set warnings [regexp -all -line {^\[?WARNING} $log]
  if { $warnings > 0 } {
    error "$warnings warnings while reading $sdc"
  }
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
}

# The flow leaves the scan controls free, so that repair buffers their nets
# and the shift paths get hold repair. Sign-off's modes hold them.
proc free_scan_controls {} {
  unset_case_analysis [get_ports {scan_en test_mode}]
}

source $::env(FLOW_DIR)/spares.tcl

# CHECKPOINTS
proc write_stage {name} {
  write_db $::env(LEVEL_DIR)/$name.odb
}

# UNITS
proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# SCAN
array set scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

# Chains are stitched by location once the flops are placed. Each chain
# climbs the west half of its slice and comes back down the east half, so
# that both ends lie near the south edge. The flop that a synchronizer's first
# stage drives follows it in the chain, so that the first stage still feeds
# nothing but its second stage.
proc stitch_chain {chain flops strip {first_stages {}}} {
  set block [ord::get_db_block]
  set followers {}
  foreach flop $flops {
    set name [[lindex $flop 0] getName]
    foreach pattern $first_stages {
      if { [string match $pattern $name] } {
        set loads [[[lindex $flop 0] findITerm Q] getNet]
        set second {}
        foreach iterm [$loads getITerms] {
          if { [[$iterm getMTerm] getName] == "D" } {
            lappend second [$iterm getInst]
          }
        }
        if { [llength $second] != 1 } {
          error "synchronizer stage $name drives [llength $second] flops"
        }
        dict set followers [lindex $flop 0] [lindex $second 0]
      }
    }
  }
  set seconds [dict values $followers]
  set leaders {}
  foreach flop $flops {
    if { [lindex $flop 0] ni $seconds } {
      lappend leaders $flop
    }
  }
  set flops $leaders

  set flops [lsort -real -index 1 $flops]
  set half [expr {[llength $flops] / 2}]
  set order {}
  foreach column [list [lrange $flops 0 [expr {$half - 1}]] [lrange $flops $half end]] direction {increasing decreasing} {
    set rows {}
    foreach flop $column {
      lassign $flop inst x y
      lappend rows [list $inst $x [expr {int($y / $strip)}]]
    }
    set rows [lsort -integer -index 2 -$direction $rows]
    set eastward 1
    set current {}
    set bin [lindex $rows 0 2]
    foreach row [concat $rows [list {{} 0 -1}]] {
      if { [lindex $row 2] != $bin } {
        foreach entry [lsort -real -index 1 -[expr {$eastward ? "increasing" : "decreasing"}] $current] {
          lappend order [lindex $entry 0]
          if { [dict exists $followers [lindex $entry 0]] } {
            lappend order [dict get $followers [lindex $entry 0]]
          }
        }
        set eastward [expr {!$eastward}]
        set current {}
        set bin [lindex $row 2]
      }
      lappend current $row
    }
  }

  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  foreach inst $order {
    [$inst findITerm SCD] connect $net
    set net [[$inst findITerm Q] getNet]
  }

  # The RTL ties the scan output low, through a buffer where synthesis put
  # one. A buffer from the last flop takes over the port, so that the last
  # flop's functional net never carries a second port.
  set port_net [[$block findBTerm scan_out\[$chain\]] getNet]
  set driver [lindex [$port_net getITerms] 0]
  set driver_inst [$driver getInst]
  set driver_master [[$driver_inst getMaster] getName]
  if { [string match sg13g2_buf_* $driver_master] } {
    set tie_net [[$driver_inst findITerm A] getNet]
    [$driver_inst findITerm A] connect $net
    foreach iterm [$tie_net getITerms] {
      if { [[[$iterm getInst] getMaster] getName] != "sg13g2_tielo" } {
        error "scan_out\[$chain\] is not tied low in the netlist"
      }
      if { [llength [$tie_net getITerms]] == 1 } {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
  } elseif { $driver_master == "sg13g2_tielo" } {
    odb::dbInst_destroy $driver_inst
    set driver_inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] scan_out_${chain}_buffer]
    [$driver_inst findITerm A] connect $net
    [$driver_inst findITerm X] connect $port_net
  } else {
    error "scan_out\[$chain\] is driven by [$driver_inst getName], not a tie cell"
  }
  $driver_inst setLocation {*}[[lindex $order end] getLocation]
  $driver_inst setPlacementStatus PLACED
  return [llength $order]
}

# ROUTING OVER MACROS
# The SRAMs' obstructions on Metal2 and Metal4 leave gaps, which the global
# router takes for capacity and then overflows in. Over a macro only Metal5
# is for signals, so the vertical layers are closed there, except for 8 um
# (one gcell row) along the pin edge.
proc close_layers_over_macros {layers} {
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    set x1 [microns [$box xMin]]
    set y1 [microns [$box yMin]]
    set x2 [microns [$box xMax]]
    set y2 [microns [$box yMax]]
    if { [$inst getOrient] == "MX" } {
      set y2 [expr {$y2 - 8.0}]
    } else {
      set y1 [expr {$y1 + 8.0}]
    }
    foreach layer $layers {
      set_global_routing_region_adjustment [list $x1 $y1 $x2 $y2] -layer $layer -adjustment 1.0
    }
  }
}

# CLOCK TREE REPORT
# Insertion is the late arrival of the rising clk at every register and
# macro clock pin. A hardened block's own tree is added from its view, given
# as {master {min max}} in block_trees, so that its clock pin stands for the
# earliest and the latest of its registers.
proc report_clock_tree {file insertion_limit skew_limit {block_trees {}}} {
  set sinks {}
  foreach pin [all_registers -clock clk -clock_pins] {
    if { ![dict exists $block_trees [get_property [$pin instance] ref_name]] } {
      lappend sinks [list $pin 0.0]
    }
  }
  dict for {master tree} $block_trees {
    foreach inst [get_cells -filter "ref_name == $master"] {
      foreach delay $tree {
        lappend sinks [list [get_pins [get_full_name $inst]/clk] $delay]
      }
    }
  }
  set arrivals {}
  foreach sink $sinks {
    lassign $sink pin inside
    set arrival [get_property $pin arrival_max_rise]
    if { ![string is double -strict $arrival] } {
      error "no clock arrival at [get_full_name $pin]"
    }
    set name [get_full_name $pin]
    if { $inside > 0 } {
      append name [format " (+%.3f inside)" $inside]
    }
    lappend arrivals [list [expr {$arrival + $inside}] $name]
  }
  if { $arrivals == {} } {
    error "no register clock pins"
  }
  set arrivals [lsort -real -index 0 $arrivals]
  lassign [lindex $arrivals 0] first first_pin
  lassign [lindex $arrivals end] last last_pin
  set skew [expr {$last - $first}]
  set channel [open $file w]
  puts $channel [format "insertion %.3f ns, skew %.3f ns, over %d sinks" $last $skew [llength $arrivals]]
  puts $channel [format "earliest %.3f ns at %s" $first $first_pin]
  puts $channel [format "latest %.3f ns at %s" $last $last_pin]
  puts $channel [format "insertion limit %.2f ns: %s" $insertion_limit [expr {$last <= $insertion_limit ? "met" : "MISSED"}]]
  puts $channel [format "skew limit %.2f ns: %s" $skew_limit [expr {$skew <= $skew_limit ? "met" : "MISSED"}]]
  close $channel
  return [list $last $skew]
}

# The earliest and latest clock arrival inside a hardened block, from the
# clock tree arcs of its Liberty view. A table gives its extremes.
proc block_clock_tree {lib} {
  set channel [open $lib]
  set text [read $channel]
  close $channel
  set tree {}
  foreach side {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(\w+\) \{\s*(?:index_1\("[^"]*"\);\s*)?values\("([^"]*)"} $side]
    if { ![regexp $pattern $text match values] } {
      error "no ${side}_clock_tree_path in $lib"
    }
    set values [split [string map {" " ""} $values] ","]
    lappend tree [tcl::mathfunc::$side {*}$values]
  }
  return $tree
}

# REBUFFER CHAINS
# repair_timing can string dozens of rebuffer cells, each driving only the
# next, on a side path and then fail on it: one clock-tree stage left a path
# 4.6 ns short behind 25 of them. Every such chain of at least min_length
# cells is taken out again. repair_setup repairs, and repairs again after
# each removal, at most twice.
proc remove_rebuffer_chains {min_length} {
  set block [ord::get_db_block]
  set next {}
  set previous {}
  foreach inst [$block getInsts] {
    if { ![string match rebuffer* [$inst getName]] } {
      continue
    }
    set output [[$inst findITerm X] getNet]
    if { $output == "NULL" } {
      continue
    }
    set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if { [llength $loads] == 1 && [llength [$output getBTerms]] == 0 } {
      set load [[lindex $loads 0] getInst]
      if { [string match rebuffer* [$load getName]] } {
        dict set next [$inst getName] [$load getName]
        dict set previous [$load getName] [$inst getName]
      }
    }
  }
  set names {}
  dict for {head tail} $next {
    if { [dict exists $previous $head] } {
      continue
    }
    set chain [list $head]
    while { [dict exists $next [lindex $chain end]] } {
      lappend chain [dict get $next [lindex $chain end]]
    }
    if { [llength $chain] >= $min_length } {
      lappend names {*}$chain
    }
  }
  if { $names != {} } {
    remove_buffers {*}$names
  }
  return [llength $names]
}

proc repair_setup {margin args} {
  repair_timing -setup -setup_margin $margin -repair_tns 100 {*}$args
  for {set round 0} {$round < 2} {incr round} {
    if { [remove_rebuffer_chains 6] == 0 } {
      break
    }
    repair_timing -setup -setup_margin $margin -repair_tns 100 {*}$args
  }
}

# CLOCK SKEW TRIM
# Clusters that the tree builder served from far-off branch points form a
# late tail. Each pass gives the registers of every clock driver a buffer of
# their own when they all arrive more than the window ahead of the latest
# register, as long as that keeps them ahead of it. Macros are left to the
# tree builder, which clocks the SRAMs early, as their read path of 5.2 to
# 5.6 ns clock-to-output wants. The parasitics come from placement, or from
# the global route, which is then brought up to date around the new buffers.
proc trim_clock_skew {window buffer step passes {routed 0}} {
  set added 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    set groups {}
    set latest 0.0
    foreach pin [all_registers -clock clk -clock_pins] {
      if { [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] } {
        continue
      }
      set arrival [get_property $pin arrival_max_rise]
      set latest [expr {max($latest, $arrival)}]
      set net [get_full_name [get_nets -of_objects $pin]]
      dict lappend groups $net [list [get_full_name $pin] $arrival]
    }
    if { $routed } {
      global_route -start_incremental
    }
    set delayed 0
    dict for {net members} $groups {
      set arrivals [lmap member $members {lindex $member 1}]
      if { [tcl::mathfunc::min {*}$arrivals] >= $latest - $window
           || [tcl::mathfunc::max {*}$arrivals] + $step > $latest } {
        continue
      }
      set pins [lmap member $members {lindex $member 0}]
      set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins [lindex $pins 0]]]]
      lassign [$inst getLocation] x y
      insert_buffer -buffer_cell $buffer -net $net -load_pins $pins \
        -location [list [microns $x] [microns $y]] -buffer_name clock_trim
      incr delayed
    }
    detailed_placement
    if { $routed } {
      global_route -end_incremental
      estimate_parasitics -global_routing
    } else {
      estimate_parasitics -placement
    }
    incr added $delayed
    if { $delayed == 0 } {
      break
    }
  }
  return $added
}

# CLOCK GATE CLONES
# A clock gate whose registers spread over the level is split into clones,
# one for each compact group of at most max_sinks registers within max_span
# um, placed at the group's centre. Groups never mix the regions that
# region_of gives a sink. Each clone takes the same clock, enable and test
# enable, so the registers see the same gated clock, from a gate beside them.
proc split_sinks {sinks max_sinks max_span} {
  set xs [lmap s $sinks {lindex $s 1}]
  set ys [lmap s $sinks {lindex $s 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if { [llength $sinks] == 1 || ([llength $sinks] <= $max_sinks && max($width, $height) <= $max_span) } {
    return [list $sinks]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $index $sinks]
  # Halves in multiples of max_sinks, so that groups come out full, or in
  # two where a group is small enough but too wide.
  set groups [expr {([llength $sorted] + $max_sinks - 1) / $max_sinks}]
  set half [expr {$groups > 1 ? ($groups / 2) * $max_sinks : [llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $max_sinks $max_span] \
                 [split_sinks [lrange $sorted $half end] $max_sinks $max_span]]
}

proc clone_clock_gates {master_name max_sinks max_span region_of} {
  set block [ord::get_db_block]
  set gates {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] == $master_name } {
      lappend gates $inst
    }
  }
  set clones 0
  foreach gate $gates {
    set gclk [[$gate findITerm GCLK] getNet]
    set regions {}
    foreach iterm [$gclk getITerms] {
      if { [$iterm isInputSignal] } {
        lassign [$iterm getAvgXY] ok x y
        dict lappend regions [$region_of $iterm] [list $iterm $x $y]
      }
    }
    set groups {}
    dict for {region sinks} $regions {
      lappend groups {*}[split_sinks $sinks $max_sinks [dbu $max_span]]
    }
    set number 0
    foreach group $groups {
      set xs [lmap s $group {lindex $s 1}]
      set ys [lmap s $group {lindex $s 2}]
      set x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}]
      set y [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
      if { $number == 0 } {
        set inst $gate
      } else {
        set name "[$gate getName]_clone_$number"
        set inst [odb::dbInst_create $block [$gate getMaster] $name]
        foreach pin {CLK GATE SCE} {
          [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "${name}_gclk"]
        $net setSigType CLOCK
        [$inst findITerm GCLK] connect $net
        foreach sink $group {
          set iterm [lindex $sink 0]
          $iterm disconnect
          $iterm connect $net
        }
        incr clones
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr number
    }
  }
  global_connect
  return $clones
}

# CLOCK FANOUT
# The tree builder can leave a register tree's root buffer driving far more
# sinks than the fanout limit (32 in a strip region of the partition). Every
# clock buffer with more than max loads gets a buffer for each compact group
# of at most max of its loads.
proc split_clock_fanout {max buffer} {
  set block [ord::get_db_block]
  set added 0
  foreach net [$block getNets] {
    if { [$net getSigType] != "CLOCK" } {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      } elseif { [$iterm isInputSignal] } {
        lassign [$iterm getAvgXY] ok x y
        lappend loads [list $iterm $x $y]
      }
    }
    if { $driver == "" || [llength $loads] <= $max
         || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] } {
      continue
    }
    foreach group [split_sinks $loads $max [dbu 100000.0]] {
      set names [lmap sink $group {string cat [[[lindex $sink 0] getInst] getName] / [[[lindex $sink 0] getMTerm] getName]}]
      set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / [llength $group]}]
      insert_buffer -buffer_cell $buffer -net [$net getName] -load_pins $names \
        -location [list [microns $x] [microns $y]] -buffer_name clock_split
      incr added
    }
  }
  return $added
}

# SRAM INPUTS
# History write data and BIST addresses came from the datapath over 300 um
# nets and reached the pins with 0.78 ns of slew, where the macros' view
# allows 0.60. Every input net of an SRAM whose driver or any other load lies
# further than the reach gets a buffer outside the pin edge, one for the pins
# of that net on that macro. A BIST write enable driven beside the kernel
# macros also ran 400 um north to the history macros, and with its antenna
# diodes reached the kernel pins with 0.64 ns.
proc buffer_sram_inputs {reach buffer} {
  set block [ord::get_db_block]
  set added 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ni $::sram_masters } {
      continue
    }
    set box [$inst getBBox]
    set loads {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { ![$iterm isInputSignal] || $net == "NULL" || [$net getSigType] != "SIGNAL" } {
        continue
      }
      set driver {}
      foreach other [$net getITerms] {
        if { [$other isOutputSignal] } {
          set driver $other
        }
      }
      if { $driver == {} || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]] } {
        continue
      }
      lassign [$iterm getAvgXY] ok px py
      set far 0.0
      foreach other [$net getITerms] {
        if { [$other getInst] != $inst } {
          lassign [$other getAvgXY] ok x y
          set far [expr {max($far, [microns [expr {abs($x - $px) + abs($y - $py)}]])}]
        }
      }
      if { $far <= $reach } {
        continue
      }
      dict lappend loads [$net getName] [list $iterm $px $py]
    }
    dict for {net pins} $loads {
      set names [lmap pin $pins {string cat [$inst getName] / [[[lindex $pin 0] getMTerm] getName]}]
      lassign [lindex $pins 0] iterm px py
      set y [expr {abs($py - [$box yMin]) < abs($py - [$box yMax]) ? [microns [$box yMin]] - 6.0 : [microns [$box yMax]] + 6.0}]
      insert_buffer -buffer_cell $buffer -net $net -load_pins $names -location [list [microns $px] $y] \
        -buffer_name sram_input
      incr added
    }
  }
  return $added
}
# USEFUL SKEW
# A register whose setup slack is under the window, and whose own paths keep
# the room, gets a buffer in front of its clock pin. The clock skew limit
# holds across both levels only if no stage clocks a register later than the
# cap (ns, slow corner, in this session's view), which each level's settings
# give as useful_skew_cap: a register already near the cap is left alone, and
# a buffer that puts its register past it is taken out again.
proc delay_capture_clocks {window room cell cap} {
  set endpoints [lmap path [find_timing_paths -path_delay max -slack_max $window -group_path_count 500 \
    -endpoint_path_count 1] {get_full_name [get_property $path endpoint]}]
  set clocks {}
  foreach name $endpoints {
    set pin [get_pins -quiet $name]
    if { $pin == "" || [get_property $pin lib_pin_name] != "D" } {
      continue
    }
    set inst [get_cells -of_objects $pin]
    set clock [get_pins -quiet -of_objects $inst -filter "lib_pin_name == CLK"]
    if { $clock == "" || [get_property $clock arrival_max_rise] >= $cap } {
      continue
    }
    set worst 1e9
    foreach path [find_timing_paths -from $inst -path_delay max -group_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
    if { $worst < 1e9 && $worst >= $room } {
      lappend clocks [get_full_name $clock]
    }
  }
  set clocks [lsort -unique $clocks]
  foreach name $clocks {
    set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $name]]]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $cell -net [get_full_name [get_nets -of_objects [get_pins $name]]] \
      -load_pins [list $name] -location [list [microns $x] [microns $y]] -buffer_name clock_skew
  }
  set delayed 0
  foreach name $clocks {
    if { [get_property [get_pins $name] arrival_max_rise] > $cap } {
      remove_clock_skew_buffer $name
    } else {
      incr delayed
    }
  }
  return $delayed
}

# Takes out the useful-skew buffer in front of a register's clock pin, if the
# buffer drives that pin alone. Returns 1 if it did.
proc remove_clock_skew_buffer {name} {
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  set output [$iterm getNet]
  set buffer ""
  foreach other [$output getITerms] {
    if { [$other isOutputSignal] && [string match clock_skew* [[$other getInst] getName]] } {
      set buffer [$other getInst]
    }
  }
  if { $buffer == "" || [llength [$output getITerms]] != 2 } {
    return 0
  }
  set input [[$buffer findITerm A] getNet]
  $iterm disconnect
  $iterm connect $input
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  return 1
}

# GCELL USAGE
# Capacity and usage of every gcell on the routing layers after a global
# route, one line each (layer, x and y of its corner in dbu), for the map.
proc write_gcell_usage {file layers} {
  set grid [[ord::get_db_block] getGCellGrid]
  set tech [[ord::get_db] getTech]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set channel [open $file w]
  foreach name $layers {
    set layer [$tech findLayer $name]
    for {set i 0} {$i < [llength $xs]} {incr i} {
      for {set j 0} {$j < [llength $ys]} {incr j} {
        set capacity [$grid getCapacity $layer $i $j]
        set usage [$grid getUsage $layer $i $j]
        puts $channel "$name,[lindex $xs $i],[lindex $ys $j],$capacity,$usage"
      }
    }
  }
  close $channel
}

proc gcell_overflow {file} {
  set channel [open $file]
  set overflow 0
  foreach line [split [string trim [read $channel]] "\n"] {
    lassign [split $line ","] layer x y capacity usage
    set overflow [expr {$overflow + max(0, int($usage - $capacity))}]
  }
  close $channel
  return $overflow
}

# CLOCK TRUNKS
# A trunk is placed by the flow from buffers joined by new clock nets, each
# net named after the buffer that drives it.
proc clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_clock]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  return $output
}

# A straight run of buffers at most spacing apart, the last at the far end.
proc clock_run {name master spacing from to input} {
  lassign $from x1 y1
  lassign $to x2 y2
  set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
  set count [expr {max(1, int(ceil($length / $spacing)))}]
  set net $input
  for {set step 1} {$step <= $count} {incr step} {
    set x [expr {$x1 + ($x2 - $x1) * $step / $count}]
    set y [expr {$y1 + ($y2 - $y1) * $step / $count}]
    set net [clock_buffer ${name}_$step $master $x $y $net]
  }
  return $net
}

# Trunk buffers are legalized once and then held, so that neither the tree
# builder nor the repairs move a branch point.
proc hold_clock_trunk {} {
  detailed_placement
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match clock_* [$inst getName]] } {
      $inst setPlacementStatus FIRM
    }
  }
}
