source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/[file tail $::env(LEVEL_DIR)]/settings.tcl

read_db $::env(LEVEL_DIR)/eco.odb
set out $::env(LEVEL_DIR)
set design [[ord::get_db_block] getName]

# FILL
# Plain fill only, because decap cells break Metal1 spacing (M1.b) on IHP.
filler_placement $fill_cells
global_connect
check_placement -verbose
report_spares $::env(LEVEL_DIR)/reports/spares.txt

# VIEWS
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
