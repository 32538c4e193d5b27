source flow/lib/kit.tcl
suppress_msg 1212

set corner $::env(CORNER)
set mode $::env(MODE)
set side $::env(SIDE)
set build [expr {[info exists ::env(BUILD_ROOT)] ? $::env(BUILD_ROOT) : "build"}]
set out $::env(OUT)
set label "view_flat $mode $corner"
# A tile pin whose view and flat slacks differ by more than this is a miss. Hold is kept to a
# 10 ps margin at the top's tree and in the swaps, so a larger error in the views can hide a
# flat hold miss behind a passing view.
set bound 10.0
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

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

proc slack_ps {value} {
  if {![finite $value]} { return "none" }
  return [format %.1f $value]
}

proc worst {values} {
  set result "none"
  foreach value $values {
    if {[finite $value] && ($result eq "none" || $value < $result)} { set result $value }
  }
  return $result
}

# Worst slack of the paths through one pin, from find_timing_paths, in ps
proc through_slack {side pin} {
  set slacks {}
  foreach path [find_timing_paths -path_delay $side -through $pin -group_path_count 1 -endpoint_path_count 1] {
    lappend slacks [sta::time_sta_ui [$path slack]]
  }
  return [worst $slacks]
}

proc write_table {file rows} {
  set handle [open $file.tmp w]
  foreach row $rows { puts $handle [join $row " "] }
  close $handle
  file rename -force $file.tmp $file
}

proc read_table {file} {
  set handle [open [need $file]]
  set rows {}
  foreach line [split [read -nonewline $handle] \n] {
    if {[llength $line] != 4} { error "$file: unparsed line '$line'" }
    lappend rows $line
  }
  close $handle
  if {![llength $rows]} { error "$file: no pins" }
  return $rows
}

# LIBRARIES, NETLISTS AND PARASITICS
# The view session reads the tile as its Liberty view of the corner, the flat one as its netlist
# with a copy of its SPEF on each instance.
proc load_design {} {
  global side build corner kit_dir tiles
  foreach flavour {LVT SLVT} {
    foreach lib [kit_libs $corner $flavour] { read_liberty [need $lib] }
  }
  read_liberty [need $kit_dir/lib/NLDM/fakeram7_64x256.lib]
  if {$side eq "view"} {
    quiet [list read_liberty [need $build/rsd_tile/views/rsd_tile_$corner.lib]]
  } else {
    quiet [list read_verilog [need $build/rsd_tile/6_final.v]]
  }
  quiet [list read_verilog [need $build/rsd_top/6_final.v]]
  quiet {link_design rsd_top}
  set tiles [lsort [lmap cell [get_cells u_tile*] {get_full_name $cell}]]
  if {[llength $tiles] != 8} { error "[llength $tiles] tile instances, not 8" }
  if {$side eq "view" && [get_property [get_cells [lindex $tiles 0]] is_hierarchical]} {
    error "the tiles are not read as their view"
  }
  need $build/rsd_top/6_final.$corner.spef
  if {$side eq "flat"} { need $build/rsd_tile/6_final.$corner.spef }
  read_parasitics
}

proc read_parasitics {} {
  global side build corner tiles
  quiet [list read_spef $build/rsd_top/6_final.$corner.spef]
  if {$side eq "flat"} {
    foreach tile $tiles { quiet [list read_spef -path $tile $build/rsd_tile/6_final.$corner.spef] }
  }
}

# CONSTRAINTS
# As in flat timing: case analysis in func, the SDC read with the tree built, the SPEF read
# again after the SDC.
proc load_constraints {} {
  global mode side
  if {$mode eq "func"} {
    set_case_analysis 0 [get_ports {scan_en test_mode}]
  }
  set ::clock_tree_built 1
  quiet [list read_sdc [need constraints/rsd_top.$mode.sdc]]
  set_propagated_clock [all_clocks]

  # A pin's slack in OpenSTA leaves out the reconvergence credit that a path adds (47.0 ps of
  # hold into u_tile1/rst_n at SS, run top-route-10), so both sessions time without it. The two
  # share the clock path up to the tile's clock pin, so the credit is the same in both.
  sta::set_crpr_enabled 0

  # The shift workaround of flat timing: scan_en is freed and the flops' own SE pins are held
  # at 1. With the views, only the top's own flops are held, and the tiles keep their arcs.
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*" *] -filter "name == SE"]
  }
  read_parasitics
}

