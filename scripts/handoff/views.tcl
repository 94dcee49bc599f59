set here [file dirname [file normalize [info script]]]
set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set task $::env(HANDOFF_TASK)
set notes {}

# DESIGN
# The top is read flat, with every partition copy linked to the partition's
# netlist, so that its views count the partitions' own clock trees and paths.
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(HANDOFF_NETLISTS) {
  read_verilog $netlist
}
link_design $level

# The top's SPEF goes first, since a read with -path adds each partition's part
# of an edge net to the net outside.
sta::redirect_string_begin
read_spef $::env(HANDOFF_SPEF)
if { [info exists ::env(HANDOFF_PARTITIONS)] } {
  foreach partition $::env(HANDOFF_PARTITIONS) {
    if { [llength [get_cells -quiet $partition/*]] == 0 } {
      error "$partition is not linked to the partition netlist"
    }
    read_spef -path $partition $::env(HANDOFF_PHASE_SPEF)
  }
}
set log [sta::redirect_string_end]
set spef_warnings [regexp -all -line {^Warning} $log]
if { $spef_warnings > 0 } {
  puts $log
  error "$spef_warnings warnings while reading the parasitics"
}
lappend notes "netlists: $::env(HANDOFF_NETLISTS)"

# CONSTRAINTS
# The model leaves out the output loads, which the delays written out for the
# derates would keep while the view's tables add them again. It keeps the
# driving cells, so that each port net is timed as in the record, and the
# views are corrected afterwards for the delay that the driving cell adds
# again at the view's pin.
set channel [open $::env(HANDOFF_SDC)]
set lines [split [read $channel] "\n"]
close $channel
if { $task == "model" } {
  set lines [lmap line $lines {expr {[regexp {^\s*set_load\s} $line] ? [continue] : $line}}]
}
set sdc $::env(HANDOFF_WORK)/$level.$corner.$task.sdc
set channel [open $sdc w]
puts $channel [join $lines "\n"]
close $channel
sta::redirect_string_begin
read_sdc $sdc
set log [sta::redirect_string_end]
set warnings [regexp -all -line {^Warning} $log]
if { $warnings > 0 } {
  puts $log
  error "$warnings warnings while reading $::env(HANDOFF_SDC)"
}

# CLOCK ARRIVALS
# The earliest and latest clock arrival at the sinks, found as the clock-tree
# report finds them.
source [file dirname $here]/clock_arrivals.tcl
proc clock_record {} {
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set sinks [clock_sinks]
  set arrivals {}
  foreach pin $sinks {
    foreach min_max {min max} {
      dict for {clock entry} [clock_arrivals $pin $min_max] {
        set time [lindex $entry 0]
        set key $clock,$min_max
        if { ![dict exists $arrivals $key]
             || ($min_max == "min" && $time < [lindex [dict get $arrivals $key] 0])
             || ($min_max == "max" && $time > [lindex [dict get $arrivals $key] 0]) } {
          dict set arrivals $key [list $time [get_full_name $pin]]
        }
      }
    }
  }
  set lines {}
  foreach clock [lsort -unique [lmap key [dict keys $arrivals] {lindex [split $key ,] 0}]] {
    lassign [dict get $arrivals $clock,min] earliest earliest_pin
    lassign [dict get $arrivals $clock,max] latest latest_pin
    lappend lines [format "clock %s %.4f %.4f %d %s %s" $clock $earliest $latest [llength $sinks] $earliest_pin $latest_pin]
  }
  return $lines
}

source $here/port_nets.tcl

# RECORD
# Slack through every port, and the earliest and latest clock arrival at the
# sinks, both with the SDC's derates.
if { $task == "record" } {
  source $here/slack.tcl
  set channel [open $::env(HANDOFF_RECORD) w]
  foreach line [slack_record] {
    puts $channel $line
  }
  foreach line [clock_record] {
    puts $channel "driven $line"
  }
  foreach line [port_nets] {
    puts $channel $line
  }
  close $channel
  exit 0
}

# PORT NETS
# The same port delays in this session, for the hand-off to correct the views
# by the difference.
set channel [open $::env(HANDOFF_WORK)/$level.$corner.model_nets w]
puts $channel [join [port_nets] "\n"]
close $channel

# UNCLOCKED INPUTS
# An input bounded by set_max_delay -ignore_clock_latency is timed from the
# pin to the register without the capture clock's latency. A setup arc,
# which counts from the clock pin, would take that latency off, so these
# inputs get arcs of their own below.
set bounded {}
foreach line $lines {
  if { [regexp {^\s*set_max_delay\s+([0-9.]+)\s+-ignore_clock_latency\s+-from\s+\[get_ports\s+(\{[^\}]*\}|\S+)\]\s*$} \
         $line match limit patterns] } {
    foreach port [get_ports [string trim $patterns "{}"]] {
      dict set bounded [get_full_name $port] $limit
    }
  }
}
lappend notes "inputs bounded without clock latency: [dict size $bounded]"
set channel [open $::env(HANDOFF_WORK)/$level.$corner.model_nets a]
foreach name [dict keys $bounded] {
  puts $channel "bounded $name"
}
close $channel

proc bounded_arcs {bounded} {
  set arcs {}
  foreach early_late {early late} {
    foreach kind {cell_delay net_delay} {
      set_timing_derate -$early_late -$kind 1.0
    }
  }
  dict for {name limit} $bounded {
    foreach edge {rise fall} {
      set ends [find_timing_paths -${edge}_from [get_ports $name] -path_delay max \
        -group_path_count 1 -endpoint_path_count 1]
      if { $ends == {} } {
        continue
      }
      set slack [expr {[[lindex $ends 0] slack] * 1e9}]
      dict set arcs $name $edge [format %.5f [expr {$limit - $slack}]]
    }
  }
  return $arcs
}

# The setup groups of the bounded inputs, with their arcs in place. An edge
# that the model left without a constraint gets one.
proc replace_setup_arcs {text arcs} {
  set lines {}
  set pin ""
  set kind ""
  set edge ""
  foreach line [split $text "\n"] {
    regexp {^    pin\("([^"]+)"\) \{$} $line match pin
    regexp {^        timing_type : (\w+);$} $line match kind
    regexp {^        (rise|fall)_constraint\(} $line match edge
    set bounded [expr {$kind == "setup_rising" && [dict exists $arcs $pin]}]
    if { $bounded && [regexp {^          values\("[-0-9.]+"\);$} $line] && [dict exists $arcs $pin $edge] } {
      set line "          values(\"[dict get $arcs $pin $edge]\");"
      dict set arcs $pin done,$edge 1
    }
    if { $bounded && $line == "      \}" } {
      foreach missing {rise fall} {
        if { [dict exists $arcs $pin $missing] && ![dict exists $arcs $pin done,$missing] } {
          lappend lines "        ${missing}_constraint(scalar) \{" \
            "          values(\"[dict get $arcs $pin $missing]\");" "        \}"
          dict set arcs $pin done,$missing 1
        }
      }
      set kind ""
    }
    lappend lines $line
  }
  dict for {pin entry} $arcs {
    foreach edge {rise fall} {
      if { [dict exists $entry $edge] && ![dict exists $entry done,$edge] } {
        error "no setup group on $pin for its $edge arc"
      }
    }
  }
  return [join $lines "\n"]
}

# DERATED DELAYS
# write_timing_model sets the SDC's derates aside, so the derates go into the
# delays themselves: every cell and wire delay is written out, scaled and
# annotated back. The late view takes the early derate on min delays and the
# late one on max delays. The early view takes the early derate on both, so
# that its clock-to-output arcs give the earliest arrival.
set delays $::env(HANDOFF_WORK)/$level.$corner.sdf
write_sdf -digits 6 -no_timestamp $delays
set derates {late 0.95 1.05 early 0.95 0.95}
set kind "the SDC's derates in every delay"
if { [info exists ::env(HANDOFF_NO_DERATE)] } {
  set derates {late 1.0 1.0 early 1.0 1.0}
  set kind "no derate"
}
foreach {view early late} $derates {
  exec python3 $here/scale_sdf.py $delays $delays.$view $early $late $view
  sta::redirect_string_begin
  read_sdf $delays.$view
  report_annotated_delay
  set annotation [sta::redirect_string_end]
  file delete $delays.$view
  if { ![regexp -line {^cell arcs\s+(\d+)\s+(\d+)\s+(\d+)} $annotation match total annotated unannotated] } {
    puts $annotation
    error "unread delay annotation report"
  }
  if { $unannotated > 0 } {
    puts $annotation
    error "$unannotated cell arcs without a derated delay"
  }
  lappend notes "$view view: $annotated of $total cell arcs annotated"

  set file $::env(HANDOFF_OUT)/${level}_${corner}_$view.lib
  write_timing_model -library_name ${level}_${corner}_$view -cell_name $level $file.tmp
  set channel [open $file.tmp]
  set text [read $channel]
  close $channel

  if { $view == "late" && $bounded != {} } {
    set arcs [bounded_arcs $bounded]
    set text [replace_setup_arcs $text $arcs]
    lappend notes "late view: setup arcs of [dict size $arcs] bounded inputs"
  }

  # The model gives each input the load of its max analysis. Early paths see
  # the smaller min load, which sets the driver's delay at the chip.
  if { $view == "early" } {
    set loads {}
    foreach port [get_ports -filter "direction == input"] {
      set name [get_full_name $port]
      sta::redirect_string_begin
      report_net -digits 5 $name
      set report [sta::redirect_string_end]
      if { ![regexp -line {^ Total capacitance: ([0-9.]+)} $report match load] } {
        error "no load in the net report of $name"
      }
      dict set loads $name $load
    }
    set changed 0
    set pin ""
    set lines {}
    foreach line [split $text "\n"] {
      regexp {^    pin\("([^"]+)"\) \{$} $line match pin
      if { [dict exists $loads $pin] && [regexp {^      capacitance : [0-9.]+;$} $line] } {
        set line [format "      capacitance : %.4f;" [dict get $loads $pin]]
        dict unset loads $pin
        incr changed
      }
      lappend lines $line
    }
    set text [join $lines "\n"]
    lappend notes "early view: min load on $changed inputs, [dict size $loads] without a pin"
  }
  set channel [open $file w]
  puts $channel "/* $corner corner, $view view of the routed $level with extracted parasitics, $kind */"
  puts -nonewline $channel $text
  close $channel
  file delete $file.tmp
}
file delete $delays
foreach note $notes {
  puts "note: $note"
}
