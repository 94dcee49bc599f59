source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/[file tail $::env(LEVEL_DIR)]/settings.tcl

if { [info exists ::env(PHASE_DIR)] } {
  foreach corner {slow fast} {
    set extra_libs($corner) $::env(PHASE_DIR)/ftic_phase_$corner.lib
  }
}
read_libraries {slow fast}
set start $::env(START_DIR)
read_db $start/final.odb
foreach corner {slow fast} {
  read_spef -corner $corner $start/final_${corner}.spef
}
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set block [ord::get_db_block]
set reports $::env(LEVEL_DIR)/reports

# The layers' resistance is left as the database holds it, since the timing
# here comes from the start's SPEF and nothing is estimated.
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
close_layers_over_macros $closed_layers

# REPORT
set report [open $reports/metal_eco.txt w]
proc note {text} {
  puts "metal_eco: $text"
  puts $::report $text
  flush $::report
}

proc slack_text {value} {
  if { [string is double -strict $value] && abs($value) < 1e6 } {
    return [format %.3f $value]
  }
  return none
}

# Pins whose slack the timing stage reads again on the new extraction.
set watched {}
proc watch_pin {name} {
  set pin [sta::find_pin $name]
  lappend ::watched [list $name [slack_text [get_property $pin slack_max]] [slack_text [get_property $pin slack_min]]]
}

# REWIRING
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc find_iterm {name} {
  set slash [string last / $name]
  set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$slash - 1}]]]
  if { $inst == "NULL" } {
    error "no cell for pin $name"
  }
  set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  if { $iterm == "NULL" } {
    error "no pin $name"
  }
  return $iterm
}

# Spares and their tie nets are dont_touch, which odb enforces on connect and
# disconnect, so the flags are lifted for the one change and set again.
proc reconnect {name net} {
  set iterm [find_iterm $name]
  set held {}
  foreach object [list [$iterm getInst] [$iterm getNet] $net] {
    if { $object != "NULL" && [$object isDoNotTouch] } {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if { [$iterm getNet] != "NULL" } {
    $iterm disconnect
  }
  $iterm connect $net
  foreach object $held {
    $object setDoNotTouch 1
  }
}

proc new_net {name} {
  set block [ord::get_db_block]
  if { [$block findNet $name] != "NULL" } {
    error "net $name exists already"
  }
  return [odb::dbNet_create $block $name]
}

# A spare is free while every input is tied and its output is open.
proc spare_free {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [$iterm isOutputSignal] && $net != "NULL" } {
      return 0
    }
    if { [$iterm isInputSignal] } {
      if { $net == "NULL" } {
        return 0
      }
      set tied 0
      foreach other [$net getITerms] {
        if { [$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]] } {
          set tied 1
        }
      }
      if { !$tied } {
        return 0
      }
    }
  }
  return 1
}

# SNAPSHOT
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $states
}

proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    set names [lmap iterm [$net getITerms] {pin_name $iterm}]
    lappend names {*}[lmap bterm [$net getBTerms] {$bterm getName}]
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

set cells_before [cell_states]
set nets_before [net_pins]
set worst_before [list [slack_text [worst_slack -max]] [slack_text [worst_slack -min]]]
note [format "start %s, setup %s ns, hold %s ns (worst of slow and fast, %s)" $start/final.odb \
  {*}$worst_before [file tail $::env(SDC_FILE)]]

# Antenna violations that the start already had are no concern of this change.
set antennas_before [check_antennas -report_file $reports/metal_eco_antennas_start.txt]

# CHANGE
# ECO_LAYER_ADJUSTMENTS (layer and adjustment pairs) steers the nets that the
# change reroutes away from a layer, since the routed nets keep their wires.
if { [info exists ::env(ECO_LAYER_ADJUSTMENTS)] && $::env(ECO_LAYER_ADJUSTMENTS) != "" } {
  foreach {layer adjustment} $::env(ECO_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  note "layer adjustments for the rerouted nets: $::env(ECO_LAYER_ADJUSTMENTS)"
}
global_route -start_incremental
note "change file $::env(CHANGE_FILE)"
source $::env(CHANGE_FILE)

# CHECKS
set cells_after [cell_states]
if { $cells_after != $cells_before } {
  set changed {}
  foreach name [lsort -unique [concat [dict keys $cells_before] [dict keys $cells_after]]] {
    if { ![dict exists $cells_before $name] || ![dict exists $cells_after $name]
         || [dict get $cells_before $name] != [dict get $cells_after $name] } {
      lappend changed $name
    }
  }
  error "cells added, removed, resized or moved: [lrange $changed 0 9]"
}

set nets_after [net_pins]
set touched {}
foreach name [lsort -unique [concat [dict keys $nets_before] [dict keys $nets_after]]] {
  set was [expr {[dict exists $nets_before $name] ? [dict get $nets_before $name] : "gone"}]
  set now [expr {[dict exists $nets_after $name] ? [dict get $nets_after $name] : "gone"}]
  if { $was != $now } {
    lappend touched $name
  }
}
if { $touched == {} } {
  error "the change file changed no net"
}

# Every touched net keeps at most one driver and has one if it has loads, and
# no input that the change took off a net is left open.
foreach name $touched {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    continue
  }
  set drivers [llength [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] == "INPUT" ? 1 : [continue]}}]]
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      incr drivers
    } else {
      incr loads
    }
  }
  if { $drivers > 1 || ($drivers == 0 && $loads > 0) } {
    error "net $name has $drivers drivers and $loads loads after the change"
  }
}
foreach name $touched {
  if { ![dict exists $nets_before $name] } {
    continue
  }
  foreach pin [dict get $nets_before $name] {
    if { [string first / $pin] < 0 } {
      continue
    }
    set iterm [find_iterm $pin]
    if { [$iterm isInputSignal] && [$iterm getNet] == "NULL" } {
      error "input $pin left open by the change"
    }
  }
}

