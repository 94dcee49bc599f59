# Incremental global routing, in a repair or after detailed placement, can
# leave a moved pin outside its net's guides (GRT-0304). The parasitics
# estimate or the resizer's next look at that net then stops with RSZ-0074.
# Every net is then routed again, and a stopped repair is run once more.
# Congestion is allowed here as in the first route, and the stage reports the
# overflow that remains.
proc end_incremental_route {} {
  global_route -end_incremental -allow_congestion
  if { [catch {estimate_parasitics -global_routing} message] } {
    puts "incremental global route incomplete ($message): routing every net again"
    global_route -allow_congestion
    estimate_parasitics -global_routing
  }
}

proc routed_repair {args} {
  if { [catch {uplevel 1 $args} message] } {
    if { ![string match "*RSZ-0074*" $message] } {
      error $message
    }
    puts "[lindex $args 0] stopped on a net without global routes ($message): routing every net again"
    global_route -allow_congestion
    estimate_parasitics -global_routing
    uplevel 1 $args
  }
}
