# PORT NETS
# For each input, the delay from the port to each of its loads. With a driving
# cell it holds the cell's delay on the extracted net.
proc extreme_arrival {pin edge min_max} {
  set found ""
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator $edge $min_max]
    while { [$paths has_next] } {
      set arrival [[$paths next] arrival]
      if { $found == "" || ($min_max == "max" && $arrival > $found) || ($min_max == "min" && $arrival < $found) } {
        set found $arrival
      }
    }
    $paths finish
  }
  return $found
}

proc port_nets {} {
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set lines {}
  foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    set loads [get_pins -quiet -of_objects [get_nets $name] -filter "direction == input"]
    foreach load $loads {
      if { [$load is_hierarchical] } {
        continue
      }
      foreach edge {rise fall} {
        foreach min_max {min max} {
          set start [extreme_arrival [sta::find_pin $name] $edge $min_max]
          set arrival [extreme_arrival $load $edge $min_max]
          if { $start != "" && $arrival != "" } {
            lappend lines [format "wire %s %s %s %s %.5f" $name [get_full_name $load] $edge $min_max \
              [expr {($arrival - $start) * 1e9}]]
          }
        }
      }
    }
  }
  return $lines
}
