# Worst setup and hold slack of the design and through every port other than
# a clock's, in ns, one line each. A port without any timed path is left out,
# as are the supply ports that only the database has.
proc slack_record {} {
  set lines [list \
    [format "design %.4f %.4f" [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set ports {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set setup [get_property $port slack_max]
    set hold [get_property $port slack_min]
    if { $name ni $clock_ports && !($setup == "INF" && $hold == "INF") } {
      lappend ports [list $name $setup $hold]
    }
  }
  foreach port [lsort -dictionary -index 0 $ports] {
    lappend lines [join $port]
  }
  return $lines
}
