source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/ftic_phase/settings.tcl

read_libraries slow
read_physical
read_verilog $::env(LEVEL_DIR)/synth.v
link_design ftic_phase
set block [ord::get_db_block]
set db [ord::get_db]

# AREA
# Scan replacement comes after sizing, so every flop counts at its scan
# twin's area.
set cell_area 0.0
set scan_area 0.0
set kernels {}
set histories {}
set keepout_area 0.0
set column_width 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [$master isBlock] } {
    if { $name in $kernel_masters } {
      lappend kernels $inst
    } elseif { $name == $history_master } {
      lappend histories $inst
    } else {
      error "unexpected block $name in [$inst getName]"
    }
    set width [expr {[microns [$master getWidth]] + 2 * $macro_halo}]
    set height [expr {[microns [$master getHeight]] + 2 * $macro_halo}]
    set keepout_area [expr {$keepout_area + $width * $height}]
    set column_width [expr {max($column_width, $width)}]
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  if { [info exists scan_twin($name)] } {
    set twin [$db findMaster $scan_twin($name)]
    set scan_area [expr {$scan_area + [master_area $twin] - [master_area $master]}]
  }
}
if { [llength $kernels] != 2 || [llength $histories] != 2 } {
  error "expected two kernel and two history macros, found [llength $kernels] and [llength $histories]"
}
set kernels [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $kernels]
set histories [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $histories]

# CORE SIZE
set free_area [expr {($cell_area + $scan_area) * (1 + $placement_growth) / $utilization}]
set core_area [expr {$free_area + $keepout_area}]
set core_width [expr {max(sqrt($core_area), $column_width + 2 * $strip_min)}]
set core_width [expr {ceil($core_width / 0.48) * 0.48}]
set core_height [expr {ceil($core_area / $core_width / 3.78) * 3.78}]

# The outline is the one fixed at RTL freeze, so that the top's floorplan and
# routing resources stay as planned. A netlist that needs more stops here.
lassign $frozen_core frozen_width frozen_height
if { $core_width > $frozen_width || $core_width * $core_height > $frozen_width * $frozen_height } {
  error [format "the netlist needs a core of %.2f x %.2f um, over the frozen %.2f x %.2f um" \
    $core_width $core_height $frozen_width $frozen_height]
}
set core_width $frozen_width
set core_height $frozen_height

set column_top [expr {$south_band + 2 * $channel + 4 * $macro_halo}]
foreach inst [concat $kernels $histories] {
  set column_top [expr {$column_top + [microns [[$inst getMaster] getHeight]]}]
}
if { $column_top > $core_height - $datapath_min } {
  error [format "core height %.1f leaves no datapath region above the column (top %.1f)" $core_height $column_top]
}

lassign $core_margin margin_x margin_y
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
make_routing_tracks

# MACROS
# Kernel pair below, history pair above, nearer the datapath that writes it
# every cycle. The lower macro of each pair is mirrored, so that both pin
# edges face the channel between them.
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set axis [expr {$core_left + $core_width / 2}]

proc place_sram {inst bottom orientation} {
  global axis core_left macro_halo
  set master [$inst getMaster]
  set x [expr {$core_left + [snap [expr {$axis - $core_left - [microns [$master getWidth]] / 2}] 0.48]}]
  set y [snap $bottom 0.005]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  set halo [dbu $macro_halo]
  odb::dbBox_create $inst $halo $halo $halo $halo
  return [microns [[$inst getBBox] yMax]]
}

set y [expr {$core_bottom + $south_band + $macro_halo}]
set top [place_sram [lindex $kernels 0] $y MX]
set kernel_channel [list $top [expr {$top + $channel}]]
set top [place_sram [lindex $kernels 1] [expr {$top + $channel}] R0]
set top [place_sram [lindex $histories 0] [expr {$top + 2 * $macro_halo}] MX]
set history_channel [list $top [expr {$top + $channel}]]
set top [place_sram [lindex $histories 1] [expr {$top + $channel}] R0]
set column [list [expr {$core_bottom + $south_band}] [expr {$top + $macro_halo}]]

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
set die_top [microns [[$block getDieArea] yMax]]
set die_right [microns [[$block getDieArea] xMax]]
set middle [expr {$die_right / 2}]

proc bterms {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [string match $pattern [$bterm getName]] } {
      lappend names [$bterm getName]
    }
  }
  if { $names == {} } {
    error "no port matches $pattern"
  }
  return [lsort -dictionary $names]
}

proc place_side_pins {region span_bottom span_top} {
  global side_buses die_right pin_length
  set pairs {}
  foreach bus $side_buses {
    lassign $bus west east layer bus_region
    if { $bus_region != $region } {
      continue
    }
    foreach name [bterms $west*] {
      set partner $east[string range $name [string length $west] end]
      if { [[ord::get_db_block] findBTerm $partner] == "NULL" } {
        error "$name has no partner $partner"
      }
      lappend pairs [list $name $partner $layer]
    }
  }
  set pitch [expr {($span_top - $span_bottom) / [llength $pairs]}]
  set y [expr {$span_top - $pitch / 2}]
  foreach pair $pairs {
    lassign $pair name partner layer
    place_pin -pin_name $name -layer $layer -location [list 0 $y] -pin_size [list $pin_length 0.2] -force_to_die_boundary
    place_pin -pin_name $partner -layer $layer -location [list $die_right $y] -pin_size [list $pin_length 0.2] -force_to_die_boundary
    set y [expr {$y - $pitch}]
  }
}

place_side_pins north [expr {[lindex $column 1] + 10.0}] [expr {$die_top - 10.0}]
place_side_pins column [lindex $column 0] [lindex $column 1]

set names {}
foreach pattern $north_pins {
  lappend names {*}[bterms $pattern]
}
set x [expr {$middle - $pin_pitch * ([llength $names] - 1) / 2}]
foreach name $names {
  place_pin -pin_name $name -layer Metal2 -location [list $x $die_top] -pin_size [list 0.2 $pin_length] -force_to_die_boundary
  set x [expr {$x + $pin_pitch}]
}

# The clock sits exactly at the middle of the south edge, where the top's
# trunk ends, with the reset beside it and the other controls either side.
set names {}
foreach pattern $south_pins {
  lappend names {*}[bterms $pattern]
}
set half [expr {[llength $names] / 2}]
set names [concat [lrange $names 0 [expr {$half - 1}]] $south_middle_pins [lrange $names $half end]]
set x [expr {$middle - $pin_pitch * ($half + [lsearch $south_middle_pins clk])}]
foreach name $names {
  place_pin -pin_name $name -layer Metal2 -location [list $x 0] -pin_size [list 0.2 $pin_length] -force_to_die_boundary
  set x [expr {$x + $pin_pitch}]
}

foreach bterm [$block getBTerms] {
  if { [$bterm getFirstPinPlacementStatus] == "NONE" } {
    error "port [$bterm getName] has no place"
  }
}

# REPORT
set report [open $::env(LEVEL_DIR)/reports/floorplan.txt w]
puts $report [format "cell area %.0f um2, scan growth %.0f um2, macro keep-out %.0f um2" $cell_area $scan_area $keepout_area]
puts $report [format "core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height $die_width $die_height]
puts $report [format "column %.2f to %.2f um, kernel channel %.2f to %.2f, history channel %.2f to %.2f" \
  {*}$column {*}$kernel_channel {*}$history_channel]
foreach inst [concat $kernels $histories] {
  set box [$inst getBBox]
  puts $report [format "%s %s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
    [microns [$box xMin]] [microns [$box yMin]]]
}
close $report

write_stage floorplan
