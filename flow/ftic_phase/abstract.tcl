source $::env(FLOW_DIR)/common.tcl

# Each corner is written by a run of its own, because with several corners
# loaded every view gets the slow clock-to-output.
set corner $::env(CORNER)
set out $::env(LEVEL_DIR)
read_libraries $corner
read_db $out/final.odb
read_spef $out/final_$corner.spef

# CONSTRAINTS
# The model is written without the SDC's driving cells, which it would add
# into every arc, and with the clock propagated through the built tree.
set source [open $::env(SDC_FILE)]
set lines [split [read $source] "\n"]
close $source
set model_sdc $out/abstract_$corner.sdc
set channel [open $model_sdc w]
foreach line $lines {
  if { ![string match "set_driving_cell*" [string trim $line]] } {
    puts $channel $line
  }
}
close $channel
set ::clock_tree_built 1
read_constraints $model_sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# CLOCK SINKS
# The late arrival at the earliest and the latest clock sink (registers and
# SRAM clock pins) from the clock port; the spare registers, whose clock pins
# are tied, have none. The top caps its skew across both
# levels from the earliest, as the flat clock-tree report counts it; the
# view's min_clock_tree_path is an early arrival, 0.08 ns below it at the
# slow corner of release 2.4.
set arrivals {}
set sinks [all_registers -clock_pins]
foreach cell [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*"] {
  lappend sinks {*}[get_pins -quiet -of_objects $cell -filter "direction == input && name =~ *_CLK"]
}
foreach pin $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if { [string is double -strict $arrival] && abs($arrival) < 1e3 } {
    lappend arrivals $arrival
  }
}
set channel [open $out/ftic_phase_$corner.sinks w]
puts $channel "# late clock arrival at the partition's sinks, $corner corner, ns from the clock port"
puts $channel [format "earliest %.4f" [tcl::mathfunc::min {*}$arrivals]]
puts $channel [format "latest %.4f" [tcl::mathfunc::max {*}$arrivals]]
close $channel

# VIEWS
set source_note "routed partition, extracted parasitics"
write_timing_model -library_name ftic_phase_$corner -cell_name ftic_phase $out/ftic_phase_$corner.lib.tmp
set model [open $out/ftic_phase_$corner.lib.tmp]
set text [read $model]
close $model
set model [open $out/ftic_phase_$corner.lib w]
puts $model "/* $corner corner, $source_note */"
puts -nonewline $model $text
close $model
file delete $out/ftic_phase_$corner.lib.tmp

if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $out/ftic_phase.lef.tmp
  set lef [open $out/ftic_phase.lef.tmp]
  set text [read $lef]
  close $lef
  set lef [open $out/ftic_phase.lef w]
  puts $lef "# $source_note"
  puts -nonewline $lef $text
  close $lef
  file delete $out/ftic_phase.lef.tmp
  file copy -force $::env(SDC_FILE) $out/ftic_phase.sdc
}
