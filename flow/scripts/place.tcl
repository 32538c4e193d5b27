source flow/lib/session.tcl
source flow/lib/scan.tcl
open_stage 3_1_global_place $place(corners)

# SCAN CHAINS
stitch_scan $scan(chains) $build/reports/scan_chains.txt [expr {[info exists scan(order)] ? $scan(order) : "hilbert"}]

# PORT BUFFERS
# Sign-off wants a buffer between every input port and the logic that it meets.
if {[info exists place(buffer_inputs)] && $place(buffer_inputs)} {
  buffer_ports -inputs -buffer_cell [lindex $kit_buffer 0]
}

read_constraints func
set_parasitics
estimate_parasitics -placement

# The fanout limit is the flow's own. It makes repair build trees for scan_en and the other
# wide nets, where slew repair alone strings buffers into a chain.
if {[info exists place(max_fanout)]} { set_max_fanout $place(max_fanout) [current_design] }
repair_design -slew_margin $place(slew_margin) -cap_margin $place(cap_margin)
detailed_placement
estimate_parasitics -placement

# Setup repair here, with margin, leaves the tree and hold buffers room later. It may swap
# LVT cells for SLVT, whose share is counted separately.
repair_setup $place(setup_margin) $place(max_utilization)
detailed_placement
optimize_mirroring
check_placement
connect_supplies
check_supplies

estimate_parasitics -placement
report_stage 3_place
save_stage 3_place
