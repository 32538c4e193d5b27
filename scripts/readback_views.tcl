source flow/lib/kit.tcl

set corner $::env(CORNER)
set part $::env(PART)
set build [expr {[info exists ::env(BUILD_ROOT)] ? $::env(BUILD_ROOT) : "build"}]
set views $build/rsd_top/views
set liberty $views/rsd_top_$corner.lib
set label "readback $corner"
set periods {clk 889.0 axi_clk 1778.0}

proc need {path} {
  if {![file isfile $path]} { error "missing $path" }
  return $path
}

# A reader's warnings count as errors, as in the flat timing check.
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

proc ps {value} { return [format %.1f $value] }

# The AXI4-Lite ports, axi_rst_n and chain 39 run on axi_clk, every other port on clk.
proc port_clock {name} {
  if {[string match s_axi_* $name] || $name in {axi_rst_n scan_in[39] scan_out[39]}} { return axi_clk }
  return clk
}

proc output_load {name} { return [expr {[string match ring_out_* $name] ? 10.0 : 4.0}] }

# CONSTRAINTS
# The views were written in func mode with the test inputs free and without drivers, so both
# sides are timed so: every data port at 0 from its clock's edge, no uncertainty, the
# project's loads. The flat side takes the project's derates, and the view is read as written.
proc port_constraints {flat} {
  create_clock -name clk -period 889 [get_ports clk]
  create_clock -name axi_clk -period 1778 [get_ports axi_clk]
  set_propagated_clock [all_clocks]
  if {$flat} {
    set_timing_derate -early -cell_delay -net_delay 0.95
    set_timing_derate -late -cell_delay -net_delay 1.05
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]
    set_case_analysis 0 [get_pins {u_tile*/rec_fix_pos[0] u_tile*/rec_fix_pos[18]}]
  }
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in {clk axi_clk}} continue
    if {[get_property $port direction] eq "input"} {
      set_input_delay 0 -clock [port_clock $name] $port
    } else {
      set_output_delay 0 -clock [port_clock $name] $port
      set_load [output_load $name] $port
    }
  }
}

