source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/[file tail $::env(LEVEL_DIR)]/settings.tcl

set level [file tail $::env(LEVEL_DIR)]
set stage $::env(RC_STAGE)
set values $::env(RC_VALUES)
set out $::env(RC_OUT)

# SESSION
# One corner, as in report_timing.tcl, so that set_layer_rc without -corner
# sets the slow values.
if { [info exists ::env(PHASE_DIR)] } {
  set extra_libs(slow) $::env(PHASE_DIR)/ftic_phase_slow.lib
}
read_libraries slow
read_db $::env(LEVEL_DIR)/$stage.odb
if { $values == "platform" } {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
} else {
  source $values
  foreach name [array names layer_rc slow,*] {
    lassign $layer_rc($name) resistance capacitance
    set_layer_rc -layer [lindex [split $name ,] 1] -resistance $resistance -capacitance $capacitance
  }
  foreach name [array names via_rc slow,*] {
    set_layer_rc -via [lindex [split $name ,] 1] -resistance $via_rc($name)
  }
  foreach kind {signal clock} {
    lassign $wire_rc(slow,$kind) resistance capacitance
    set_wire_rc -$kind -resistance $resistance -capacitance $capacitance
  }
}
if { $stage == "grt" } {
  estimate_parasitics -global_routing
} else {
  read_spef $::env(LEVEL_DIR)/${stage}_slow.spef
}
set ::clock_tree_built 1
read_constraints $::env(FLOW_DIR)/../constraints/$level.func.sdc

# LAYER VALUES IN FORCE
set channel [open $out.layers.csv w]
puts $channel "layer,res,cap"
foreach layer {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  puts $channel [format "%s,%.6g,%.6g" $layer [est::layer_resistance $tech_layer [sta::cmd_scene]] \
    [est::layer_capacitance $tech_layer [sta::cmd_scene]]]
}
close $channel

# ENDPOINTS
# The worst 100 of a session are listed when no list is given, otherwise the
# given ones are timed, each with its worst path and with the path that was
# worst in the listing session.
set worst [sta::worst_slack_cmd max]
set total [sta::total_negative_slack_cmd max]
if { [info exists ::env(RC_ENDPOINTS)] } {
  set channel [open $::env(RC_ENDPOINTS)]
  gets $channel
  set endpoints {}
  while { [gets $channel line] >= 0 } {
    set fields [split $line ,]
    lappend endpoints [list [lindex $fields 0] [lindex $fields 1]]
  }
  close $channel
} else {
  set listed {}
  foreach end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -sort_by_slack] {
    lappend listed [list [get_property $end slack] [get_full_name [get_property $end endpoint]] \
                      [get_full_name [get_property $end startpoint]]]
  }
  set endpoints {}
  foreach entry [lrange [lsort -real -index 0 $listed] 0 99] {
    lappend endpoints [lrange $entry 1 2]
  }
}

proc pin_or_port {name} {
  set port [get_ports -quiet $name]
  if { $port != "" } {
    return $port
  }
  return [get_pins $name]
}

proc start_object {name} {
  set port [get_ports -quiet $name]
  if { $port != "" } {
    return $port
  }
  return [get_cells -of_objects [get_pins $name]]
}

