source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/[file tail $::env(LEVEL_DIR)]/settings.tcl

# The ECO's slack on its own extraction, beside the start's from the ECO stage.
if { [info exists ::env(PHASE_DIR)] } {
  foreach corner {slow fast} {
    set extra_libs($corner) $::env(PHASE_DIR)/ftic_phase_$corner.lib
  }
}
read_libraries {slow fast}
set out $::env(LEVEL_DIR)
read_db $out/final.odb
foreach corner {slow fast} {
  read_spef -corner $corner $out/final_${corner}.spef
}
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)

proc slack_text {value} {
  if { [string is double -strict $value] && abs($value) < 1e6 } {
    return [format %.3f $value]
  }
  return none
}

proc change {before after} {
  if { ![string is double -strict $before] || ![string is double -strict $after] } {
    return ""
  }
  return [format %+.3f [expr {$after - $before}]]
}

# TABLE
set channel [open $out/reports/metal_eco_watch.txt]
set rows [split [string trim [read $channel]] "\n"]
close $channel
set report [open $out/reports/metal_eco_timing.txt w]
set line [format "%-44s %8s %8s %8s   %8s %8s %8s" "" "setup" "" "" "hold" "" ""]
puts $report [string trimright $line]
puts $report [format "%-44s %8s %8s %8s   %8s %8s %8s" where before after change before after change]
foreach row $rows {
  lassign $row name setup_before hold_before
  if { $name == "worst" } {
    set setup_after [slack_text [worst_slack -max]]
    set hold_after [slack_text [worst_slack -min]]
    set name "worst (func, slow and fast)"
  } else {
    set pin [sta::find_pin $name]
    set setup_after [slack_text [get_property $pin slack_max]]
    set hold_after [slack_text [get_property $pin slack_min]]
  }
  puts $report [format "%-44s %8s %8s %8s   %8s %8s %8s" $name $setup_before $setup_after \
    [change $setup_before $setup_after] $hold_before $hold_after [change $hold_before $hold_after]]
}
close $report
puts [exec cat $out/reports/metal_eco_timing.txt]

# NEW REGISTERS
# Clock arrival at each register that the change file took, read as the
# capture clock's network delay of the worst path into its D pin.
set registers $out/reports/metal_eco_registers.txt
if { [file exists $registers] } {
  set channel [open $registers]
  set rows [split [string trim [read $channel]] "\n"]
  close $channel
  set report [open $out/reports/metal_eco_clocks.txt w]
  puts $report [format "%-18s %-28s %10s %10s %10s" register "patched RTL name" "slow (ns)" "fast (ns)" "setup (ns)"]
  foreach row $rows {
    lassign $row inst name
    set pin [get_pins [string map {[ \\[ ] \\]} $inst]/D]
    set arrivals {}
    foreach corner {slow fast} {
      sta::redirect_string_begin
      report_checks -to $pin -corner $corner -path_delay max -format full
      set text [sta::redirect_string_end]
      set found [regexp -all -inline -line {^\s*(\S+)\s+\S+\s+clock network delay \(propagated\)} $text]
      set capture [lindex $found end]
      lappend arrivals [expr {$capture == "" ? "none" : [format %.3f $capture]}]
    }
    puts $report [format "%-18s %-28s %10s %10s %10s" $inst $name {*}$arrivals [slack_text [get_property $pin slack_max]]]
  }
  close $report
  puts [exec cat $out/reports/metal_eco_clocks.txt]
}
