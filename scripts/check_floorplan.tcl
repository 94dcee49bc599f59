set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/ftic_phase/settings.tcl

set database $::env(FLOORPLAN_DB)
if { [file extension $database] == ".def" } {
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
  foreach master [concat $kernel_masters $history_master] {
    read_lef $kit/sg13g2_sram/lef/$master.lef
  }
  read_def $database
} else {
  read_db $database
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc result {name passed detail} {
  global failures
  if { $passed } {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc matches {name patterns} {
  foreach pattern $patterns {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

set die [$block getDieArea]
set core [$block getCoreArea]
set halo [expr {round($macro_halo * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros [list $inst [[$inst getBBox] yMin]]
  }
}
set macros [lmap entry [lsort -integer -index 1 $macros] {lindex $entry 0}]

# UTILIZATION
# U = A_cells / (A_core - sum of A(macro grown by its halo, clipped to the core)),
# where A_cells counts every instance that is not a block. The limits apply to
# the design's own cells, so U is judged without the spare cells, which the
# locked outline takes on top, and U with them is given beside it.
set cell_area 0.0
set spare_area 0.0
set spare_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if { [string match spare_* [$inst getName]] } {
      set spare_area [expr {$spare_area + $area}]
      incr spare_count
    }
  }
}
set keepout_area 0.0
foreach inst $macros {
  set box [$inst getBBox]
  set x1 [expr {max([$box xMin] - $halo, [$core xMin])}]
  set y1 [expr {max([$box yMin] - $halo, [$core yMin])}]
  set x2 [expr {min([$box xMax] + $halo, [$core xMax])}]
  set y2 [expr {min([$box yMax] + $halo, [$core yMax])}]
  set keepout_area [expr {$keepout_area + [um [expr {$x2 - $x1}]] * [um [expr {$y2 - $y1}]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set free_area [expr {$core_area - $keepout_area}]
if { $free_area > 0 } {
  set utilization [expr {100.0 * $cell_area / $free_area}]
  set bare_utilization [expr {100.0 * ($cell_area - $spare_area) / $free_area}]
} else {
  set utilization 100.0
  set bare_utilization 100.0
}
result utilization [expr {$bare_utilization >= 50.0 && $bare_utilization <= 54.0}] \
  [format "%.1f%% without the %d spare cells (judged, limits 50 to 54%%), %.1f%% with them\
 (cells %.0f um2 of which spares %.0f um2, core %.0f um2, macros with halos %.0f um2)" \
    $bare_utilization $spare_count $utilization $cell_area $spare_area $core_area $keepout_area]

# MACROS
set expected {}
foreach master $kernel_masters {
  lappend expected kernel
}
lappend expected history history
set found {}
foreach inst $macros {
  set name [[$inst getMaster] getName]
  lappend found [expr {$name in $kernel_masters ? "kernel" : ($name == $history_master ? "history" : $name)}]
}
result macro_order [expr {$found == $expected}] "from south to north: $found"

set index 0
foreach inst $macros {
  set name [$inst getName]
  set orient [$inst getOrient]
  set wanted [expr {$index % 2 == 0 ? "MX" : "R0"}]
  result orientation/$name [expr {$orient == $wanted}] "$orient, $wanted wanted"
  lassign [$inst getOrigin] x y
  set grid [expr {round([$tech getManufacturingGrid])}]
  result grid/$name [expr {$x % $grid == 0 && $y % $grid == 0}] [format "origin %.3f %.3f on a %d dbu grid" [um $x] [um $y] $grid]
  set status [$inst getPlacementStatus]
  result fixed/$name [expr {$status in {FIRM LOCKED COVER}}] $status
  incr index
}

foreach {lower upper} $macros {
  if { $upper == "" } {
    break
  }
  set gap [um [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]]
  result channel/[$lower getName] [expr {abs($gap - $channel) < 0.5}] [format "%.2f um between the pin edges, %.1f wanted" $gap $channel]
}

set index 0
foreach inst $macros {
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin]
    && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set clear 1
  foreach other [lrange $macros [expr {$index + 1}] end] {
    set other_box [$other getBBox]
    if { [$box xMin] - $halo < [$other_box xMax] + $halo && [$other_box xMin] - $halo < [$box xMax] + $halo
         && [$box yMin] - $halo < [$other_box yMax] + $halo && [$other_box yMin] - $halo < [$box yMax] + $halo } {
      set clear 0
    }
  }
  result legal/[$inst getName] [expr {$inside && $clear}] \
    [expr {$inside ? ($clear ? "inside the core, halo clear of the other macros" : "overlaps another macro or its halo") : "outside the core"}]
  incr index
}

foreach inst $macros {
  set box [$inst getBBox]
  set west [um [expr {[$box xMin] - $halo - [$core xMin]}]]
  set east [um [expr {[$core xMax] - [$box xMax] - $halo}]]
  result strips/[$inst getName] [expr {min($west, $east) >= $strip_min - 0.01}] \
    [format "%.1f um west and %.1f um east beside the halo, %.0f wanted" $west $east $strip_min]
}

# HALOS
foreach inst $macros {
  set box [$inst getHalo]
  if { $box == "NULL" } {
    result halo/[$inst getName] 0 "no halo"
    continue
  }
  set sides [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  result halo/[$inst getName] [expr {$sides == [list $halo $halo $halo $halo]}] "[lmap side $sides {um $side}] um"
}
set crossing 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach inst $macros {
    set box [$inst getBBox]
    if { [$row_box xMin] < [$box xMax] + $halo && [$row_box xMax] > [$box xMin] - $halo
         && [$row_box yMin] < [$box yMax] + $halo && [$row_box yMax] > [$box yMin] - $halo } {
      incr crossing
    }
  }
}
result keepout [expr {$crossing == 0}] "$crossing rows reach into a macro or its halo"

# PINS
set north {adc_data*}
set south {clk rst_n slot* kernel_swap bypass mbist_* test_mode scan_en scan_in* scan_out*}
set west {smp_w_in* wrap_w_out* out_w_in* upd_w_out_* rsp_w_in_*}
set east {smp_e_out* wrap_e_in* out_e_out* upd_e_in_* rsp_e_out_*}
set signal_layers_allowed {Metal2 Metal3 Metal4 Metal5}
set wrong_side {}
set wrong_layer {}
set unplaced {}
set heights {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [[$bterm getNet] getSigType] in {POWER GROUND} } {
    continue
  }
  set pins [$bterm getBPins]
  if { [llength $pins] == 0 } {
    lappend unplaced $name
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if { $layer ni $signal_layers_allowed } {
    lappend wrong_layer "$name on $layer"
  }
  set side none
  if { [$box yMax] == [$die yMax] } {
    set side north
  } elseif { [$box yMin] == [$die yMin] } {
    set side south
  } elseif { [$box xMin] == [$die xMin] } {
    set side west
  } elseif { [$box xMax] == [$die xMax] } {
    set side east
  }
  set wanted none
  foreach edge {north south west east} {
    if { [matches $name [set $edge]] } {
      set wanted $edge
    }
  }
  if { $side != $wanted } {
    lappend wrong_side "$name on $side, $wanted wanted"
  }
  dict set heights $name [expr {([$box yMin] + [$box yMax]) / 2}]
  if { $name == "clk" } {
    set offset [um [expr {([$box xMin] + [$box xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2}]]
    result clock_pin [expr {$side == "south" && abs($offset) <= 2.0}] [format "%s edge, %.2f um from the middle" $side $offset]
  }
}
result pin_sides [expr {[llength $wrong_side] == 0}] \
  [expr {[llength $wrong_side] ? [join [lrange $wrong_side 0 9] "; "] : "every port on its edge as in the interface"}]
result pin_layers [expr {[llength $wrong_layer] == 0}] \
  [expr {[llength $wrong_layer] ? [join [lrange $wrong_layer 0 9] "; "] : "Metal2 to Metal5"}]
result pins_placed [expr {[llength $unplaced] == 0}] "[llength $unplaced] ports without a pin"

set supply_pins {}
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  set layers {}
  if { $bterm != "NULL" } {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  set layers [lsort -unique $layers]
  result supply_pins/$net [expr {$layers == "TopMetal1"}] [expr {$layers == {} ? "no pins" : "pins on $layers"}]
}

set misaligned {}
foreach bus $side_buses {
  lassign $bus west_prefix east_prefix
  dict for {name y} $heights {
    if { ![string match $west_prefix* $name] } {
      continue
    }
    set partner $east_prefix[string range $name [string length $west_prefix] end]
    if { ![dict exists $heights $partner] || [dict get $heights $partner] != $y } {
      lappend misaligned $name
    }
  }
}
result pin_heights [expr {[llength $misaligned] == 0}] \
  [expr {[llength $misaligned] ? "not level with the east partner: [lrange $misaligned 0 9]" : "west and east pins of every bus level"}]

# ROUTING LAYERS
set top_layer [lindex [split $signal_layers -] end]
result routing_top [expr {$top_layer == "Metal5"}] "flow routes signals on $signal_layers"
set wired 0
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} && [$net getWire] != "NULL" } {
    incr wired
  }
}
result routing_wires [expr {$wired == 0}] \
  [expr {$wired ? "$wired routed nets, which this check can't judge" : "no signal wire in the placed database"}]

# SCAN
set chains [llength [[$block getDft] getScanChains]]
result scan_chains [expr {$chains == 4}] "$chains chains declared"
for {set chain 0} {$chain < 4} {incr chain} {
  set length [odb::dbIntProperty_find $block scan_chain_${chain}_length]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set stitched [expr {$length != "NULL" && $scan_in != "NULL" && [llength [[$scan_in getNet] getITerms]] > 0}]
  result scan_chain_$chain $stitched [expr {$length == "NULL" ? "not stitched" : "[$length getValue] flops"}]
}
set open 0
foreach inst [$block getInsts] {
  set data [$inst findITerm SCD]
  if { $data != "NULL" && [$data getNet] == "NULL" } {
    incr open
  }
}
result scan_inputs [expr {$open == 0}] "$open scan flops with an open scan input"

if { $failures } {
  puts "FLOORPLAN CHECK FAILED ($failures)"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
