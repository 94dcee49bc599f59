source $::env(FLOW_DIR)/common.tcl

# One corner a session, because with several corners loaded every view gets
# the slow clock-to-output and the fast view hides hold.
set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)
set extra_libs($corner) $::env(HANDOFF_PHASE_LIB)
read_libraries $corner
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# CONSTRAINTS
# As for the partition's views: no driving cells, which the model would add
# into every arc, and the clocks propagated through the built tree.
set source [open $::env(HANDOFF_SOURCE_SDC)]
set lines [split [read $source] "\n"]
close $source
set model_sdc $::env(HANDOFF_WORK)/model_$corner.sdc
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

# LIBERTY
set note "routed $level on the partition's $corner view, extracted parasitics"
write_timing_model -library_name ${level}_$corner -cell_name $level $out/${level}_$corner.lib.tmp
set model [open $out/${level}_$corner.lib.tmp]
set text [read $model]
close $model
set model [open $out/${level}_$corner.lib w]
puts $model "/* $corner corner, $note */"
puts -nonewline $model $text
close $model
file delete $out/${level}_$corner.lib.tmp

# ABSTRACT
if { [info exists ::env(HANDOFF_LEF)] } {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef.tmp
  set lef [open $out/$level.lef.tmp]
  set text [read $lef]
  close $lef
  set lef [open $out/$level.lef w]
  puts $lef "# routed $level, partitions as blocks"
  puts -nonewline $lef $text
  close $lef
  file delete $out/$level.lef.tmp
}
