source flow/lib/session.tcl
open_stage 2_floorplan $global_place(corners)
read_constraints func
set_parasitics

global_placement -timing_driven -density $global_place(density) \
  -pad_left $global_place(padding) -pad_right $global_place(padding)
source flow/$block/eco.tcl
connect_supplies
check_supplies
estimate_parasitics -placement
report_stage 3_1_global_place
save_stage 3_1_global_place