# Figures are read from report_checks rather than from the timer's path
# objects, whose points crashed the timer when read after a second search.
# The worst of the path groups to an endpoint is kept. Input pin rows carry
# the wire delays.
proc path_figures {args} {
  sta::redirect_string_begin
  report_checks -path_delay max -fields {input_pin} -digits 4 {*}$args
  set text [sta::redirect_string_end]
  set best {}
  foreach block [lrange [split [string map {"Startpoint: " "\x01"} $text] "\x01"] 1 end] {
    set start [lindex [split $block] 0]
    set launch 0.0
    set capture 0.0
    set wire 0.0
    set cell 0.0
    set nets {}
    set first ""
    set arrival ""
    set required ""
    set slack ""
    set in_data 1
    foreach line [split $block "\n"] {
      if { [regexp {^\s*(-?[\d.]+)\s+-?[\d.]+\s+clock network delay} $line match delay] } {
        if { $in_data } {
          set launch $delay
        } else {
          set capture $delay
        }
      } elseif { [regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\((.*)\)} $line match delay time pin kind] } {
        if { !$in_data } {
          continue
        }
        if { $first == "" } {
          set first $time
          set start $pin
        } elseif { $kind == "out" || ($kind != "in" && [get_property [get_pins $pin] direction] == "input") } {
          set wire [expr {$wire + $delay}]
          if { $kind == "out" } {
            lappend nets [[[[ord::get_db_block] findBTerm $pin] getNet] getName]
          } else {
            lappend nets [get_full_name [get_nets -of_objects [get_pins $pin]]]
          }
        } else {
          set cell [expr {$cell + $delay}]
        }
      } elseif { $in_data && [regexp {^\s*(-?[\d.]+)\s+data arrival time} $line match time] } {
        set arrival $time
        set in_data 0
      } elseif { $required == "" && [regexp {^\s*(-?[\d.]+)\s+data required time} $line match time] } {
        set required $time
      } elseif { [regexp {^\s*(-?[\d.]+)\s+slack} $line match time] } {
        set slack $time
      }
    }
    if { $slack == "" } {
      continue
    }
    set figures [list $slack $launch $capture $first $arrival $required $wire $cell $nets $start]
    if { $best == {} || $slack < [lindex $best 0] } {
      set best $figures
    }
  }
  return $best
}

# Wire capacitance in pF, from whichever parasitics the session has.
proc net_row {name} {
  set net [get_nets $name]
  return [format "%s,%.6g" $name [expr {[$net wire_capacitance [sta::cmd_scene] max] * 1e12}]]
}

set channel [open $out.endpoints.csv w]
puts $channel "endpoint,startpoint,slack,launch_latency,capture_latency,start_arrival,arrival,required,wire_delay,cell_delay,same_path_slack,same_path_wire,same_path_cell,worst_startpoint"
set path_nets {}
foreach entry $endpoints {
  lassign $entry endpoint startpoint
  lassign [path_figures -to [pin_or_port $endpoint]] slack launch capture first arrival required wire cell nets worst_start
  lassign [path_figures -from [start_object $startpoint] -to [pin_or_port $endpoint]] \
    same_slack - - - - - same_wire same_cell same_nets
  lappend path_nets {*}$same_nets
  puts $channel [format "%s,%s,%.4f,%.4f,%.4f,%.4f,%.4f,%.4f,%.4f,%.4f,%.4f,%.4f,%.4f,%s" $endpoint $startpoint \
    $slack $launch $capture $first $arrival $required $wire $cell $same_slack $same_wire $same_cell $worst_start]
}
close $channel

set channel [open $out.nets.csv w]
puts $channel "net,cap"
foreach name [lsort -unique $path_nets] {
  puts $channel [net_row $name]
}
close $channel

# GLOBAL ROUTE LENGTHS
# Per net from the report's file, per layer from its log. The log names only
# the first 1000 nets, past its message limit, but lists every net's layers.
if { $stage == "grt" } {
  report_wire_length -net * -global_route -file $out.global.txt
  utl::teeStringBegin
  report_wire_length -net * -global_route -verbose
  set log [utl::teeStringEnd]
  set totals [dict create]
  foreach {match layer length} [regexp -all -inline {Layer (\S+): ([\d.]+)um} $log] {
    if { ![dict exists $totals $layer] } {
      dict set totals $layer 0.0
    }
    dict set totals $layer [expr {[dict get $totals $layer] + $length}]
  }
  set channel [open $out.global_layers.csv w]
  puts $channel "layer,length"
  dict for {layer length} $totals {
    puts $channel "$layer,$length"
  }
  close $channel
}

set channel [open $out.summary.txt w]
puts $channel [format "%s %s %s: worst setup %.3f ns, total %.3f ns" $level $stage $values [expr {$worst * 1e9}] [expr {$total * 1e9}]]
close $channel
puts [format "%s %s %s: worst setup %.3f ns, total %.3f ns" $level $stage $values [expr {$worst * 1e9}] [expr {$total * 1e9}]]
