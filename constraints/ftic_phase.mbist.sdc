# CLOCKS
create_clock -name clk -period 7.5 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# MODE
# BIST runs with scan off. The collar's BIST enable register is held at 1,
# which switches the macros and the read-data registers over to the BIST side.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_pins {bist_enable$_*/Q}]

# ENVIRONMENT
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# NORTH EDGE
set_input_delay {*}$outside -max 3.9 [get_ports adc_data*]
set_input_delay {*}$outside -min -0.35 [get_ports adc_data*]

# REGISTERED HOPS
# Hold is checked at the fast corner, so the receiver pads against the fast
# corner's share of the 0.8 ns skew limit: the tree's delays scale by 0.44
# from the slow corner to the fast one (insertion 1.595 against 3.639 ns in
# closing5), which makes 0.35 ns, taken as 0.4, and a -min of 0.1 - 0.4.
set_input_delay {*}$outside -max 2.05 [get_ports {smp_w_in* out_w_in* upd_e_in_* rsp_w_in_*}]
set_input_delay {*}$outside -min -0.3 [get_ports {smp_w_in* out_w_in* upd_e_in_* rsp_w_in_*}]
set_output_delay {*}$outside -max 5.25 [get_ports {smp_e_out* out_e_out* upd_w_out_* rsp_e_out_*}]
set_output_delay {*}$outside -min 0.0 [get_ports {smp_e_out* out_e_out* upd_w_out_* rsp_e_out_*}]

# WRAP-AROUND
# The feedthrough gets 1.0 ns from pin to pin from the port delays alone, since
# the input and output delays add up to 6.25 ns. A set_max_delay would count
# both port delays and the clock latency into its limit. wrap_e_in arrives as
# in slot 0, the last copy on the path. The positive -min on wrap_w_out leaves
# the hold padding to slot 0, which registers the sample: -0.3 ns at
# wrap_e_in and no delay meet the hold check with the 0.05 ns uncertainty.
set_input_delay {*}$outside -max 4.15 [get_ports wrap_e_in*]
set_input_delay {*}$outside -min -0.3 [get_ports wrap_e_in*]
set_output_delay {*}$outside -max 2.1 [get_ports wrap_w_out*]
set_output_delay {*}$outside -min 0.35 [get_ports wrap_w_out*]

# SOUTH EDGE
# The top pads the south-edge broadcasts, the reset and the scan hops, whose
# wires it buffers anyway, so that they change no earlier than the mean clock
# arrival here, and the reset 0.4 ns after it. One register could not take
# both the setup budget and 0.7 ns of hold padding, and removal padding in
# the reset tree broke recovery.
set_input_delay {*}$outside -max 3.5 [get_ports rst_n]
set_input_delay {*}$outside -min 0.4 [get_ports rst_n]
set_input_delay {*}$outside -max 5.0 [get_ports {kernel_swap bypass mbist_hold mbist_en mbist_req mbist_we mbist_port_b mbist_addr* mbist_data mbist_check mbist_clear}]
set_input_delay {*}$outside -min 0.0 [get_ports {kernel_swap bypass mbist_hold mbist_en mbist_req mbist_we mbist_port_b mbist_addr* mbist_data mbist_check mbist_clear}]
set_output_delay {*}$outside -max 5.25 [get_ports mbist_fail*]
set_output_delay {*}$outside -min 0.0 [get_ports mbist_fail*]

# SCAN CHAINS
set_input_delay {*}$outside -max 5.25 [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max 5.25 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# SLOT STRAP
# slot is tied at the top and never switches, but one master can't hold each
# copy's value by case analysis. It is bounded like an asynchronous input, and
# its hold check is cut because a static pin launches nothing.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports slot*]
set_false_path -hold -from [get_ports slot*]
