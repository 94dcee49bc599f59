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
# The top's database keeps the partition's abstract from its floorplan, which
# must still be the one handed off with the partition, pin for pin.
proc pin_shapes {master} {
  set scale [[[$master getLib] getTech] getDbUnitsPerMicron]
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [format "%s %s %.3f %.3f %.3f %.3f" [$mterm getName] [[$box getTechLayer] getName] \
          [expr {double([$box xMin]) / $scale}] [expr {double([$box yMin]) / $scale}] \
          [expr {double([$box xMax]) / $scale}] [expr {double([$box yMax]) / $scale}]]
      }
    }
  }
  return [lsort $shapes]
}

if { [info exists ::env(HANDOFF_LEF)] } {
  set partition [file rootname [file tail $::env(HANDOFF_PHASE_LEF)]]
  set placed [[ord::get_db] findMaster $partition]
  set reference_db [odb::dbDatabase_create]
  odb::read_lef $reference_db $tech_lef
  set reference [[odb::read_lef $reference_db $::env(HANDOFF_PHASE_LEF)] findMaster $partition]
  if { $placed == "NULL" || $reference == "NULL" } {
    error "no $partition in the top's database or in $::env(HANDOFF_PHASE_LEF)"
  }
  set placed_shapes [pin_shapes $placed]
  set reference_shapes [pin_shapes $reference]
  set missing [lmap shape $placed_shapes {expr {$shape in $reference_shapes ? [continue] : $shape}}]
  set extra [lmap shape $reference_shapes {expr {$shape in $placed_shapes ? [continue] : $shape}}]
  set differing [lsort -unique [lmap shape [concat $missing $extra] {lindex $shape 0}]]
  if { [$placed getWidth] != [$reference getWidth] || [$placed getHeight] != [$reference getHeight] || $differing != {} } {
    error "the top was built on another $partition abstract than $::env(HANDOFF_PHASE_LEF):\
      [llength $differing] pins differ ([lrange $differing 0 9])"
  }
  puts "note: $partition abstract in the top's database matches $::env(HANDOFF_PHASE_LEF): [llength $placed_shapes] pin shapes"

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
