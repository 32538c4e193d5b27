source flow/lib/session.tcl
set stage $::env(STAGE)
set corner $::env(CORNER)
open_stage $stage [list $corner]

# The SDC leaves out its drivers when this is set.
set ::timing_views 1
set parasitics [read_stage_timing $stage func $corner]

# VIEWS_DIR: the folder of the views, build/BLOCK/views unless given (the early views of a
# placed block go to views/early).
set folder [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build/views"}]
file mkdir $folder

# INPUT SLEW
# The view's input arcs are scalars, read at one slew at the pin. Where the level sets
# views(input_transition), every data input is timed at that slew, and the view gives each data
# input pin views(max_transition), which the level above must keep to. Timed with an ideal edge
# at its pins, the tile's view read +1.5 ps of setup at SS from scan_in[30] into tile 7, where
# flat timing of the same netlists read -60.9 ps, since the top's wire brought 500 ps of slew to
# the tile's pin (run top-route-10).
set input_transition ""
if {[info exists views(input_transition)]} {
  set input_transition $views(input_transition)
  set_input_transition $input_transition [all_inputs -no_clocks]
}
write_timing_model -library_name ${block}_$corner -cell_name $block $folder/${block}_$corner.lib.tmp
# The views count the block's internal clock latency into every arc, and the level above aims
# the block's clock pin earlier by that much. The Liberty has no field for it, so it is written
# beside the view: the mean arrival of the clock at the block's edge-triggered registers, in ps
# from the clock port, with its spread. The top had derived it from the view's setup at the spine
# inputs against a flop's own setup, which also counts the input path: with the tile's hold
# buffers there that read 161.9 ps at SS, where the tile's registers are clocked 294.4 ps after
# its port on average (run tile-route-8), so the top clocked the tiles 132.5 ps late.
set arrivals {}
set early_arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  foreach value [list $arrival $early] {
    if {$value eq "" || $value eq "INF" || $value eq "-INF"} { error "views: no clock arrival at [get_full_name $pin]" }
  }
  lappend arrivals $arrival
  lappend early_arrivals $early
}
if {![llength $arrivals]} { error "views: no registers in $block" }
set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
set early_mean [expr {[tcl::mathop::+ {*}$early_arrivals] / double([llength $early_arrivals])}]
# The first line holds the late arrivals (5% derate up), by which the level above aims the
# block's clock pin, as its tree balances late arrivals. The second holds the mean early
# arrival (5% down), so that a check that reads the midpoint of early and late at the level
# above can read the block's the same way.
set handle [open $folder/${block}_$corner.latency w]
puts $handle [format "# Clock latency inside %s at %s (ps from the clock port, %s): mean, earliest, latest, registers" \
  $block $corner $parasitics]
puts $handle [format "%.1f %.1f %.1f %d" $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
  [llength $arrivals]]
puts $handle "# The same for the early arrivals"
puts $handle [format "%.1f %.1f %.1f %d" $early_mean [tcl::mathfunc::min {*}$early_arrivals] \
  [tcl::mathfunc::max {*}$early_arrivals] [llength $early_arrivals]]
close $handle
puts [format "views: %s %s clock latency %.1f ps on average over %d registers" $block $corner $mean [llength $arrivals]]

# DERATES
# write_timing_model leaves the SDC's derates out of its arcs, and the level above derates
# only the view's delay arcs: flat timing of the routed top read the tile's 2,560 codeword
# inputs 18.7 to 22.0 ps worse on setup and 17.9 to 21.8 ps worse on hold at SS than the
# views did (own check view_flat, run top-route-10). Each data input's setup and hold arcs are
# raised by what the derates take from its slack, per edge, with the input launched at the
# edge of its clock's port; the derates are then off for the rest of the session.
set slack_kinds {slack_max_rise slack_max_fall slack_min_rise slack_min_fall}
# views(input_clocks) names each input's clock, {clock patterns} a pair, the first match taken;
# a level with one clock needs none.
set launches {}
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  if {[info exists views(input_clocks)]} {
    set clock ""
    foreach pair $views(input_clocks) {
      lassign $pair candidate patterns
      foreach pattern $patterns {
        if {[string match $pattern $name]} { set clock $candidate; break }
      }
      if {$clock ne ""} break
    }
    if {$clock eq ""} { error "views: no clock in views(input_clocks) for the input $name" }
  } elseif {[llength [all_clocks]] == 1} {
    set clock [get_name [all_clocks]]
  } else {
    error "views: $block has [llength [all_clocks]] clocks and no views(input_clocks)"
  }
  dict lappend launches $clock $port
}
dict for {clock ports} $launches {
  set_input_delay 0 -clock [get_clocks $clock] $ports
}
set derated {}
dict for {clock ports} $launches {
  foreach port $ports {
    dict set derated [get_full_name $port] [lmap kind $slack_kinds { get_property $port $kind }]
  }
}
set_timing_derate -early -cell_delay -net_delay 1.0
set_timing_derate -late -cell_delay -net_delay 1.0
set raises {}
set largest 0.0
dict for {name slacks} $derated {
  set raise {}
  foreach kind $slack_kinds value $slacks {
    set plain [get_property [get_ports $name] $kind]
    if {[string is double -strict $value] && [string is double -strict $plain] && abs($value) < 1e20} {
      set value [expr {$plain - $value}]
      if {$value < 0} { set value 0.0 }
      set largest [expr {max($largest, $value)}]
    } else {
      set value 0.0
    }
    lappend raise $value
  }
  dict set raises $name $raise
}
if {![dict size $raises]} { error "views: no clocked data input in $block" }

