# Incremental global routing can leave a moved pin outside its net's guides
# (GRT-0304), and the estimate then stops with RSZ-0074. Every net is then
# routed again.
proc end_incremental_route {} {
  global_route -end_incremental
  if { [catch {estimate_parasitics -global_routing} message] } {
    puts "incremental global route incomplete ($message): routing every net again"
    global_route -allow_congestion
    estimate_parasitics -global_routing
  }
}
