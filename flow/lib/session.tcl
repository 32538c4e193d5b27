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

proc set_parasitics {} {
  source $::kit_dir/setRC.tcl
  set_routing_layers -signal $::layers(signal) -clock $::layers(clock)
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
  report_design_area
  report_tns
  report_wns
  report_worst_slack -max
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance fanout input_pin} -digits 1
  utl::redirectFileEnd
  puts "$name: [exec grep -m1 "^Design area" $file]"
}
