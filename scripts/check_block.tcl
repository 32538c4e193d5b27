source flow/lib/settings.tcl
source flow/lib/scan.tcl
load_settings $::env(BLOCK)
set stage $::env(STAGE)
read_db $::env(BUILD_DIR)/$stage.odb

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc result {name ok text} {
  if {$ok} {
    puts "check $name: ok, $text"
  } else {
    puts "check $name: FAILED, $text"
    incr ::failures
  }
}

proc faults {list} {
  if {[llength $list] == 0} { return "" }
  return "; [join [lrange [lsort -unique $list] 0 4] {, }]"
}

proc layer_number {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

# UTILIZATION AND SHAPE
set cell_area 0.0
set outside {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set cell_area [expr {$cell_area + double([$box getDX]) * [$box getDY]}]
  # Centres, because global placement may leave a cell over the edge until legalization.
  # Cells not yet placed, as in a floorplan, have no position to judge.
  if {![$inst isPlaced]} continue
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x < [$core xMin] || $y < [$core yMin] || $x > [$core xMax] || $y > [$core yMax]} {
    lappend outside [$inst getName]
  }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {$cell_area / $core_area}]
result utilization [expr {$utilization >= $floorplan(utilization) - 0.02 && $utilization <= $place(max_utilization)}] \
  [format "%.1f%% of the core, planned %.0f%%, at most %.0f%%" [expr {100 * $utilization}] \
    [expr {100 * $floorplan(utilization)}] [expr {100 * $place(max_utilization)}]]
set aspect [expr {double([$core dx]) / [$core dy]}]
result aspect [expr {abs($aspect - $floorplan(aspect)) <= 0.1 * $floorplan(aspect)}] \
  [format "core %.2f x %.2f um, %.2f:1, planned %.1f:1" [expr {[$core dx] / $dbu}] \
    [expr {[$core dy] / $dbu}] $aspect $floorplan(aspect)]

# KEEP-OUTS
set margins [list [expr {[$core xMin] - [$die xMin]}] [expr {[$core yMin] - [$die yMin]}] \
  [expr {[$die xMax] - [$core xMax]}] [expr {[$die yMax] - [$core yMax]}]]
set least [expr {[tcl::mathfunc::min {*}$margins] / $dbu}]
result keep_out [expr {$least >= $floorplan(margin) - 0.001 && [llength $outside] == 0}] \
  [format "die to core at least %.3f um, planned %.3f um, %d cells centred outside the core%s" \
    $least $floorplan(margin) [llength $outside] [faults $outside]]

# PIN SIDES
# Codeword and record pins on the north edge, spread over most of it; the rest on the south
# edge within the span around the middle.
if {[info exists floorplan(south_span)]} {
  set misplaced {}
  set north_x {}
  set south_x {}
  set centre [expr {([$die xMin] + [$die xMax]) / 2.0}]
  set half_span [expr {$floorplan(south_span) * $dbu / 2}]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    if {[string match cw_* $name] || [string match rec_* $name]} {
      if {[$box yMax] != [$die yMax]} { lappend misplaced "$name off the north edge" }
      lappend north_x $x
    } else {
      if {[$box yMin] != [$die yMin]} { lappend misplaced "$name off the south edge" }
      if {abs($x - $centre) > $half_span} { lappend misplaced "$name outside the middle [expr {$half_span * 2 / $dbu}] um" }
      lappend south_x $x
    }
  }
  set spread [expr {([tcl::mathfunc::max {*}$north_x] - [tcl::mathfunc::min {*}$north_x]) / double([$core dx])}]
  if {$spread < 0.9} { lappend misplaced [format "north pins cover only %.0f%% of the core width" [expr {100 * $spread}]] }
  result pin_sides [expr {[llength $misplaced] == 0}] \
    [format "%d north pins over %.0f%% of the width, %d south pins%s" [llength $north_x] \
      [expr {100 * $spread}] [llength $south_x] [faults $misplaced]]
}

# ROUTING LAYERS
lassign [split $layers(signal) -] lowest highest
set supply [expr {[info exists layers(supply)] ? $layers(supply) : $highest}]
set faults {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [layer_number [[$box getTechLayer] getName]]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {[[$box getTechLayer] getName] ne $supply} { lappend faults "supply pin [$bterm getName] on [[$box getTechLayer] getName]" }
      } elseif {$level < [layer_number $lowest] || $level > [layer_number $highest]} {
        lappend faults "pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [layer_number [[$box getTechLayer] getName]] > [layer_number $supply]} {
        lappend faults "[$net getName] wire on [[$box getTechLayer] getName]"
      }
    }
  }
}
if {[$block getMaxRoutingLayer] > [layer_number $highest] || [$block getMinRoutingLayer] < [layer_number $lowest]} {
  lappend faults "routing set to levels [$block getMinRoutingLayer] to [$block getMaxRoutingLayer]"
}
result layers [expr {[llength $faults] == 0}] \
  "signal pins within $layers(signal), supply pins and straps up to $supply[faults $faults]"

# MACROS
set faults {}
set count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr count
  if {[$inst getOrient] ni {R0 R180 MX MY}} { lappend faults "[$inst getName] turned [$inst getOrient]" }
}
result macro_orientation [expr {[llength $faults] == 0}] "$count macros, none turned[faults $faults]"

# SCAN
lassign [scan_share] scan_count flops
result scan_flops [expr {$flops > 0 && $scan_count == $flops}] "$scan_count of $flops flip-flops are scan flops"

# Each chain is traced from its scan_in port through SI pins to its scan_out port, and every
# scan flop must lie on a chain. The target is about 1,000 flops a chain, so up to 5% more passes.
if {$stage ne "2_floorplan" && $stage ne "3_1_global_place"} {
  set chain_limit 1050
  set faults {}
  set lengths {}
  set on_chain 0
  foreach entry $scan(chains) {
    lassign $entry clock first count
    for {set chain $first} {$chain < $first + $count} {incr chain} {
      set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
      set length 0
      set end ""
      while {$net ne "NULL" && $length <= $flops} {
        # The next SI pin or port, through any buffers that repair put on the net
        set next "NULL"
        set nets [list $net]
        while {[llength $nets] && $next eq "NULL" && $end eq ""} {
          set net [lindex $nets 0]
          set nets [lrange $nets 1 end]
          foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { set end [$bterm getName] }
          }
          foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
              incr length
              set next [[$inst findITerm QN] getNet]
            } elseif {[string match BUF* $master] && [$iterm isInputSignal]} {
              lappend nets [[$inst findITerm Y] getNet]
            }
          }
        }
        if {$end ne ""} break
        set net $next
      }
      lappend lengths $length
      incr on_chain $length
      if {$end ne "scan_out\[$chain\]"} { lappend faults "chain $chain ends at '$end'" }
      if {$length > $chain_limit} { lappend faults "chain $chain has $length flops" }
    }
  }
  if {$on_chain != $scan_count} { lappend faults "$on_chain of $scan_count scan flops on chains" }
  result chains [expr {[llength $faults] == 0}] \
    "[llength $lengths] chains of [join $lengths {, }] flops, at most $chain_limit[faults $faults]"
}

# TOP LEVEL
if {[info exists floorplan(channel_limit)]} { source scripts/check_top.tcl }

if {$failures} {
  puts "check: $failures failed on $stage"
  exit 1
}
puts "check: all passed on $stage"
