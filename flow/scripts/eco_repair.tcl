source flow/lib/session.tcl
# TASKS lists the repairs of this session's corner, from balance, slew, setup and hold, in that
# order.
set tasks $::env(TASKS)
set corner $::env(CORNER)
set stage $::env(STAGE_IN)
open_stage $stage [list $corner]

# CONSTRAINTS AND PARASITICS
# The SDC comes before the SPEF. A missing SPEF stops the session, since placement estimates
# would hide the misses.
read_built_constraints func
set_parasitics
set spef $build/$stage.$corner.spef
if {![file exists $spef]} { error "eco: $spef is missing" }
read_spef $spef
budgets_on_parasitics func [list read_spef $spef]

# As in route.tcl: hold from scan_en and test_mode is left out of repair.
foreach name {scan_en test_mode} {
  if {[llength [get_ports -quiet $name]]} { set_false_path -hold -from [get_ports $name] }
}

# DATABASE BEFORE THE EDITS
proc net_pins {net} {
  set names {}
  foreach iterm [$net getITerms] { lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
  foreach bterm [$net getBTerms] { lappend names [$bterm getName] }
  return [lsort $names]
}

set block [ord::get_db_block]
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins {}
foreach net [$block getNets] {
  if {![$net isSpecial]} { dict set pins [$net getName] [net_pins $net] }
}
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]

# REPAIR
foreach {layer adjustment} $route(adjustments) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

set delay_cells 0
foreach task $tasks {
  if {$task ni {balance slew setup hold}} { error "eco: unknown task $task" }
}
if {"balance" in $tasks} {
  source flow/scripts/clock_balance.tcl
  lassign [balance_clock] steps deficit
  puts [format "eco: %s balanced with %+d buffers, %.1f ps from %s on the extracted wires, new nets unextracted" \
    [lindex $eco(balance_clock) 0] $steps $deficit [lindex $eco(balance_clock) 2]]
}
# Slew comes first, since its buffers change the paths that the timing repairs see. repair_design
# estimates the new nets from their placement (EST-0027), which the next measurement replaces
# by extraction.
if {"slew" in $tasks} {
  # The global route's fanout limit, where the level sets one. With the extracted SPEF read,
  # repair_design found 6 slew misses where the measurement found 32 (round 1 of run
  # top-route-10): the limit splits the widest nets whatever their parasitics.
  if {[info exists route(max_fanout)]} { set_max_fanout $route(max_fanout) [current_design] }
  repair_design -slew_margin $eco(slew_margin) -cap_margin $eco(slew_margin) \
    -max_utilization [expr {100 * $eco(max_utilization)}]
}
if {"setup" in $tasks} {
  # Rebuffering and cloning build their nets from global routes, which the routed database
  # lacks (RSZ-0074), and buffer removal stopped the session with a segmentation fault in its
  # slew estimate on the routed top (UnbufferMove, run top-route-7), so setup is repaired by
  # sizing and pin swaps alone.
  hold_test_inputs
  repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_buffering -skip_gate_cloning -skip_buffer_removal \
    -max_utilization [expr {100 * $eco(max_utilization)}]
  free_test_inputs
}
if {"hold" in $tasks} {
  repair_timing -hold -hold_margin $eco(hold_margin) -max_utilization [expr {100 * $eco(max_utilization)}]

  # repair_timing can leave endpoints under the margin (RSZ-0064). Each pass puts one delay cell
  # in front of every such endpoint. The cell is on the kit's dont_use list, which insert_buffer
  # does not read.
  for {set pass 1} {$pass <= $eco(delay_passes)} {incr pass} {
    set ends [find_timing_paths -path_delay min -slack_max $eco(hold_margin) -group_path_count 100000 \
                -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {![llength $ends]} break
    # The path ends are read first: a timing update frees them.
    set names {}
    foreach end $ends { lappend names [get_full_name [$end pin]] }
    foreach name $names {
      insert_buffer -buffer_cell $eco(delay_cell) -load_pins [get_pins $name] \
        -buffer_name eco_hold -net_name eco_hold
      incr delay_cells
    }
  }
}

# LEGALIZATION
# Unchanged cells are LOCKED, so that only new and resized cells move. Where that leaves a
# cell without a site, the unchanged cells are freed and moved cells are rerouted too.
set added {}
set resized {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name]} {
    lappend added $inst
  } elseif {[lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} {
    lappend resized $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if {[catch detailed_placement message]} {
  puts "eco: legalization with unchanged cells locked failed ($message), unchanged cells freed"
  foreach inst $locked { $inst setPlacementStatus PLACED }
  detailed_placement
}
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement

# WIRES OF THE CHANGED NETS
# A net is rerouted when one of its cells is new, resized or moved, or when its pins changed.
# repair_timing has already removed the wires of the nets that it split.
set moved {}
foreach inst $locked {
  set before [dict get $cells [$inst getName]]
  if {[lrange $before 1 2] ne [list [$inst getLocation] [$inst getOrient]]} { lappend moved $inst }
}
set touched {}
foreach inst [concat $added $resized $moved] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $pins $name] || [dict get $pins $name] ne [net_pins $net]} { dict set touched $name $net }
}
set wires 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr wires
  }
}

# GLOBAL ROUTE
# On a routed database the incremental router can end with overflow (GRT-0116) after a few
# edits. That overflow is left to the detailed router, whose violations are counted.
connect_supplies
utl::teeStringBegin
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/5_eco.congestion.rpt
set log [utl::teeStringEnd]
set congestion [expr {[string match *GRT-0115* $log] ? "with overflow" : "without overflow"}]
save_stage $::env(STAGE_OUT)

puts [format "eco: %s repair at %s, %d cells added (%d delay cells), %d resized, %d moved" \
  [join $tasks {, }] $corner [llength $added] $delay_cells [llength $resized] [llength $moved]]
puts [format "eco: %d nets to reroute (%d with wires), global route %s" [dict size $touched] $wires $congestion]
puts [format "eco: before repair, worst setup %.1f ps, worst hold %.1f ps at %s with the flow's constraints" \
  $setup_before $hold_before $corner]
puts [format "eco: after repair, worst setup %.1f ps, worst hold %.1f ps at %s, new nets unextracted" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] $corner]
