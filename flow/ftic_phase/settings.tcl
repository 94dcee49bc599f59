# FLOORPLAN
set utilization 0.52
set placement_growth 0.10         ;# port, fanout and timing buffers at placement
set core_margin {4.8 3.78}
set frozen_core {1003.20 960.12}  ;# outline fixed at RTL freeze, die 1012.8 x 967.68 um
set strip_min 140.0
set channel 80.0
set macro_halo 10.0
set south_band 60.0
set datapath_min 100.0            ;# north of the column
set kernel_masters {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set history_master RM_IHPSG13_2P_256x32_c2_bm_bist

# PINS
# West and east ports of one bus share a height, so that the top's channel
# wires are straight. Each bus is spread over the edge beside the datapath
# (north) or beside the macro column (column).
set side_buses {
  {smp_w_in smp_e_out Metal3 north}
  {wrap_w_out wrap_e_in Metal5 north}
  {out_w_in out_e_out Metal3 north}
  {upd_w_out_ upd_e_in_ Metal3 column}
  {rsp_w_in_ rsp_e_out_ Metal3 column}
}
set north_pins {adc_data*}
set south_middle_pins {clk rst_n}
set south_pins {slot* kernel_swap bypass mbist_* test_mode scan_en scan_in* scan_out*}
set pin_length 0.8
set pin_pitch 4.0                 ;# north and south edges

# POWER
set rail_width 0.44
set strap_width 4.0               ;# TopMetal1, also the supply pins
set strap_pitch 50.4
set sram_strap_width 1.8          ;# Metal5 over the macros
set sram_strap_pitch 25.2

# ROUTING
set signal_layers Metal2-Metal5
set layer_adjustments {Metal2 0.4 Metal3 0.4 Metal4 0.15 Metal5 0.15}
set closed_layers {Metal2 Metal4}  ;# over the SRAMs

# PLACEMENT
set place_density 0.60
set pin_band 10.0                 ;# open rows along an SRAM pin edge in a channel
set sram_reach 100.0              ;# um from an SRAM pin to the furthest load before it gets a buffer

# SPARE CELLS
# Two registers, the common gate terms, an inverter pair, a mux, an
# exclusive-or, an AOI and an OAI, and a buffer to strengthen a driver.
set spare_mix {
  flop0 sg13g2_dfrbpq_1 flop1 sg13g2_dfrbpq_1 nand0 sg13g2_nand2_1 nand1 sg13g2_nand2_1
  nor0 sg13g2_nor2_1 nor1 sg13g2_nor2_1 inv0 sg13g2_inv_2 inv1 sg13g2_inv_2 mux sg13g2_mux2_1
  xnor sg13g2_xnor2_1 aoi sg13g2_a21oi_1 oai sg13g2_o21ai_1 buf sg13g2_buf_4
}
set spare_radius 160.0             ;# um, leaves 40 of the 200 for the bins, the cluster's spread and later cells
set spare_clusters 30              ;# about 2% of the final standard-cell area

# CLOCK TREE
# IHP's Liberty allows a fanout of 8, clock nets included.
# sg13g2_slgcp_1 drove 8 registers with up to 220 ps of slew at the typical
# corner, and 4 registers over nets of 80 to 110 um with up to 160 ps.
set gate_sinks 3
set gate_span 50.0                 ;# um, across a clock-gate clone's registers
set trunk_buffer sg13g2_buf_16
set tap_buffer sg13g2_buf_16
set trunk_spacing 600.0
set tap_window 0.10                ;# ns between region means, on the global route
set tap_delay_buffer sg13g2_buf_8
set tap_delay_step 0.105           ;# ns that one delay buffer adds
set tap_balance_passes 3
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8}
set cts_root_buffer sg13g2_buf_16
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 200
set skew_window 0.30               ;# trimmed to, against the budget below
set skew_trim_buffer sg13g2_buf_4
set skew_trim_step 0.2            ;# ns that one trim buffer can add
set useful_skew_window 0.0         ;# ns of setup slack on the global route, after repair
set useful_skew_room 1.0           ;# ns left on the paths that the register starts
set useful_skew_cell sg13g2_buf_4      ;# about 0.1 ns at the slow corner

# A partition's stages know nothing of the top's tree, so a register may be
# delayed only up to the latest arrival that the tree itself gives: the
# partition's spread is then the tree's, which the top's budget counts on.
proc useful_skew_cap {} {
  set latest 0.0
  foreach pin [all_registers -clock clk -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if { [string is double -strict $arrival] && ![string match clock_skew* [get_full_name $driver]] } {
      set latest [expr {max($latest, $arrival)}]
    }
  }
  return $latest
}
set insertion_budget 2.0
set skew_budget 0.35

# REPAIR
set setup_margin 0.05
set hold_margin 0.05
set eco_setup_margin 0.30         ;# on extracted parasitics, where resized nets are estimated

# ROUTE
set antenna_iterations 5
set route_start_slack -0.5        ;# at global route, where setup reads pessimistic
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
