source flow/lib/session.tcl
source flow/scripts/cts_finish.tcl
open_stage 4_cts $route(corners)
read_built_constraints func
set_parasitics

# Hold from scan_en and test_mode is left out of repair: with a minimum delay of 0 against the
# late gated flops, their paths stop hold repair (RSZ-0064) before it reaches the port and
# scan paths. The buffer tree of scan_en gives its own pins the delay that they need, which the
# func reports show with the test inputs free.
proc free_test_hold {} {
  foreach name {scan_en test_mode} {
    if {[llength [get_ports -quiet $name]]} { set_false_path -hold -from [get_ports $name] }
  }
}
free_test_hold

# The fanout limit of a stage's design repair is the flow's own, where the level sets
# SECTION(max_fanout). The SDC is read again in places, which drops it, so it is set before
# each repair. A 105-load scan-enable net in u_history4, which the global route's design repair
# had built behind one BUFx24 and read under its slew margin, reached 337 ps of slew at SS on
# its extracted wires, where its driver gave 73 ps (limit 320 ps; run top-route-10).
proc limit_fanout {section} {
  upvar #0 $section settings
  if {[info exists settings(max_fanout)]} { set_max_fanout $settings(max_fanout) [current_design] }
}

# Hold repair at the stage's margin, and at route(input_hold_margins) on some inputs
proc repair_hold {} {
  global route
  set_input_hold_margins route
  repair_timing -hold -hold_margin $route(hold_margin) -max_utilization [expr {100 * $route(max_utilization)}]
  if {[info exists route(input_hold_margins)]} {
    read_built_constraints func
    estimate_parasitics -global_routing
    free_test_hold
  }
}

# The incremental route ends with an error where it leaves overflow: on the top, one GCell at
# an SRAM's corner by the west pins after design repair (GRT-0116, second try of run
# top-route-5). Every net is then routed again with the full congestion iterations.
proc end_incremental_route {} {
  global route build
  if {[catch {global_route -end_incremental -congestion_report_file $build/reports/5_route.congestion.rpt} message]} {
    if {![string match *GRT-0116* $message]} { error $message }
    puts "route: the incremental global route left overflow ($message), every net routed again"
    global_route -congestion_iterations $route(congestion_iterations) \
      -congestion_report_file $build/reports/5_route.congestion.rpt -verbose
    puts "route: global route without overflow"
  }
}

# Legalises what a repair added or resized and routes its nets. route(max_displacement), where
# set, widens the legaliser's reach, in um. With route(repairs_outside_incremental) the repairs
# run outside the stage's incremental route, and one is opened here for the legaliser's moves.
proc place_repairs {} {
  global route outside
  if {$outside} { global_route -start_incremental }
  if {[info exists route(max_displacement)]} {
    detailed_placement -max_displacement $route(max_displacement)
  } else {
    detailed_placement
  }
  check_placement
  connect_supplies
  end_incremental_route
}

foreach {layer adjustment} $route(adjustments) {
  set_global_routing_layer_adjustment $layer $adjustment
}

proc slacks {} {
  hold_test_inputs
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  free_test_inputs
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  return [list $setup $hold]
}

# GLOBAL ROUTE
# global_route stops with an error on any overflow that its congestion iterations leave.
global_route -congestion_iterations $route(congestion_iterations) \
  -congestion_report_file $build/reports/5_route.congestion.rpt -verbose
puts "route: global route without overflow"

