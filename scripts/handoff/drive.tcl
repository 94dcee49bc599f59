set here [file dirname [file normalize [info script]]]
set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)

# TEST TOP
# The views as a chip session reads them, under the hand-off SDC with its
# driving cells, the views' own cell delays not derated again.
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_liberty -max $::env(HANDOFF_LATE_LIB)
read_liberty -min $::env(HANDOFF_EARLY_LIB)
read_verilog $::env(HANDOFF_TEST_TOP)
link_design ${level}_test
sta::redirect_string_begin
read_sdc $::env(HANDOFF_SDC)
set log [sta::redirect_string_end]
if { [regexp -all -line {^Warning} $log] > 0 } {
  puts $log
  error "warnings while reading $::env(HANDOFF_SDC)"
}
foreach view {late early} {
  foreach early_late {early late} {
    set_timing_derate -$early_late -cell_delay 1.0 [get_lib_cells ${level}_${corner}_$view/$level]
  }
}

# PORT NETS
# Each driving cell here sees the view's pin as one lumped load.
source $here/port_nets.tcl
set lines [port_nets]
if { $lines == {} } {
  error "no port reaches the block"
}
set channel [open $::env(HANDOFF_WORK)/$level.$corner.drive_nets w]
puts $channel [join $lines "\n"]
close $channel
