source flow/lib/session.tcl
open_stage 3_1_global_place $place(corners)
read_constraints func
set_parasitics
estimate_parasitics -placement

repair_design -slew_margin $place(slew_margin) -cap_margin $place(cap_margin)
detailed_placement
estimate_parasitics -placement

# Setup repair here, with margin, leaves the tree and hold buffers room later. It may swap
# LVT cells for SLVT, whose share is counted separately.
repair_timing -setup -setup_margin $place(setup_margin) -repair_tns 100 \
  -max_utilization [expr {100 * $place(max_utilization)}]
detailed_placement
optimize_mirroring
check_placement
connect_supplies
check_supplies

estimate_parasitics -placement
report_stage 3_place
save_stage 3_place
