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

# Extra hold margin at some inputs, for one stage's hold repair alone (cts(input_hold_margins)
# in the tree stage, route(input_hold_margins) at global route: a list of {clock ports
# margin}). The ports' minimum input delay, 0 in the SDC, becomes minus the margin, so that
# repair puts that much more delay behind them; the caller reads the SDC again after the
# repair, and the sign-off SDC is unchanged.
proc set_input_hold_margins {{stage cts}} {
  upvar #0 $stage settings
  if {![info exists settings(input_hold_margins)]} return
  foreach entry $settings(input_hold_margins) {
    lassign $entry clock pattern margin
    set ports [get_ports $pattern]
    set_input_delay {*}[at_mean_arrival $clock] -min [expr {-$margin}] $ports
    puts [format "%s: hold repair gives %d inputs %s a margin of %s ps" $stage [llength $ports] $pattern $margin]
  }
}
