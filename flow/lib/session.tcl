source flow/lib/kit.tcl
source flow/lib/settings.tcl
source flow/lib/checks.tcl

set block $::env(BLOCK)
set build $::env(BUILD_DIR)
load_settings $block
file mkdir $build/reports

suppress_message STA 1212

# LIBRARIES
# Every corner gets both flavours, so that repair can swap LVT for SLVT.
proc open_libraries {corners} {
  read_lef $::kit_tech_lef
  foreach flavour {LVT SLVT} { read_lef [kit_lef $flavour] }
  if {[info exists ::macros(lef)]} {
    foreach lef $::macros(lef) { read_lef $lef }
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach flavour {LVT SLVT} {
      foreach lib [kit_libs $corner $flavour] { read_liberty -corner $corner $lib }
    }
    if {[info exists ::macros(lib,$corner)]} {
      foreach lib $::macros(lib,$corner) { read_liberty -corner $corner $lib }
    }
  }
}

proc open_netlist {corners} {
  open_libraries $corners
  read_verilog $::build/1_synth.v
  link_design $::synth(top)
  foreach pattern $::kit_dont_use { set_dont_use [get_lib_cells $pattern] }
}

proc open_stage {name corners} {
  open_libraries $corners
  read_db $::build/$name.odb
  foreach pattern $::kit_dont_use { set_dont_use [get_lib_cells $pattern] }
}

# CONSTRAINTS AND PARASITICS
# Warnings while the SDC is read (a name that matches nothing) stop the run.
proc read_constraints {mode} {
  set file constraints/$::block.$mode.sdc
  utl::teeStringBegin
  set failed [catch {read_sdc $file} message]
  set log [utl::teeStringEnd]
  if {$failed} { error "$file: $message" }
  set warnings [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $log]
  if {[llength $warnings]} {
    error "$file: [llength $warnings] warnings while reading\n[join $warnings \n]"
  }
}

# Setup repair and the reports hold scan_en and test_mode at 0, so that the long wires from
# these pins do not steer repair. Hold repair leaves them free, so that it also covers the
# shift paths.
proc hold_test_inputs {} {
  set ::held_inputs {}
  foreach name {scan_en test_mode} {
    if {[llength [get_ports -quiet $name]]} {
      set_case_analysis 0 [get_ports $name]
      lappend ::held_inputs $name
    }
  }
}

proc free_test_inputs {} {
  foreach name $::held_inputs { unset_case_analysis [get_ports $name] }
  set ::held_inputs {}
}

proc repair_setup {margin utilization} {
  hold_test_inputs
  repair_timing -setup -setup_margin $margin -repair_tns 100 -max_utilization [expr {100 * $utilization}]
}

# After the tree the port budgets count from the registers' mean clock arrival, so the SDC is
# read again once the clocks are propagated.
proc read_built_constraints {mode} {
  set ::clock_tree_built 1
  read_constraints $mode
  set_propagated_clock [all_clocks]
}

# The budgets' reference is a register clocked near the mean arrival, which the SDC picks when
# it is read (at_mean_arrival); sign-off reads the SPEF, then the SDC, then the SPEF again. Read
# before any parasitics, the SDC picked its register on cell delays alone: the ECO's hold check
# at FF counted the top's codeword inputs from registers clocked at 448.2 ps in func mode and
# 430.5 ps in shift mode, where the one that the SDC picks on the extracted wires is clocked at
# 435.9 ps, and read cw7_data[90] at +5.5 and -12.2 ps (swapped top of run top-route-13). Once
# its parasitics are in, a session reads the SDC again and then the parasitics again (LOAD),
# since a load set after them is timed wrongly until they are read again.
proc budgets_on_parasitics {mode load} {
  read_built_constraints $mode
  uplevel 1 $load
}

# The platform estimates clock wires at 51.4 ohm/um, where M5, on which the clock trees are
# built and judged, has 19.3 (set_wire_rc -clock -layer M5 in each level's clock.tcl). The
# repairs and reports after the tree had read the platform's figure: on the top's tree of run
# top-route-7 (first try, at FF before repair) that made the trunk 40 to 50 ps a stage, where
# M5 gives 26 to 35, put a tile's codeword input at -14.5 ps of hold where M5 gives +0.4 ps,
# and left 6,686 endpoints under the 10 ps hold margin (worst -150.1 ps), where M5 leaves
# 4,029 (worst -51.4 ps). Every estimate now takes M5 for the clock.
proc set_parasitics {} {
  source $::kit_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  set_routing_layers -signal $::layers(signal) -clock $::layers(clock)
}

# A stage's constraints and parasitics for reports and views: the extracted SPEF of the
# corner where the stage has one, else placement estimates. The SDC comes first, since a load
# set after the SPEF is timed wrongly.
proc read_stage_timing {stage mode corner} {
  if {$stage in {2_floorplan 3_1_global_place 3_place}} {
    read_constraints $mode
  } else {
    read_built_constraints $mode
  }
  set_parasitics
  set spef $::build/$stage.$corner.spef
  set built [expr {$stage ni {2_floorplan 3_1_global_place 3_place}}]
  if {[file exists $spef]} {
    read_spef $spef
    if {$built} { budgets_on_parasitics $mode [list read_spef $spef] }
    return "extracted parasitics"
  }
  estimate_parasitics -placement
  if {$built} { budgets_on_parasitics $mode {estimate_parasitics -placement} }
  return "placement parasitics"
}

# SUPPLIES
proc connect_supplies {} {
  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
  global_connect
}

# STAGE OUTPUT
proc save_stage {name} {
  write_db $::build/$name.odb.tmp
  file rename -force $::build/$name.odb.tmp $::build/$name.odb
}

proc report_stage {name} {
  set file $::build/reports/$name.txt
  utl::redirectFileBegin $file
  if {[info exists ::held_inputs] && [llength $::held_inputs]} {
    puts "[join $::held_inputs { and }] held at 0 for this report"
  }
  report_design_area
  report_tns
  report_wns
  report_worst_slack -max
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance fanout input_pin} -digits 1
  utl::redirectFileEnd
  puts "$name: [exec grep -m1 "^Design area" $file]"
}
