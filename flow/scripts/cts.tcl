source flow/lib/session.tcl
source flow/scripts/cts_finish.tcl
open_stage 3_place $cts(corners)
read_constraints func
set_parasitics

# CLOCK TREE
source flow/$block/clock.tcl

read_built_constraints func
estimate_parasitics -placement
budgets_on_parasitics func {estimate_parasitics -placement}

# Hold from scan_en and test_mode is left out of repair: with a minimum delay of 0 against the
# late gated flops, their paths stop hold repair (RSZ-0064) before it reaches the port and
# scan paths. The buffer tree of scan_en gives its own pins the delay that they need, which the
# func reports show with the test inputs free.
foreach name {scan_en test_mode} {
  if {[llength [get_ports -quiet $name]]} { set_false_path -hold -from [get_ports $name] }
}
repair_design -slew_margin $cts(slew_margin) -cap_margin $cts(cap_margin)

# HOLD AND SETUP REPAIR
# With cts(repair_sessions) set, each repair runs in a session of its own with one corner
# loaded, as sign-off times them. The last session finishes the stage.
if {[info exists cts(repair_sessions)]} {
  save_stage 4_1_tree
  set input 4_1_tree
  set count 0
  foreach session $cts(repair_sessions) {
    lassign $session task corner
    incr count
    set output [expr {$count == [llength $cts(repair_sessions)] ? "4_cts" : "4_2_repair_$count"}]
    puts "cts: $task repair at $corner, $input to $output"
    set ::env(TASK) $task
    set ::env(CORNER) $corner
    set ::env(STAGE_IN) $input
    set ::env(STAGE_OUT) $output
    exec openroad -no_init -no_splash -threads $::env(THREADS) -exit flow/scripts/cts_repair.tcl \
      >@ stdout 2>@ stderr
    set input $output
  }
} else {
  set_input_hold_margins
  repair_timing -hold -hold_margin $cts(hold_margin) -max_utilization [expr {100 * $cts(max_utilization)}]
  if {[info exists cts(input_hold_margins)]} {
    read_built_constraints func
    estimate_parasitics -placement
    foreach name {scan_en test_mode} {
      if {[llength [get_ports -quiet $name]]} { set_false_path -hold -from [get_ports $name] }
    }
  }
  repair_setup $cts(setup_margin) $cts(max_utilization)
  finish_cts_stage
}