# REPAIR AFTER GLOBAL ROUTE
estimate_parasitics -global_routing
budgets_on_parasitics func {estimate_parasitics -global_routing}
lassign [slacks] setup hold
puts [format "route: global route parasitics, worst setup %.1f ps, worst hold %.1f ps" $setup $hold]
# Repair runs when setup misses, or when hold has less than its margin left: on one scan input
# of the tile, the tree's hold margin of 15 ps ended at -3.1 ps after routing (run tile-route-2).
# route(slew_margin), where set, has repair_design run first on the global route's wires: the
# placement's estimates left 277 pins over the slew limit at sign-off, on high-fanout nets and on
# the tiles' scan outputs, whose 34 fF top wire gave 226 ps of slew at the tile's pin (run
# top-route-2, global route of top-route-4).
set slew_repair [info exists route(slew_margin)]
# route(repairs_outside_incremental) runs each repair outside an incremental route, and routes
# only the legaliser's moves in one, as the flow scripts' own global route stage does. Inside
# the stage's incremental route the top's setup repair stopped at its first move on a vertical
# edge whose usage had fallen below zero (GRT-0229, usage 65535), four times in run
# top-route-14. On that run's tree database, a session with design repair outside the
# incremental route took setup repair from -58.9 to +0.1 ps without the error, where the same
# session with design repair inside it stopped on GRT-0229.
set outside [expr {[info exists route(repairs_outside_incremental)] && $route(repairs_outside_incremental)}]
if {$setup < 0 || $hold < $route(hold_margin) || $slew_repair} {
  if {!$outside} { global_route -start_incremental }
  if {$slew_repair} {
    limit_fanout route
    repair_design -slew_margin $route(slew_margin) -cap_margin $route(cap_margin) \
      -max_utilization [expr {100 * $route(max_utilization)}]
    if {$outside} { place_repairs }
    estimate_parasitics -global_routing
    lassign [slacks] setup hold
    puts [format "route: after design repair, worst setup %.1f ps, worst hold %.1f ps" $setup $hold]
  }
  repair_hold
  repair_setup 0 $route(max_utilization)
  free_test_inputs
  # Setup repair takes hold back where it resizes or removes the buffers that hold repair put
  # in: on the tile, hold fell from the margin of 20 ps to 9.2 ps, and detailed routing took
  # it to -3.4 ps at sign-off (run tile-route-4). A second repair_timing -hold put its buffers
  # on the shared reset input and broke setup by 35.9 ps (run tile-route-5, stopped). With
  # route(hold_after_setup), each endpoint still under the margin gets one delay cell in front
  # of its own pin, where its setup slack allows the cell.
  if {[info exists route(hold_after_setup)] && $route(hold_after_setup)} {
    set ends [find_timing_paths -path_delay min -slack_max $route(hold_margin) -group_path_count 100000 \
                -endpoint_path_count 1 -unique_paths_to_endpoint]
    # The path ends are read first: a timing update frees them.
    set names {}
    foreach end $ends { lappend names [get_full_name [$end pin]] }
    set added 0
    set kept {}
    # The delay cells' nets are routed in an incremental route of their own
    if {$outside} { global_route -start_incremental }
    foreach name $names {
      set pin [get_pins -quiet $name]
      if {![llength $pin]} {
        lappend kept "$name (a port)"
        continue
      }
      set setup [get_property $pin slack_max]
      if {$setup < $route(delay_setup_slack)} {
        lappend kept [format "%s (setup %.1f ps)" $name $setup]
        continue
      }
      insert_buffer -buffer_cell $route(delay_cell) -load_pins $pin -buffer_name route_hold -net_name route_hold
      incr added
    }
    if {$outside} { end_incremental_route }
    puts [format "route: %d delay cells in front of endpoints under the hold margin, %d left for lack of setup slack" \
      $added [llength $kept]]
    foreach name $kept { puts "route: no delay cell at $name" }
  }
  # Design repair again after the hold and setup buffers: in run top-route-9 sign-off found 56
  # scan-enable pins of one BUFx24 net in u_history4 up to 55 ps over the slew limit at SS, a
  # net that design repair had built before the hold buffers and that no later step read.
  if {$slew_repair} {
    limit_fanout route
    repair_design -slew_margin $route(slew_margin) -cap_margin $route(cap_margin) \
      -max_utilization [expr {100 * $route(max_utilization)}]
  }
  place_repairs
  estimate_parasitics -global_routing
  lassign [slacks] setup hold
  puts [format "route: after repair, worst setup %.1f ps, worst hold %.1f ps, %d pins over the slew limit" \
    $setup $hold [sta::max_slew_violation_count]]
}
# The spread of the level's clock tree taps, where it has them (flow/$block/taps.tcl)
if {[file exists flow/$block/taps.tcl]} {
  source flow/$block/taps.tcl
  tap_report "global route"
}
hold_test_inputs
report_stage 5_1_global_route
free_test_inputs
save_stage 5_1_global_route

