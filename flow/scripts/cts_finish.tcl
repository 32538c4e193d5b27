# The end of the clock tree stage, shared by cts.tcl and cts_repair.tcl.
proc finish_cts_stage {} {
  detailed_placement
  check_placement
  connect_supplies
  check_supplies

  estimate_parasitics -placement
  report_clock_skew -digits 1 > $::build/reports/4_cts.skew.txt
  report_stage 4_cts
  save_stage 4_cts
}
