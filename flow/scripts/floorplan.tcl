source flow/lib/session.tcl
source flow/lib/pins.tcl
source flow/lib/scan.tcl
open_netlist $floorplan(corners)
read_constraints func
check_constrained

source flow/$block/floorplan.tcl
check_macros

split_ties [list $kit_tie_low $kit_tie_high]
connect_supplies
check_supplies

set_parasitics
report_stage 2_floorplan
save_stage 2_floorplan
