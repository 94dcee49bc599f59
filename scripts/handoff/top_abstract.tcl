source $::env(FLOW_DIR)/common.tcl

set level $::env(HANDOFF_LEVEL)
set out $::env(HANDOFF_OUT)
read_db $::env(HANDOFF_DB)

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
