source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/ftic_phase/settings.tcl

read_libraries slow
read_db $::env(LEVEL_DIR)/pdn.odb
read_constraints $::env(SDC_FILE)
free_scan_controls
set_wire_parasitics
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
close_layers_over_macros $closed_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# CHANNELS
# Datapath logic that the placer spreads into a channel between two SRAMs has
# to cross a macro on its way back, where no vertical layer is free, and the
# global route overflows there. Soft blockages keep the middle of each
# channel free in global placement. A band along each pin edge stays open
# for the cells that serve the macro pins, and repairs may still use the
# middle.
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros [list $inst [[$inst getBBox] yMin]]
  }
}
set macros [lmap entry [lsort -integer -index 1 $macros] {lindex $entry 0}]
foreach {lower upper} $macros {
  set low [$lower getBBox]
  set high [$upper getBBox]
  set x1 [expr {max([$low xMin], [$high xMin])}]
  set x2 [expr {min([$low xMax], [$high xMax])}]
  set y1 [expr {[$low yMax] + [dbu [expr {$macro_halo + $pin_band}]]}]
  set y2 [expr {[$high yMin] - [dbu [expr {$macro_halo + $pin_band}]]}]
  set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
  $blockage setSoft
}

# WRAP CAPTURE
# In slot 0 the edge-2 neighbour registers take wrap_e_in, which arrives 4.15
# ns into the cycle and needs 0.7 ns of hold padding. Placed by smp_w_in at
# the west edge, the path crossed the partition, its padding drove the 1 mm
# wire and setup missed. The registers and their slot selects are set down
# beside the wrap_e_in pins and held there through global placement, and
# smp_w_in, with 5.1 ns left, crosses instead. A fence did not serve, since
# the placer's buffering stopped on the slot decode (RSZ-2008).
set wrap_pins [lmap bterm [$block getBTerms] {
  expr {[string match wrap_e_in* [$bterm getName]] ? [[$bterm getBBox] yCenter] : [continue]}}]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
lassign $wrap_cluster width gap
set x_start [expr {[$core xMax] - [dbu $gap]}]
set y_start [expr {[$core yMin] + ([tcl::mathfunc::min {*}$wrap_pins] - [$core yMin]) / $row_height * $row_height}]
set row_orient {}
foreach row [$block getRows] {
  dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}
set x $x_start
set y $y_start
set held {}
foreach inst [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[regexp {^neighbours} [$inst getName]] ? $inst : [continue]}}]] {
  set cells [list $inst]
  foreach iterm [[[$inst findITerm D] getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend cells [$iterm getInst]
    }
  }
  foreach cell $cells {
    set cell_width [[$cell getMaster] getWidth]
    if { $x - $cell_width < $x_start - [dbu $width] } {
      set x $x_start
      incr y $row_height
    }
    set x [expr {($x - $cell_width) / $site_width * $site_width}]
    $cell setLocation $x $y
    $cell setOrient [dict get $row_orient $y]
    $cell setPlacementStatus FIRM
    lappend held $cell
  }
}
puts "wrap capture: [llength $held] cells held west of x [microns $x_start] from y [microns $y_start]"

# GLOBAL PLACEMENT
repair_tie_fanout -separation 0 [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation 0 [get_lib_pins */sg13g2_tiehi/L_HI]
global_placement -density $place_density -timing_driven -routability_driven
foreach cell $held {
  $cell setPlacementStatus PLACED
}

# SCAN STITCHING
# Four slices of equal flop count from west to east, chain k in slice k.
set flops {}
foreach inst [$block getInsts] {
  if { [$inst findITerm SCD] != "NULL" } {
    lassign [$inst getLocation] x y
    lappend flops [list $inst [microns $x] [microns $y]]
  }
}
set flops [lsort -real -index 1 $flops]
set slice [expr {([llength $flops] + 3) / 4}]
set report [open $::env(LEVEL_DIR)/reports/scan_chains.txt w]
for {set chain 0} {$chain < 4} {incr chain} {
  set members [lrange $flops [expr {$chain * $slice}] [expr {($chain + 1) * $slice - 1}]]
  set length [stitch_chain $chain $members 20.0]
  odb::dbIntProperty_create $block scan_chain_${chain}_length $length
  puts $report "chain $chain: $length flops"
}
close $report
global_connect

# REPAIR
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3

write_stage place
write_def $::env(LEVEL_DIR)/place.def