# PIN SLACKS
# In the view a tile pin is a leaf pin with its own slack. Flat, the tile pin is hierarchical and
# has none, so an input takes the worst slack of the leaf loads inside its tile and an output
# the worst of the leaf loads and output ports outside it: every path through those loads
# passes the tile pin.
proc view_pins {} {
  global tiles
  set rows {}
  foreach tile $tiles {
    foreach pin [get_pins -of_objects [get_cells $tile]] {
      if {[$pin net] eq "NULL"} {
        set class "unconnected"
      } elseif {[sta::is_clock $pin]} {
        set class "clock"
      } else {
        set class [get_property $pin direction]
      }
      lappend rows [list [get_full_name $pin] $class \
        [slack_ps [get_property $pin slack_max]] [slack_ps [get_property $pin slack_min]]]
    }
  }
  return $rows
}

proc tile_loads {pin tile} {
  set inside [expr {[get_property $pin direction] eq "input"}]
  set loads {}
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {[$other is_hierarchical]} continue
    set name [get_full_name $other]
    if {[string match $tile/* $name] != $inside} continue
    if {[$other is_top_level_port]} {
      if {[get_property $other direction] eq "output"} { lappend loads $other }
    } elseif {[$other is_load]} {
      lappend loads $other
    }
  }
  $iterator finish
  return $loads
}

proc flat_pins {} {
  global tiles
  set rows {}
  foreach tile $tiles {
    foreach pin [get_pins -of_objects [get_cells $tile]] {
      set class [get_property $pin direction]
      set setup {}
      set hold {}
      foreach load [tile_loads $pin $tile] {
        if {[sta::is_clock $load]} { set class "clock" }
        lappend setup [get_property $load slack_max]
        lappend hold [get_property $load slack_min]
      }
      lappend rows [list [get_full_name $pin] $class [slack_ps [worst $setup]] [slack_ps [worst $hold]]]
    }
  }
  return $rows
}

# Every pin without a slack, and the worst pin of each bus on each check, are timed again with
# find_timing_paths through the pin. A difference stops the run.
proc cross_check {rows} {
  array set worst_row {}
  set chosen {}
  foreach row $rows {
    if {[lindex $row 1] ni {input output}} continue
    set bus [regsub {\[\d+\]$} [lindex [split [lindex $row 0] /] end] ""]
    foreach column {2 3} {
      set value [lindex $row $column]
      if {$value eq "none"} {
        lappend chosen [list $row $column]
      } elseif {![info exists worst_row($bus,$column)] || $value < [lindex $worst_row($bus,$column) $column]} {
        set worst_row($bus,$column) $row
      }
    }
  }
  foreach key [lsort [array names worst_row]] {
    lappend chosen [list $worst_row($key) [lindex [split $key ,] end]]
  }
  set differences {}
  foreach item $chosen {
    lassign $item row column
    set side [expr {$column == 2 ? "max" : "min"}]
    set expected [lindex $row $column]
    set found [slack_ps [through_slack $side [get_pins [lindex $row 0]]]]
    if {$found ne $expected && !([finite $found] && [finite $expected] && abs($found - $expected) <= 0.1)} {
      lappend differences "[lindex $row 0] $side $expected against $found"
    }
  }
  return [list [llength $chosen] $differences]
}

# COMPARISON
proc compare {view_rows flat_rows} {
  global bound
  array set flat {}
  foreach row $flat_rows { set flat([lindex $row 0]) $row }
  set pairs {}
  set lines {}
  set clocks 0
  set unconnected 0
  set unconstrained 0
  set one_sided 0
  array set misses {input 0 output 0}
  array set largest {}
  array set spread {}
  array set compared {input 0 output 0}
  foreach row $view_rows {
    lassign $row name class view_setup view_hold
    # The view has supply pins (VDD, VSS) that the netlists leave unconnected.
    if {$class eq "unconnected" && ![info exists flat($name)]} {
      incr unconnected
      lappend lines "pin $name in the view alone, not connected"
      continue
    }
    if {![info exists flat($name)]} { error "$name is in the view but not in the flat netlist" }
    lassign $flat($name) - direction flat_setup flat_hold
    unset flat($name)
    if {$class eq "clock" && $direction eq "clock"} {
      incr clocks
      lappend lines "pin $name clock, not compared"
      continue
    }
    if {$class ne $direction} { error "$name is $class in the view and $direction flat" }
    set pair [list $name $class]
    set pin_misses {}
    foreach check {setup hold} view [list $view_setup $view_hold] flat_value [list $flat_setup $flat_hold] {
      if {$view eq "none" && $flat_value eq "none"} {
        lappend pair $view $flat_value none
        continue
      }
      if {$view eq "none" || $flat_value eq "none"} {
        lappend pair $view $flat_value none
        lappend pin_misses "$check only [expr {$view eq "none" ? "flat" : "in the view"}] (view $view, flat $flat_value ps)"
        incr one_sided
        continue
      }
      set difference [expr {$view - $flat_value}]
      lappend pair $view $flat_value [format %.1f $difference]
      incr compared($class)
      set key $class,$check
      set bus [regsub {\[\d+\]$} [lindex [split $name /] end] ""]
      lappend spread($class,$bus,$check) $difference
      if {![info exists largest($key)] || abs($difference) > abs([lindex $largest($key) 0])} {
        set largest($key) [list $difference $name $view $flat_value]
      }
      if {abs($difference) > $bound} {
        lappend pin_misses [format "%s %+.1f ps (view %s, flat %s ps)" $check $difference $view $flat_value]
      }
    }
    lappend pairs $pair
    if {[lindex $pair 2] eq "none" && [lindex $pair 5] eq "none" && [lindex $pair 3] eq "none" && [lindex $pair 6] eq "none"} {
      incr unconstrained
      lappend lines "pin $name $class, unconstrained in both"
    } elseif {[llength $pin_misses]} {
      incr misses($class)
      lappend lines "pin $name $class, [join $pin_misses {, }]"
    }
  }
  if {[array size flat]} { error "[array size flat] pins flat but not in the view, first [lindex [array names flat] 0]" }
  if {!$compared(input) || !$compared(output)} { error "no input or no output pin timed in both" }

  set summary {}
  lappend summary [format "%d tile pins, slacks without reconvergence credit: %d input and %d output checks timed in both, %d clock pins, %d unconnected view pins, %d pins unconstrained in both, %d checks timed on one side" \
    [llength $view_rows] $compared(input) $compared(output) $clocks $unconnected $unconstrained $one_sided]
  foreach class {input output} {
    foreach check {setup hold} {
      if {![info exists largest($class,$check)]} {
        lappend summary "largest $check disagreement on an $class: none timed in both"
        continue
      }
      lassign $largest($class,$check) difference name view flat_value
      lappend summary [format "largest %s disagreement on an %s %+.1f ps at %s (view %s, flat %s ps)" \
        $check $class $difference $name $view $flat_value]
    }
  }
  foreach key [lsort [array names spread *,setup]] {
    lassign [split $key ,] class bus
    set setup [lsort -real $spread($key)]
    set text [format "bus %s %s: %d pins, setup %+.1f to %+.1f ps" $bus $class [llength $setup] [lindex $setup 0] [lindex $setup end]]
    if {[info exists spread($class,$bus,hold)]} {
      set hold [lsort -real $spread($class,$bus,hold)]
      append text [format ", hold %+.1f to %+.1f ps" [lindex $hold 0] [lindex $hold end]]
    }
    lappend summary $text
  }
  lappend summary "[expr {$misses(input) + $misses(output)}] pins over $bound ps or timed on one side:\
    $misses(input) inputs, $misses(output) outputs"
  return [list $summary $lines $pairs [expr {$misses(input) + $misses(output) > 0}]]
}

set status [catch {
  set started [clock seconds]
  if {$side ni {view flat}} { error "SIDE must be view or flat, not $side" }
  load_design
  load_constraints
  if {![finite [worst_slack -max]]} { error "no constrained path" }

  set loaded [clock seconds]
  set rows [expr {$side eq "view" ? [view_pins] : [flat_pins]}]
  set read [clock seconds]
  lassign [cross_check $rows] checked differences
  foreach difference $differences { puts "$label: pin $difference" }
  if {[llength $differences]} {
    error "find_timing_paths through the tile pins differs from the pin slacks on [llength $differences] of $checked checks, first [lindex $differences 0]"
  }
  write_table $out/$mode.$corner.$side.pins $rows
  puts [format "%s: %s session, %d tile pins read in %d s, %d checks confirmed with find_timing_paths in %d s, %d s in all" \
    $label $side [llength $rows] [expr {$read - $loaded}] $checked [expr {[clock seconds] - $read}] [expr {[clock seconds] - $started}]]

  if {$side eq "flat"} {
    lassign [compare [read_table $out/$mode.$corner.view.pins] $rows] summary lines pairs failed
    set handle [open $out/$mode.$corner.pairs.txt w]
    puts $handle "# pin, direction, setup view, flat, view - flat, hold view, flat, view - flat (ps)"
    foreach pair $pairs { puts $handle [join $pair " "] }
    close $handle
    foreach line $lines { puts "$label: $line" }
    foreach line $summary { puts "$label: $line" }
    if {$failed} { error "disagreement over $bound ps, pairs in $out/$mode.$corner.pairs.txt" }
  }
} message]

if {$status} {
  puts "$label: FAIL, $message"
  exit 1
}
puts "$label: PASS"
exit 0
