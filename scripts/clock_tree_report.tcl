set insertion_limit 5.1
set skew_limit 0.8
set clock_report $::env(CLOCK_REPORT)
# A clock arrival on unannotated wires is an estimate, so the session's
# annotation failures fail this report too.
set clock_failures $annotation_failures

# SINKS
source [file dirname [info script]]/clock_arrivals.tcl
set sinks [clock_sinks]

sta::worst_slack_cmd max
set ideal {}
foreach clock [all_clocks] {
  if { ![$clock is_propagated] } {
    lappend ideal [get_name $clock]
  }
}

# A spare register's clock pin is tied low, so no clock reaches it.
proc tied_spare {pin} {
  set name [get_full_name $pin]
  if { ![regexp {(^|/)spare_\d+_[^/]*/CLK$} $name] } {
    return 0
  }
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  return [expr {$driver != "" && [string match sg13g2_tie* [get_property [get_cells -of_objects $driver] ref_name]]}]
}

set arrivals {}
set unclocked {}
set tied {}
foreach pin $sinks {
  set found [clock_arrivals $pin]
  if { $found == {} } {
    if { [tied_spare $pin] } {
      lappend tied [get_full_name $pin]
    } else {
      lappend unclocked [get_full_name $pin]
    }
  }
  dict for {clock entry} $found {
    dict lappend arrivals $clock [list [lindex $entry 0] [get_full_name $pin]]
  }
}

# RESULTS
set channel [open $clock_report w]
puts $channel "clock arrival at $corner corner, mode $mode, [llength $sinks] sinks"
puts $channel $annotation
if { $ideal != {} } {
  puts $channel "clocks are ideal: [join $ideal {, }] (no clock tree built), so insertion and skew can't be measured"
  lappend clock_failures "ideal clocks"
}
if { $tied != {} } {
  puts $channel "[llength $tied] spare registers with their clock pin tied low, not timed"
}
if { $unclocked != {} } {
  puts $channel "[llength $unclocked] sinks reached by no clock, first [lindex $unclocked 0]"
  lappend clock_failures "unclocked sinks"
}
if { $ideal == {} } {
  dict for {clock entries} $arrivals {
    set entries [lsort -real -index 0 $entries]
    lassign [lindex $entries 0] earliest earliest_pin
    lassign [lindex $entries end] latest latest_pin
    set skew [expr {$latest - $earliest}]
    puts $channel [format "%s: %d sinks, insertion %.3f ns (limit %.1f), skew %.3f ns (limit %.1f)" \
      $clock [llength $entries] $latest $insertion_limit $skew $skew_limit]
    puts $channel [format "  earliest %.3f ns at %s" $earliest $earliest_pin]
    puts $channel [format "  latest %.3f ns at %s" $latest $latest_pin]

    set levels {}
    foreach entry $entries {
      lassign $entry time pin
      dict lappend levels [expr {[regexp {^(u_phase\d)/} $pin match partition] ? $partition : "top"}] $time
    }
    if { [dict size $levels] > 1 } {
      foreach level [lsort [dict keys $levels]] {
        set times [dict get $levels $level]
        puts $channel [format "  %s: %d sinks, %.3f to %.3f ns" $level [llength $times] [lindex $times 0] [lindex $times end]]
      }
    }

    if { $latest > $insertion_limit } {
      lappend clock_failures [format "%s insertion %.3f ns, limit %.1f ns" $clock $latest $insertion_limit]
    }
    if { $skew > $skew_limit } {
      lappend clock_failures [format "%s skew %.3f ns, limit %.1f ns" $clock $skew $skew_limit]
    }
  }
}
foreach failure $clock_failures {
  puts $channel "failed: $failure"
}
puts $channel [expr {$clock_failures == {} ? "PASS" : "FAIL"}]
close $channel