set handle [open $folder/${block}_$corner.lib.tmp]
set lines [split [read -nonewline $handle] \n]
close $handle
set output {}
set limited 0
set raised {}
set pin ""
set type ""
set edge ""
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set type ""
  } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
  } elseif {[regexp {^\s*(rise|fall)_constraint\(} $line -> edge]} {
  } elseif {$edge ne "" && [regexp {^\s*values\(} $line]} {
    if {![regexp {^(\s*values\()(.*)(\);)$} $line -> head body tail]} { error "views: table line not understood: $line" }
    set offsets {setup_rising 0 recovery_rising 0 hold_rising 2 removal_rising 2}
    if {![dict exists $offsets $type]} { error "views: constraint arc of type '$type' at $pin not understood" }
    set offset [dict get $offsets $type]
    if {![dict exists $raises $pin]} { error "views: no derate raise for the constrained pin $pin" }
    set raise [lindex [dict get $raises $pin] [expr {$offset + ($edge eq "fall")}]]
    set line $head[join [lmap part [split $body \"] {
      if {[regexp {^[-0-9.,\s]+$} $part] && [regexp {[0-9]} $part]} {
        join [lmap value [split $part ,] { format %.5f [expr {[string trim $value] + $raise}] }] ,
      } else { set part }
    }] \"]$tail
    dict set raised $pin 1
    set edge ""
  }
  lappend output $line
  if {$input_transition eq "" || ![regexp {^(\s*)direction : input;$} $line -> indent]} continue
  if {![regexp {^\s*pin\(} [lindex $lines $index-1]] || [string match "*clock : true;*" [lindex $lines $index+1]]} continue
  lappend output "${indent}max_transition : $views(max_transition);"
  incr limited
}
if {![dict size $raised]} { error "views: no setup or hold arc found in the view of $block" }
puts [format "views: %s %s, setup and hold arcs of %d inputs raised by the derates, by up to %.1f ps" \
  $block $corner [dict size $raised] $largest]
if {$input_transition ne "" && !$limited} { error "views: no data input pin found in the view of $block" }
set handle [open $folder/${block}_$corner.lib w]
puts $handle [join $output \n]
close $handle
file delete $folder/${block}_$corner.lib.tmp
if {$limited} {
  puts "views: $block $corner, $limited input pins timed at $input_transition ps of slew and limited to $views(max_transition) ps"
}

# The abstract's obstructions cover the block's whole outline on every layer that it
# occupies. write_abstract_lef bloats them to the box of the shapes on each layer, which grows
# once the block is routed (1.35 to 120.744 um wide when placed, 1.255 to 120.803 um when
# routed, run tile-route-9), while the level above is placed with the placed block's abstract:
# on the outline, the two abstracts are the same, and the level above never routes inside a
# block.
if {$corner eq [lindex $kit_corners 0]} {
  write_abstract_lef -bloat_occupied_layers $folder/$block.lef.tmp
  set die [[ord::get_db_block] getDieArea]
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  set outline [format "RECT  %g %g %g %g ;" [expr {[$die xMin] / double($unit)}] [expr {[$die yMin] / double($unit)}] \
    [expr {[$die xMax] / double($unit)}] [expr {[$die yMax] / double($unit)}]]
  set handle [open $folder/$block.lef.tmp]
  set lines [split [read $handle] \n]
  close $handle
  set inside 0
  set count 0
  set output {}
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} { set inside 1 }
    if {$inside && [regexp {^\s*END\s*$} $line]} { set inside 0 }
    if {$inside && [regexp {^(\s*)RECT\s} $line -> indent]} {
      set line "$indent$outline"
      incr count
    }
    lappend output $line
  }
  if {!$count} { error "views: no obstruction in the abstract of $block" }
  set handle [open $folder/$block.lef w]
  puts -nonewline $handle [join $output \n]
  close $handle
  file delete $folder/$block.lef.tmp
  puts "views: $block abstract, $count obstructions on the outline $outline"
}
puts "views: $block $corner from $stage, $parasitics"
