# One repair of the clock tree stage in a session with one corner loaded (cts(repair_sessions)).
# TASK is hold or setup; the session reads STAGE_IN and writes STAGE_OUT, and the one that
# writes 4_cts also finishes the stage.
source flow/lib/session.tcl
source flow/scripts/cts_finish.tcl
set task $::env(TASK)
set corner $::env(CORNER)
open_stage $::env(STAGE_IN) [list $corner]
read_built_constraints func
set_parasitics
estimate_parasitics -placement
budgets_on_parasitics func {estimate_parasitics -placement}

# As in cts.tcl: hold from scan_en and test_mode is left out of repair.
foreach name {scan_en test_mode} {
  if {[llength [get_ports -quiet $name]]} { set_false_path -hold -from [get_ports $name] }
}

if {$task eq "hold"} {
  set options {}
  if {[info exists cts(max_buffer_percent)]} { lappend options -max_buffer_percent $cts(max_buffer_percent) }
  set_input_hold_margins
  repair_timing -hold -hold_margin $cts(hold_margin) -max_utilization [expr {100 * $cts(max_utilization)}] {*}$options
  if {[info exists cts(input_hold_margins)]} {
    read_built_constraints func
    estimate_parasitics -placement
    foreach name {scan_en test_mode} {
      if {[llength [get_ports -quiet $name]]} { set_false_path -hold -from [get_ports $name] }
    }
  }
} elseif {$task eq "setup"} {
  repair_setup $cts(setup_margin) $cts(max_utilization)
  free_test_inputs
} else {
  error "cts_repair: unknown task $task"
}

if {$::env(STAGE_OUT) eq "4_cts"} {
  finish_cts_stage
} else {
  detailed_placement
  check_placement
  save_stage $::env(STAGE_OUT)
}
puts [format "cts: after %s repair at %s, worst setup %.1f ps, worst hold %.1f ps" $task $corner \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
