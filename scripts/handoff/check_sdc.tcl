set level $::env(HANDOFF_LEVEL)
set sdc $::env(HANDOFF_SDC)
set failures {}
set notes [list "sdc: $sdc"]

# TEXT
# The receiving team has no sign-off helper, so the SDC may source nothing
# and call none of its procs.
set channel [open $sdc]
set text [read $channel]
close $channel
set number 0
foreach line [split $text "\n"] {
  incr number
  if { [regexp {^\s*#} $line] } {
    continue
  }
  if { [regexp {^\s*source\s|at_mean_arrival|mean_clock_arrival|/opt/signoff} $line] } {
    lappend failures "line $number still needs the sign-off helper: [string trim $line]"
  }
}

# DESIGN
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $level
read_spef $::env(HANDOFF_SPEF)
lappend notes "netlist: $::env(HANDOFF_NETLIST)" "parasitics: $::env(HANDOFF_SPEF)"
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if { ![regexp {Found (\d+) unannotated drivers} $annotation match unannotated] } {
  error "unread annotation report: $annotation"
}
lappend notes "drivers without parasitics: $unannotated"

# CONSTRAINTS
if { $failures == {} } {
  sta::redirect_string_begin
  set status [catch {read_sdc $sdc} message]
  set log [sta::redirect_string_end]
  set warnings [regexp -all -line {^Warning} $log]
  lappend notes "warnings while reading the SDC: $warnings"
  if { $status } {
    lappend failures "read_sdc failed: $message"
  } elseif { $warnings > 0 } {
    lappend failures "$warnings warnings while reading the SDC"
    puts $log
  }
}

# SLACK
# Every port must give the slack that the source SDC gave on the final
# database, to the rounding of the resolved delays.
source [file dirname [info script]]/slack.tcl
set tolerance 0.002
if { $failures == {} } {
  set channel [open $::env(HANDOFF_RECORD)]
  set expected {}
  foreach line [split [string trim [read $channel]] "\n"] {
    dict set expected [lindex $line 0] [lrange $line 1 end]
  }
  close $channel
  set compared 0
  set worst 0.0
  foreach line [slack_record] {
    set name [lindex $line 0]
    if { ![dict exists $expected $name] } {
      lappend failures "$name has no slack from the source SDC"
      continue
    }
    foreach slack [lrange $line 1 end] reference [dict get $expected $name] side {setup hold} {
      if { ![regexp {^-?[0-9.]+(e[-+]?[0-9]+)?$} $slack] || ![regexp {^-?[0-9.]+(e[-+]?[0-9]+)?$} $reference] } {
        if { $slack != $reference } {
          lappend failures "$name $side slack $slack, source SDC $reference"
        }
        continue
      }
      set difference [expr {abs($slack - $reference)}]
      set worst [expr {max($worst, $difference)}]
      incr compared
      if { $difference > $tolerance } {
        lappend failures [format "%s %s slack %.3f ns, source SDC %.3f ns" $name $side $slack $reference]
      }
    }
    dict unset expected $name
    if { $name == "design" } {
      lappend notes [format "worst slack: setup %.3f ns, hold %.3f ns" {*}[lrange $line 1 end]]
    }
  }
  foreach name [dict keys $expected] {
    lappend failures "$name is missing from the design"
  }
  lappend notes [format "slacks compared: %d, largest difference %.4f ns" $compared $worst]
}

# VERDICT
set channel [open $::env(HANDOFF_REPORT) w]
foreach note $notes {
  puts $channel $note
}
foreach failure $failures {
  puts $channel "failed: $failure"
}
puts $channel [expr {$failures == {} ? "PASS" : "FAIL"}]
close $channel
exit [expr {$failures == {} ? 0 : 1}]