# LIBERTY ARCS
# {pin {clock {kind value}}}: setup and hold at inputs (worse of rise and fall), clock to output
# at outputs (later and earlier of rise and fall). An output's tables count its own capacitance,
# the wire inside the block, on top of the load outside (10.2 fF on ring_out_valid).
proc interpolate {indices values load} {
  set count [llength $indices]
  for {set index 1} {$index < $count - 1 && [lindex $indices $index] < $load} {incr index} {}
  set x0 [lindex $indices [expr {$index - 1}]]
  set x1 [lindex $indices $index]
  set y0 [lindex $values [expr {$index - 1}]]
  set y1 [lindex $values $index]
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

proc liberty_arcs {file} {
  set arcs [dict create]
  set pins [dict create]
  set handle [open $file]
  set pin ""
  set clock ""
  set type ""
  set table ""
  set indices {}
  foreach line [split [read $handle] \n] {
    set line [string trim $line]
    if {[regexp {^pin\("([^"]+)"\)} $line -> pin]} { dict set pins $pin 1; set clock ""; set type ""; continue }
    if {[regexp {^bus\(} $line]} { set pin ""; continue }
    if {$pin ne "" && [regexp {^capacitance : (\S+);} $line -> capacitance]} { dict set pins $pin $capacitance; continue }
    if {[regexp {^timing\(\)} $line]} { set clock ""; set type ""; continue }
    if {[regexp {^related_pin : "(\S+)";} $line -> clock]} continue
    if {[regexp {^timing_type : (\S+);} $line -> type]} continue
    if {[regexp {^(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)\((\S+)\)} \
        $line -> table template]} {
      if {$template ni {scalar template_1}} { error "unparsed table $template at $pin" }
      set indices {}
      continue
    }
    if {[regexp {^index_1\("([^"]+)"\);} $line -> list]} { set indices [split [string map {" " ""} $list] ,]; continue }
    if {![regexp {^values\("([^"]+)"\);} $line -> list]} continue
    if {$type in {max_clock_tree_path min_clock_tree_path}} continue
    if {$table in {rise_transition fall_transition}} continue
    set values [split [string map {" " ""} $list] ,]
    switch -- $type {
      setup_rising - hold_rising {
        if {[llength $values] != 1} { error "unparsed $type table at $pin" }
        set kind [expr {$type eq "setup_rising" ? "setup" : "hold"}]
        set value [lindex $values 0]
        if {[dict exists $arcs $pin $clock $kind]} { set value [expr {max($value, [dict get $arcs $pin $clock $kind])}] }
        dict set arcs $pin $clock $kind $value
      }
      rising_edge {
        if {[llength $values] != [llength $indices] || [llength $values] < 2} { error "unparsed $table table at $pin" }
        set value [interpolate $indices $values [expr {[dict get $pins $pin] + [output_load $pin]}]]
        foreach kind {late early} pick {max min} {
          set picked $value
          if {[dict exists $arcs $pin $clock $kind]} {
            set picked [tcl::mathfunc::$pick $value [dict get $arcs $pin $clock $kind]]
          }
          dict set arcs $pin $clock $kind $picked
        }
      }
      default { error "unparsed timing type $type at $pin" }
    }
  }
  close $handle
  if {![dict size $pins]} { error "no pins in $file" }
  return [list $pins $arcs]
}

# COMPARISON
# {kind {difference port ports beyond_5_ps sram}}: each difference is the view's arc less the flat
# one, from the slacks of a port on both sides. Positive is a pessimistic view for setup, hold
# and the later clock to output, an optimistic one for the earlier.
proc compare_ports {arcs liberty_pins} {
  set worst [dict create]
  set counts [dict create unmodelled 0]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in {clk axi_clk}} continue
    if {![dict exists $liberty_pins $name]} { error "$name is not in the Liberty" }
    set input [expr {[get_property $port direction] eq "input"}]
    # OpenSTA gives a port that reaches no cell a slack of 0.
    set flat_setup INF
    set flat_hold INF
    if {[llength [get_pins -quiet -of_objects [[[sta::find_pin $name] term] net]]]} {
      set flat_setup [get_property $port slack_max]
      set flat_hold [get_property $port slack_min]
    }
    set modelled [dict exists $arcs $name]
    if {!$modelled || $flat_setup eq "INF" || $flat_hold eq "INF"} {
      if {$modelled || $flat_setup ne "INF" || $flat_hold ne "INF"} {
        error "$name has [expr {$modelled ? {} : {no }}]arcs in the Liberty and flat slacks $flat_setup and $flat_hold"
      }
      dict incr counts unmodelled
      continue
    }
    set view_setup 1e30
    set view_hold 1e30
    dict for {clock values} [dict get $arcs $name] {
      set period [dict get $::periods $clock]
      if {$input} {
        set view_setup [expr {min($view_setup, $period - [dict get $values setup])}]
        set view_hold [expr {min($view_hold, -[dict get $values hold])}]
      } else {
        set view_setup [expr {min($view_setup, $period - [dict get $values late])}]
        set view_hold [expr {min($view_hold, [dict get $values early])}]
      }
    }
    if {$input} {
      set differences [list setup [expr {$flat_setup - $view_setup}] hold [expr {$flat_hold - $view_hold}]]
    } else {
      set differences [list late [expr {$flat_setup - $view_setup}] early [expr {$view_hold - $flat_hold}]]
    }
    foreach {kind difference} $differences {
      dict incr counts $kind
      if {abs($difference) > 5.0} { dict incr counts $kind,over }
      if {![dict exists $worst $kind] || abs($difference) > abs([lindex [dict get $worst $kind] 0])} {
        dict set worst $kind [list $difference $name]
      }
    }
  }
  set result [dict create unmodelled [dict get $counts unmodelled]]
  foreach kind {setup hold late early} {
    if {![dict exists $worst $kind]} { error "no $kind arcs to compare" }
    lassign [dict get $worst $kind] difference name
    set over [expr {[dict exists $counts $kind,over] ? [dict get $counts $kind,over] : 0}]
    set input [expr {$kind in {setup hold}}]
    set side [expr {$kind in {setup late} ? "max" : "min"}]
    dict set result $kind [list $difference $name [dict get $counts $kind] $over [through_sram $name $side $input]]
  }
  return $result
}

# A figure whose flat path starts or ends at an SRAM rests on its typical view.
proc through_sram {name side input} {
  set option [expr {$input ? "-from" : "-to"}]
  foreach path [find_timing_paths $option [get_ports $name] -path_delay $side -group_path_count 1] {
    foreach point [get_property $path points] {
      if {[get_property [[get_property $point pin] instance] ref_name] eq "fakeram7_64x256"} { return 1 }
    }
  }
  return 0
}

set status [catch {
  if {$part eq "view"} {
    # VIEW
    # The abstract and the Liberty around a wrapper, as at the chip level
    read_lef [need $kit_tech_lef]
    read_lef [need $views/rsd_top.lef]
    quiet [list read_liberty [need $liberty]]
    quiet [list read_verilog [need tb/rsd_top_wrapper.v]]
    quiet {link_design rsd_top_wrapper}

    set master [[ord::get_db] findMaster rsd_top]
    if {$master eq "NULL"} { error "no rsd_top in the abstract" }
    set abstract_pins [lmap term [$master getMTerms] {$term getName}]
    set liberty_pins [dict keys [lindex [liberty_arcs $liberty] 0]]
    set problems {}
    foreach name $liberty_pins {
      if {$name ni $abstract_pins} { lappend problems "$name is in the Liberty and not in the abstract" }
    }
    foreach name $abstract_pins {
      if {$name ni $liberty_pins} { lappend problems "$name is in the abstract and not in the Liberty" }
    }
    if {[llength $problems]} { error "[join [lrange $problems 0 2] {; }] ([llength $problems] in all)" }
    puts [format "%s: abstract %.3f x %.3f um with the Liberty's %d pins, wrapper linked" $label \
      [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}] [llength $liberty_pins]]

    port_constraints 0
    set paths {}
    foreach port [get_ports *] {
      set name [get_full_name $port]
      if {$name in {clk axi_clk}} continue
      set period [dict get $periods [port_clock $name]]
      set setup [get_property $port slack_max]
      set hold [get_property $port slack_min]
      if {$setup eq "INF" || $hold eq "INF"} { error "no path at $name" }
      if {[get_property $port direction] eq "input"} {
        lappend paths "$name setup [ps [expr {$period - $setup}]] hold [ps [expr {-$hold}]]"
      } else {
        lappend paths "$name clock to output [ps [expr {$period - $setup}]]"
      }
    }
    puts "$label: view [join $paths {, }] ps"
    report_checks -path_delay min_max -group_path_count 10 -format full_clock_expanded -digits 1
  } else {
    # FLAT
    # The final netlists of both levels with their SPEF, as the flat timing check reads them
    lassign [liberty_arcs [need $liberty]] liberty_pins arcs
    foreach flavour {LVT SLVT} {
      foreach lib [kit_libs $corner $flavour] { read_liberty [need $lib] }
    }
    read_liberty [need $kit_dir/lib/NLDM/fakeram7_64x256.lib]
    quiet [list read_verilog [need $build/rsd_tile/6_final.v]]
    quiet [list read_verilog [need $build/rsd_top/6_final.v]]
    quiet {link_design rsd_top}
    set tiles [lsort [lmap cell [get_cells u_tile*] {get_full_name $cell}]]
    if {[llength $tiles] != 8} { error "[llength $tiles] tile instances, not 8" }
    port_constraints 1
    quiet [list read_spef [need $build/rsd_top/6_final.$corner.spef]]
    set tile_spef [need $build/rsd_tile/6_final.$corner.spef]
    foreach tile $tiles { quiet [list read_spef -path $tile $tile_spef] }

    set ports [lmap port [get_ports *] {get_full_name $port}]
    set extra [lmap name [dict keys $liberty_pins] {expr {$name in [concat $ports VDD VSS] ? [continue] : $name}}]
    if {[llength $extra]} { error "[llength $extra] Liberty pins are no ports of the netlist: [lrange $extra 0 4]" }

    # The Liberty's arcs are compared with the flat timing twice: with the project's derates, as
    # the block is timed, and without, as write_timing_model leaves them out of the arcs.
    set results [dict create]
    foreach pass {derated nominal} {
      if {$pass eq "nominal"} { unset_timing_derate }
      dict set results $pass [compare_ports $arcs $liberty_pins]
    }
    dict for {kind text} {setup "setup at inputs" hold "hold at inputs" late "clock to output, late"
        early "clock to output, early"} {
      set figures {}
      foreach pass {derated nominal} {
        lassign [dict get $results $pass $kind] difference name count over sram
        set estimate [expr {$sram ? ", an estimate (SRAM on the path)" : ""}]
        lappend figures [format "%+.1f ps at %s %s (%d beyond 5 ps)%s" $difference $name $pass $over $estimate]
      }
      puts "$label: $text, $count ports, largest difference [join $figures {, }]"
    }
    puts "$label: [dict get $results derated unmodelled] ports without arcs in the Liberty and without flat paths"
  }
} message]

if {$status} {
  puts "$label: FAIL, $message"
  exit 1
}
puts "$label: done"
exit 0