# Pins that changed nets, and the cells whose inputs did
set moved {}
foreach name $touched {
  set was [expr {[dict exists $nets_before $name] ? [dict get $nets_before $name] : {}}]
  set now [expr {[dict exists $nets_after $name] ? [dict get $nets_after $name] : {}}]
  foreach pin [concat $was $now] {
    if { [string first / $pin] >= 0 && ([lsearch -exact $was $pin] < 0 || [lsearch -exact $now $pin] < 0) } {
      dict set moved $pin 1
    }
  }
}
set spares_used {}
set cells_rewired {}
foreach pin [dict keys $moved] {
  set iterm [find_iterm $pin]
  set name [[$iterm getInst] getName]
  if { [string match spare_* $name] } {
    lappend spares_used $name
  }
  if { [$iterm isInputSignal] } {
    lappend cells_rewired $name
  }
}
note "spares used: [join [lsort -unique $spares_used] {, }]"
note "cells with new inputs: [join [lsort -unique $cells_rewired] {, }]"
note "pins moved: [join [lsort [dict keys $moved]] {, }]"
note "sign-off frozen.except: \[\"[join [lsort -unique $cells_rewired] {", "}]\"\]"
note "nets touched: [llength $touched] ([join $touched {, }])"

# WIRES
set destroyed 0
foreach name $touched {
  set net [$block findNet $name]
  if { $net != "NULL" && [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
note "wires destroyed: $destroyed nets"
global_route -end_incremental

# ROUTING AND ANTENNAS
# repair_antennas would place diodes, which is a change of the base layers.
# A touched net over the antenna ratio is routed again instead, with
# ECO_ANTENNA_ADJUSTMENTS moving its long runs off the layers where its gate
# side was cut from the driver. A violation left after that stops the ECO
# for a decision, with the routed database kept for inspection.
# ECO_ROUTE_SEED sets the detailed router's seed, which orders its rip-up
# and reroute. Some orders leave its third pass on one thread in a tile as
# large as a long net's guides for over ten minutes.
proc route_and_count {reports} {
  set options [list -output_drc $reports/metal_eco_drc.rpt -verbose 1]
  if { [info exists ::env(ECO_ROUTE_SEED)] && $::env(ECO_ROUTE_SEED) != "" } {
    lappend options -or_seed $::env(ECO_ROUTE_SEED)
  }
  detailed_route {*}$options
  if { ![design_is_routed] } {
    error "unrouted nets remain"
  }
  set violations 0
  if { [file exists $reports/metal_eco_drc.rpt] } {
    set channel [open $reports/metal_eco_drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
  }
  return $violations
}

proc antenna_nets {names} {
  set found {}
  foreach name $names {
    if { [[ord::get_db_block] findNet $name] != "NULL" && [check_antennas -net $name] > 0 } {
      lappend found $name
    }
  }
  return $found
}

set violations [route_and_count $reports]
set violating [antenna_nets $touched]
note "routing violations left: $violations, touched nets over the antenna ratio: [llength $violating]"
if { $violations > 0 } {
  error "$violations routing violations left"
}
for {set round 1} {$round <= 3 && $violating != {}
     && [info exists ::env(ECO_ANTENNA_ADJUSTMENTS)] && $::env(ECO_ANTENNA_ADJUSTMENTS) != ""} {incr round} {
  global_route -start_incremental
  foreach {layer adjustment} $::env(ECO_ANTENNA_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  foreach name $violating {
    odb::dbWire_destroy [[$block findNet $name] getWire]
  }
  global_route -end_incremental
  set violations [route_and_count $reports]
  note "antenna round $round: [join $violating {, }] routed again with $::env(ECO_ANTENNA_ADJUSTMENTS),\
    $violations routing violations left"
  set violating [antenna_nets $touched]
}
if { $violations > 0 } {
  error "$violations routing violations left after the antenna rounds"
}
set antennas_after [check_antennas -verbose -report_file $reports/metal_eco_antennas.txt]
note "antenna violations: $antennas_before nets at the start, $antennas_after after"
if { $violating != {} || $antennas_after > $antennas_before } {
  write_db $::env(LEVEL_DIR)/eco_failed.odb
  error "antenna violations after the change on [join $violating {, }] ($antennas_after nets, $antennas_before at the start)"
}

# WATCHED PINS
set channel [open $reports/metal_eco_watch.txt w]
puts $channel [list worst {*}$worst_before]
foreach entry $watched {
  puts $channel $entry
}
close $channel
close $report
write_stage eco
