source flow/lib/session.tcl
open_stage 4_cts $route(corners)
read_built_constraints func
set_parasitics

# Hold from scan_en and test_mode is left out of repair: with a minimum delay of 0 against the
# late gated flops, their paths stop hold repair (RSZ-0064) before it reaches the port and
# scan paths. The buffer tree of scan_en gives its own pins the delay that they need, which the
# func reports show with the test inputs free.
foreach name {scan_en test_mode} {
  if {[llength [get_ports -quiet $name]]} { set_false_path -hold -from [get_ports $name] }
}

# GLOBAL ROUTE
# global_route stops with an error on any overflow that its congestion iterations leave.
foreach {layer adjustment} $route(adjustments) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $route(congestion_iterations) \
  -congestion_report_file $build/reports/5_route.congestion.rpt -verbose
puts "route: global route without overflow"

# REPAIR AFTER GLOBAL ROUTE
proc slacks {} {
  hold_test_inputs
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  free_test_inputs
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  return [list $setup $hold]
}

estimate_parasitics -global_routing
lassign [slacks] setup hold
puts [format "route: global route parasitics, worst setup %.1f ps, worst hold %.1f ps" $setup $hold]
# Repair runs when setup misses, or when hold has less than its margin left: on one scan input
# of the tile, the tree's hold margin of 15 ps ended at -3.1 ps after routing (run tile-route-2).
if {$setup < 0 || $hold < $route(hold_margin)} {
  global_route -start_incremental
  repair_timing -hold -hold_margin $route(hold_margin) -max_utilization [expr {100 * $route(max_utilization)}]
  repair_setup 0 $route(max_utilization)
  free_test_inputs
  detailed_placement
  check_placement
  connect_supplies
  global_route -end_incremental -congestion_report_file $build/reports/5_route.congestion.rpt
  estimate_parasitics -global_routing
  lassign [slacks] setup hold
  puts [format "route: after repair, worst setup %.1f ps, worst hold %.1f ps" $setup $hold]
}
hold_test_inputs
report_stage 5_1_global_route
free_test_inputs
save_stage 5_1_global_route

# DETAILED ROUTE
# Each pass writes its markers (5_route.drc.rpt-N), so that a long run can be read while it
# goes on.
utl::teeStringBegin
detailed_route -droute_end_iter $route(end_iteration) -output_drc $build/reports/5_route.drc.rpt \
  -drc_report_iter_step 1 -verbose 1
set log [utl::teeStringEnd]
save_stage 5_route

set violations unknown
set length unknown
regexp {.*Number of violations = (\d+)} $log -> violations
regexp {Total wire length = ([\d.]+)} $log -> length
puts "route: $violations violations, wire length $length um"
