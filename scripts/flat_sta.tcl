source flow/lib/kit.tcl
suppress_msg 1212

set corner $::env(CORNER)
set mode $::env(MODE)
set build [expr {[info exists ::env(BUILD_ROOT)] ? $::env(BUILD_ROOT) : "build"}]
set out $::env(OUT)
set label "flat_sta $mode $corner"
file mkdir $out

proc need {path} {
  if {![file isfile $path]} { error "missing $path" }
  return $path
}

# A reader's warnings count as errors: a name it could not place is a path timed wrongly.
proc quiet {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set log [sta::redirect_string_end]
  set warnings [regexp -all -inline -line {^(?:Warning|Error|\[WARNING|\[ERROR).*$} $log]
  if {$failed} { error "[lindex $command 0]: $message" }
  if {[llength $warnings]} {
    error "[lindex $command 0]: [llength $warnings] warnings\n[join [lrange $warnings 0 9] \n]"
  }
}

# Slack in the Liberty's unit (ps); a path end gives seconds.
proc slack_ps {value} {
  if {abs($value) > 1e20} { return "none" }
  return [format %.1f $value]
}

proc endpoint_slack {side endpoints} {
  if {![llength $endpoints]} { return 1e30 }
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -to $endpoints]
  if {![llength $paths]} { return 1e30 }
  return [sta::time_sta_ui [[lindex $paths 0] slack]]
}

proc loaded {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} { return 1 }
  set net [$pin net]
  if {$net eq "NULL"} { return 0 }
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} { return 1 }
  return [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
}

set status [catch {
  # LIBRARIES
  # One corner a session, both flavours, and the SRAM's typical view.
  foreach flavour {LVT SLVT} {
    foreach lib [kit_libs $corner $flavour] { read_liberty [need $lib] }
  }
  read_liberty [need $kit_dir/lib/NLDM/fakeram7_64x256.lib]

  # NETLISTS
  # The tile is read as its netlist, never as its timing view.
  quiet [list read_verilog [need $build/rsd_tile/6_final.v]]
  quiet [list read_verilog [need $build/rsd_top/6_final.v]]
  quiet {link_design rsd_top}
  set tiles [lsort [lmap cell [get_cells u_tile*] {get_full_name $cell}]]
  if {[llength $tiles] != 8} { error "[llength $tiles] tile instances, not 8" }

  # PARASITICS
  set top_spef [need $build/rsd_top/6_final.$corner.spef]
  set tile_spef [need $build/rsd_tile/6_final.$corner.spef]
  proc read_parasitics {} {
    quiet [list read_spef $::top_spef]
    foreach tile $::tiles { quiet [list read_spef -path $tile $::tile_spef] }
  }
  read_parasitics

  # CONSTRAINTS
  # The SDC measures the mean clock arrival, so the tree counts as built. Loads set by the
  # SDC after the SPEF are timed wrongly until the SPEF is read again.
  if {$mode eq "func"} {
    set_case_analysis 0 [get_ports {scan_en test_mode}]
  }
  set ::clock_tree_built 1
  quiet [list read_sdc [need constraints/rsd_top.$mode.sdc]]
  set_propagated_clock [all_clocks]

  # OpenSTA passes no rising edge through an ICG whose SE is held at 1, which leaves every
  # register behind a clock gate untimed in shift. The 1 is moved from the scan_en port to
  # the flops' own SE pins, and the gates' test enables are left free.
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*" *] -filter "name == SE"]
  }
  read_parasitics

  # Drivers without a load (spare cells, dummy clock loads, unused inputs) have no
  # parasitics, so only loaded ones count.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found \d+ unannotated drivers.*Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "no parasitic annotation summary"
  }
  set missing {}
  set listed 0
  foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ unannotated} $line]} { set listed 1; continue }
    if {[regexp {^Found} $line]} { set listed 0; continue }
    set name [string trim $line]
    if {$listed && $name ne "" && [loaded $name]} { lappend missing $name }
  }
  set unannotated [expr {[llength $missing] + $partial}]

  # SLACK
  set setup_wns [worst_slack -max]
  set setup_tns [total_negative_slack -max]
  set hold_wns [worst_slack -min]
  set hold_tns [total_negative_slack -min]

  # Hold inside the tiles reads a few ps worse flat than in the tile's own run, so it is
  # shown apart from the top's own endpoints.
  set tile_endpoints {}
  set top_endpoints {}
  foreach pin [all_registers -data_pins] {
    if {[string match u_tile* [get_full_name $pin]]} { lappend tile_endpoints $pin } else { lappend top_endpoints $pin }
  }
  set tile_hold [endpoint_slack min $tile_endpoints]
  set top_hold [endpoint_slack min $top_endpoints]

  # Every scan input is timed in shift and every data input in func.
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  set setup_check [sta::redirect_string_end]
  set data_pin [expr {$mode eq "shift" ? "SI" : "D"}]
  set untimed [llength [regexp -all -inline -line "^ +\\S+/$data_pin\$" $setup_check]]
  set unclocked [regexp -inline {There are (\d+) unclocked} $setup_check]

  set report $out/$mode.$corner.paths.txt
  sta::redirect_file_begin $report
  puts "$label: [llength $tiles] tiles, $unannotated unannotated loaded drivers"
  puts $annotation
  puts $setup_check
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} -digits 1
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} -digits 1
  sta::redirect_file_end

  puts "$label: setup WNS [slack_ps $setup_wns] ps, TNS [slack_ps $setup_tns] ps"
  puts "$label: hold WNS [slack_ps $hold_wns] ps, TNS [slack_ps $hold_tns] ps"
  puts "$label: hold inside the tiles [slack_ps $tile_hold] ps, at the top's own registers [slack_ps $top_hold] ps"
  puts "$label: $unannotated unannotated loaded drivers, $untimed untimed register $data_pin pins, report in $report"
  foreach side {max min} name {setup hold} {
    foreach path [find_timing_paths -path_delay $side -group_path_count 3] {
      puts [format "%s: worst %s %s ps, %s to %s" $label $name [slack_ps [sta::time_sta_ui [$path slack]]] \
        [get_full_name [[[$path path] start_path] pin]] [get_full_name [$path pin]]]
    }
  }

  set failures {}
  if {$setup_wns < 0} { lappend failures "setup" }
  if {$hold_wns < 0} { lappend failures "hold" }
  if {$unannotated > 0} { lappend failures "unannotated loaded drivers" }
  if {$untimed > 0} { lappend failures "untimed $data_pin pins" }
  if {[llength $unclocked]} { lappend failures "unclocked registers" }
  if {[llength $failures]} { error "negative or missing: [join $failures {, }]" }
} message]

if {$status} {
  puts "$label: FAIL, $message"
  exit 1
}
puts "$label: PASS"
exit 0
