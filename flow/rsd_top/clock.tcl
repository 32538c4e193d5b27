# CLOCK TREE
# Leaf trees are estimated on M5: the platform's clock wire default (51 ohm/um) is far above it.
set_wire_rc -clock -layer M5

set design [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc clock_microns {value} { return [expr {double($value) / $::dbu}] }
proc clock_dbu {value} { return [expr {round($value * $::dbu)}] }

# FLOORPLAN POINTS
set tiles [dict create]
set srams {}
foreach inst [$design getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "rsd_tile" && [regexp {^u_tile(\d+)$} [$inst getName] -> channel]} {
    dict set tiles $channel $inst
  } elseif {$master eq "fakeram7_64x256"} {
    lappend srams $inst
  }
}
if {[dict size $tiles] != 8 || [llength $srams] != 8} {
  error "clock: found [dict size $tiles] tiles and [llength $srams] SRAMs, expected 8 of each"
}
set column_x {}
for {set column 0} {$column < 4} {incr column} {
  set box [[dict get $tiles $column] getBBox]
  lappend column_x [expr {([$box xMin] + [$box xMax]) / 2}]
}
set spine_low [[[dict get $tiles 4] getBBox] yMax]
set spine_high [[[dict get $tiles 0] getBBox] yMin]
set centre_y [expr {($spine_low + $spine_high) / 2}]
set centre_x [expr {([lindex $column_x 1] + [lindex $column_x 2]) / 2}]
set step [expr {([lindex $column_x 1] - [lindex $column_x 0]) / 2}]

# The ring fences must stand halfway between the outer and inner column of each half.
set fences [dict create]
foreach region [$design getRegions] {
  if {![regexp {^ring_stage(\d)$} [$region getName] -> ring]} continue
  set box [lindex [$region getBoundaries] 0]
  dict set fences $ring [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set expected [expr {$centre_x + ($ring == 1 ? -2 : 2) * $step}]
  if {abs(([$box xMin] + [$box xMax]) / 2 - $expected) > $dbu} {
    error "clock: fence [$region getName] is not at the quarter point [clock_microns $expected] um"
  }
}
if {[dict size $fences] != 2} { error "clock: found [dict size $fences] ring fences, expected 2" }
if {$centre_y - $step / 2 < $spine_low || $centre_y + $step / 2 > $spine_high} {
  error "clock: the H-tree's branches do not fit in the spine"
}
puts [format "clock: spine centre line %.3f um, centre %.3f um, branch %.3f um" \
  [clock_microns $centre_y] [clock_microns $centre_x] [clock_microns $step]]

# TILE LATENCY
# The tile's views count its internal clock latency into every arc, so its clock pin is aimed
# earlier by that much. The tile's views stage writes the mean arrival at its registers beside
# each Liberty view. The view's setup at the spine inputs against a flop's own setup, which this
# stage read before, also counts the input path and its hold buffers: 161.9 ps at SS for the
# tile of run tile-route-8, whose registers are clocked 294.4 ps after its port on average.
proc clock_view_latency {lib} {
  set file [file rootname $lib].latency
  if {![file exists $file]} { error "clock: no latency file $file beside the view" }
  set handle [open $file]
  set lines [lsearch -all -inline -not -glob [split [read $handle] \n] {#*}]
  close $handle
  set values [lindex [lsearch -all -inline -not -exact $lines {}] 0]
  if {[llength $values] != 4 || ![string is double -strict [lindex $values 0]]} {
    error "clock: no latency line in $file"
  }
  return [lindex $values 0]
}
set view_corner [lindex $cts(corners) 0]
set tile_latency [clock_view_latency [lindex $macros(lib,$view_corner) 0]]
puts [format "clock: the tile's views hold %.1f ps of internal latency at %s" $tile_latency $view_corner]

# SLOTS
# The trunk's cells are fixed on legal sites next to their points, so that legalization moves
# the logic around them and every branch keeps its length.
set clock_taken {}
foreach inst [$design getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED} && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend clock_taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set clock_rows {}
foreach row [$design getRows] {
  set box [$row getBBox]
  lappend clock_rows [list [$box yMin] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
}

proc clock_free {x_min y_min x_max y_max} {
  foreach box $::clock_taken {
    lassign $box a b c d
    if {$x_min < $c && $a < $x_max && $y_min < $d && $b < $y_max} { return 0 }
  }
  return 1
}

proc clock_place {inst x y} {
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set rows [lsort -integer -index 0 [lmap row $::clock_rows {
    lassign $row row_y row_x_min row_x_max
    if {$x < $row_x_min || $x > $row_x_max} continue
    list [expr {abs($row_y + $height / 2 - $y)}] {*}$row
  }]]
  foreach row [lrange $rows 0 40] {
    lassign $row distance row_y row_x_min row_x_max site orient
    set base [expr {$row_x_min + $site * round(($x - $width / 2 - $row_x_min) / double($site))}]
    for {set shift 0} {$shift < 400} {incr shift} {
      foreach left [list [expr {$base + $shift * $site}] [expr {$base - $shift * $site}]] {
        if {$left < $row_x_min || $left + $width > $row_x_max} continue
        if {![clock_free $left $row_y [expr {$left + $width}] [expr {$row_y + $height}]]} continue
        $inst setOrient $orient
        $inst setLocation $left $row_y
        $inst setPlacementStatus FIRM
        lappend ::clock_taken [list $left $row_y [expr {$left + $width}] [expr {$row_y + $height}]]
        return
      }
    }
  }
  error "clock: no free site near [clock_microns $x] [clock_microns $y] um for [$inst getName]"
}

proc clock_buffer {name master x y input} {
  set inst [odb::dbInst_create $::design [[ord::get_db] findMaster $master] clkbuf_$name]
  clock_place $inst $x $y
  set output [odb::dbNet_create $::design clknet_$name]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $output
}

# SINKS
# Tiles, gates and flops are sorted by column, the ring stages' cells go to their fence. The
# SRAMs wait for the register tree, so that the tree builder does not give them a tree of
# their own.
proc clock_column {x} {
  set column 0
  for {set index 1} {$index < 4} {incr index} {
    if {abs($x - [lindex $::column_x $index]) < abs($x - [lindex $::column_x $column])} { set column $index }
  }
  return $column
}

set clock_port [$design findBTerm clk]
set clock_net [$clock_port getNet]
set flops [dict create]
set gates [dict create]
set tile_pins [dict create]
set sram_pins {}
# A clock gate is sorted by the mean place of its registers. The tree builder moves each gate
# to its registers: in run top-route-10 it took u_history4's read gate from 197 to 79 um and
# u_history3's from 332 to 450 um, away from the column taps that they had been given, and
# the 120 um wires from those taps made their 246 registers each 60 and 20 ps late once routed.
proc clock_gate_x {inst} {
  set xs {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  if {![llength $xs]} { error "clock: the gate [$inst getName] drives no registers" }
  return [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
}

foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[string match ICG* [$master getName]]} { set x [clock_gate_x $inst] }
  set column [clock_column $x]
  set point column$column
  if {[$inst getGroup] ne "NULL" && [regexp {^ring_stage(\d)$} [[$inst getGroup] getName] -> ring]} {
    set point ring$ring
  }
  if {[$master getName] eq "rsd_tile"} {
    dict lappend tile_pins $column $iterm
  } elseif {[$master isBlock]} {
    lappend sram_pins $iterm
  } elseif {[string match ICG* [$master getName]]} {
    dict lappend gates $point $iterm
  } elseif {[$master isSequential]} {
    dict lappend flops $point $iterm
  } else {
    error "clock: [$inst getName] ([$master getName]) on the clock net is neither a register, a gate nor a macro"
  }
}
foreach iterm [concat {*}[dict values $flops] {*}[dict values $gates] {*}[dict values $tile_pins] $sram_pins] {
  $iterm disconnect
}
puts "clock: [llength [concat {*}[dict values $flops]]] flops, [llength [concat {*}[dict values $gates]]] gates,\
  [llength [concat {*}[dict values $tile_pins]]] tiles, [llength $sram_pins] SRAMs wait for the taps"

# TRUNK FROM THE PORT
# The trunk runs unloaded along the spine's centre line to the middle of the block, with a
# repeater every branch length a little below the line.
set trunk $cts(trunk_buffer)
set port_box [$clock_port getBBox]
set core [$design getCoreArea]
set net [clock_buffer trunk_port $trunk [expr {[$core xMin] + [clock_dbu 1]}] \
  [expr {([$port_box yMin] + [$port_box yMax]) / 2}] $clock_net]
for {set index 3} {$index > 0} {incr index -1} {
  set net [clock_buffer trunk_run$index $trunk [expr {$centre_x - $index * $step}] \
    [expr {$centre_y - [clock_dbu 2.16]}] $net]
}
set centre_net [clock_buffer trunk_centre $trunk $centre_x $centre_y $net]

# H-TREE
# Every branch is one step long and every node drives two branches with two tap buffers at
# each end, so that all six tap points see the same wire, cells and load. The node at the
# ring fence feeds the outer column, and its second branch ends in two unused buffers below
# the SRAMs. A node that shares its point with a tap stands two rows above it.
set tap_points [dict create]
set above [expr {$centre_y + [clock_dbu 0.54]}]
foreach {side sign ring outer inner} {west -1 1 0 1 east 1 2 3 2} {
  set level1 [clock_buffer trunk_${side}1 $trunk [expr {$centre_x + $sign * $step}] $above $centre_net]
  set level2a [clock_buffer trunk_${side}2a $trunk [expr {$centre_x + 2 * $sign * $step}] $above $level1]
  set level2b [clock_buffer trunk_${side}2b $trunk [expr {$centre_x + 1.5 * $sign * $step}] \
    [expr {$centre_y + $step / 2}] $level1]
  dict set tap_points column$outer [list $level2a [expr {$centre_x + 3 * $sign * $step}]]
  dict set tap_points ring$ring [list $level2b [expr {$centre_x + 2 * $sign * $step}]]
  dict set tap_points column$inner [list $level2b [expr {$centre_x + $sign * $step}]]
  foreach load {a b} offset {-1 1} {
    clock_buffer trunk_${side}_load$load $cts(tap_buffer) [expr {$centre_x + 2.5 * $sign * $step + [clock_dbu $offset]}] \
      [expr {$centre_y - $step / 2}] $level2a
  }
}

# The trunk's nets, and every other clock net that drives no register, are routed on M6 and
# M7 alone (layers(clock)), so that each branch keeps the same layers through every later
# route. With the global router's choice of M4 to M7 the east branches went to M4 and M5 and
# the west ones to M6 and M7 (run top-route-5), and an ECO's reroute took one branch down to
# M2 to M5 (run top-route-10). The trunk's wide rule and the tree builder's rules are gone:
# with the nets held to M6 and M7 and both kinds of rule on, the global router stopped on an
# overflowing usage count (GRT-0228, usage 65439 against 3300), with either kind alone it was
# still removing overflow after 45 iterations and 10 minutes, and with none it routed cleanly
# in 93 s (sessions outside the flow on the tree-stage database of run top-route-10).

# TAPS
# Each tap point has three buffers. One drives the point's flops through the tree builder's
# leaf tree, one the clock gates, and one the tiles of a column, which each get a buffer next
# to their pin. With the tiles on the gates' buffer, the delay buffers put in front of the
# gates loaded it and left the inner columns' tiles up to 21 ps late (run top-cts-1). A ring
# point's third buffer is a dummy load, so that every tap sees the same load.
set tree_nets {}
dict for {point tap} $tap_points {
  lassign $tap input x
  set regs [clock_buffer tap_${point}_regs $cts(tap_buffer) [expr {$x - [clock_dbu 1]}] $centre_y $input]
  set others [clock_buffer tap_${point}_gates $cts(tap_buffer) [expr {$x + [clock_dbu 1]}] $centre_y $input]
  set tiles [clock_buffer tap_${point}_tiles $cts(tap_buffer) $x [expr {$centre_y - [clock_dbu 1.08]}] $input]
  if {[dict exists $flops $point]} {
    foreach iterm [dict get $flops $point] { $iterm connect $regs }
    lappend tree_nets [$regs getName]
  }
  if {[dict exists $gates $point]} {
    foreach iterm [dict get $gates $point] {
      $iterm connect $others
      lappend tree_nets [[[[$iterm getInst] findITerm GCLK] getNet] getName]
    }
  }
  if {[regexp {^column(\d)$} $point -> column]} {
    foreach iterm [dict get $tile_pins $column] {
      set box [$iterm getBBox]
      set pin_y [expr {min(max(([$box yMin] + [$box yMax]) / 2, $spine_low), $spine_high)}]
      set channel [regsub {^u_tile} [[$iterm getInst] getName] {}]
      $iterm connect [clock_buffer tile$channel $cts(tile_buffer) [expr {([$box xMin] + [$box xMax]) / 2}] \
        $pin_y $tiles]
    }
  }
}

# AXI CLOCK
# axi_clk gets a root buffer by its pin and a leaf tree at the west end. Delay is added in
# front of the tree below, to meet the clk registers that it exchanges data with.
set axi_port [$design findBTerm axi_clk]
set axi_net [$axi_port getNet]
set axi_box [$axi_port getBBox]
set axi_sinks [$axi_net getITerms]
foreach iterm $axi_sinks { $iterm disconnect }
set axi_root [clock_buffer axi_root $cts(tap_buffer) [expr {[$core xMin] + [clock_dbu 1]}] \
  [expr {([$axi_box yMin] + [$axi_box yMax]) / 2}] $axi_net]
foreach iterm $axi_sinks { $iterm connect $axi_root }
lappend tree_nets [$axi_root getName]

connect_supplies
estimate_parasitics -placement

# LEAF TREES
# Only the listed nets get a tree, so the trunk is kept as built. Gated nets must be listed
# too, or their flops stay on the gate's output.
clock_tree_synthesis -apply_ndr none -clk_nets $tree_nets -root_buf $cts(root_buffer) -buf_list $cts(tree_buffers) \
  -sink_clustering_enable -sink_clustering_size $cts(cluster_size) -sink_clustering_max_diameter $cts(cluster_diameter)

# Clock nets get wire parasitics only once their clock is propagated.
set_propagated_clock [all_clocks]

# SRAMS ON THE COLUMN TAPS
# Every input of the SRAM asks 50 ps of hold at every corner, and a register clocked with it
# gives about 20 ps at FF: on the register leaves, 1,968 write data, address and control pins
# missed hold at FF by 46 ps on average after the tree (a session outside the flow on a trial
# tree of run top-route-7, with the platform's clock wire estimate, see set_parasitics), where
# run top-route-6 had put 14,169 hold buffers. Their setup slack at SS was 494 ps or more. So each SRAM hangs on its column's register tap
# through a buffer of its own beside its clock pin, and the balance below aims it
# cts(sram_lead) ps before the registers: the write, address and control paths give that much
# of their setup to hold, and the read data, registered a cycle later, gains it. The buffer
# hangs on the tap's tile net, which is delayed at each tile's own buffer: on the register net
# it came behind the delay buffers that the registers need, and no SRAM came earlier than
# 652 ps at SS, 8 to 28 ps after its aim (first try of run top-route-7).
set sram_groups [dict create]
foreach iterm $sram_pins {
  set inst [$iterm getInst]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set label [regsub -all {[^A-Za-z0-9]+} [regsub {\.u_sram\.u_ram$} [$inst getName] {}] _]
  set tap [$design findNet clknet_tap_column[clock_column $x]_tiles]
  $iterm connect [clock_buffer sram_$label $cts(sram_buffer) $x $y $tap]
  dict set sram_groups sram_$label [$inst getName]
  puts [format "clock: %s behind clkbuf_sram_%s on %s" [$inst getName] $label [$tap getName]]
}

# FENCES
# A clock buffer inside a ring fence must join its group, or legalization moves it out.
proc clock_fence_members {} {
  foreach inst [$::design getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict for {ring fence} $::fences {
      lassign $fence x_min y_min x_max y_max
      if {$x > $x_min && $x < $x_max && $y > $y_min && $y < $y_max} {
        [$::design findGroup ring_stage$ring] addInst $inst
      }
    }
  }
}

proc clock_legalize {} {
  clock_fence_members
  connect_supplies
  detailed_placement
  estimate_parasitics -placement
}
clock_legalize

# BALANCE
# The leaf trees differ in depth, and a gate's flops come a gate and a tree after the others.
# First the leaves of each tree are brought to its latest leaf, then each group of sinks gets
# buffers in front of it until its mean arrival meets the latest group's. The tiles are aimed
# earlier by their own internal latency, which their timing views count into every arc.

# Sinks are kept as the timer's pin objects: many flop names hold brackets, which get_pins
# reads as patterns.
proc clock_loads {net} {
  return [get_pins -quiet -of_objects [get_nets $net] -filter "direction == input"]
}

proc clock_kind {pin} {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set master [$inst getMaster]
  set output [$inst findITerm Y]
  if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} { return flop }
  if {$output ne "NULL" && [string match BUF* [$master getName]]} {
    return [expr {[$output getNet] eq "NULL" ? "load" : "buffer"}]
  }
  # The tree builder also hangs unused inverters on a leaf to even its load.
  if {$output ne "NULL" && [$output getNet] eq "NULL"} { return load }
  return other
}

proc clock_output {pin} {
  return [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] findITerm Y] getNet]
}

proc clock_flop_pins {net} {
  set pins {}
  foreach pin [clock_loads $net] {
    switch [clock_kind $pin] {
      flop { lappend pins $pin }
      buffer { lappend pins {*}[clock_flop_pins [[clock_output $pin] getName]] }
    }
  }
  return $pins
}

proc clock_mean {pins} {
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [get_property $pin arrival_max_rise]}] }
  return [expr {$sum / [llength $pins]}]
}

proc clock_location {inst} {
  lassign [$inst getLocation] x y
  return [list [clock_microns $x] [clock_microns $y]]
}

# Groups: name {sinks, pins to delay, place for new buffers, offset from the target}. A leaf
# that drives flops alone is delayed at its buffer's input, flops hung higher up directly.
proc clock_leaves {net} {
  set leaves [dict create]
  set flops {}
  set others 0
  foreach pin [clock_loads $net] {
    switch [clock_kind $pin] {
      flop { lappend flops $pin }
      buffer {
        set leaves [dict merge $leaves [clock_leaves [[clock_output $pin] getName]]]
        incr others
      }
      other { incr others }
    }
  }
  if {[llength $flops]} {
    set driver [[[$::design findNet $net] getFirstOutput] getInst]
    if {!$others && [string match clkbuf_* [$driver getName]] && ![string match clkbuf_t* [$driver getName]]} {
      set delayed [get_pins [$driver getName]/A]
    } else {
      set delayed $flops
    }
    dict set leaves $net [list $flops $delayed [clock_location $driver] 0]
  }
  return $leaves
}

# A buffer goes in front of a group's loads, or after the driver of its net. It is made in
# the database: insert_buffer crashed or lost track of the parasitics here.
set clock_delays 0
proc clock_insert {name delayed location master} {
  set label [regsub -all {[^A-Za-z0-9]+} [regsub {\.u_icg$} $name {}] _]
  set buffer clkdelay_${label}_$::clock_delays
  incr ::clock_delays
  if {[string match net:* $delayed]} {
    set input [$::design findNet [string range $delayed 4 end]]
    set loads [lmap iterm [$input getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
  } else {
    set loads [lmap pin $delayed { sta::sta_to_db_pin $pin }]
    set input [[lindex $loads 0] getNet]
  }
  set inst [odb::dbInst_create $::design [[ord::get_db] findMaster $master] $buffer]
  lassign $location x y
  $inst setLocation [clock_dbu $x] [clock_dbu $y]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $::design clknet_delay_${label}_[expr {$::clock_delays - 1}]]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $buffer
}

# A buffer in a chain is taken out by handing its loads back to its input net.
proc clock_remove {name} {
  set inst [$::design findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# One buffer goes in front of each late group, then a second, which measures the step that a
# buffer adds there: the first may drive a heavier load than the later ones. The
# third round fills most of what is left by that step, and later ones add or take out single
# buffers. The last buffers of each group then take the sizes that come nearest to the aim.
proc clock_balance {groups aims} {
  set steps [dict create]
  set inserted [dict create]
  set stuck {}
  for {set round 1} {$round <= $::cts(balance_rounds)} {incr round} {
    set before [dict create]
    set removed 0
    dict for {name group} $groups {
      if {$name in $stuck} continue
      lassign $group sinks delayed location
      set mean [clock_mean $sinks]
      set deficit [expr {[dict get $aims $name] - $mean}]
      set step [expr {[dict exists $steps $name] ? [dict get $steps $name] : $::cts(delay_step)}]
      if {$deficit < -$step / 2 && [dict exists $inserted $name] && [llength [dict get $inserted $name]]} {
        clock_remove [lindex [dict get $inserted $name] end]
        dict set inserted $name [lrange [dict get $inserted $name] 0 end-1]
        incr removed
        continue
      }
      if {$deficit < $step / 2} continue
      set count [expr {[dict exists $steps $name] ? max(1, int(0.8 * $deficit / $step)) : 1}]
      for {set index 0} {$index < $count} {incr index} {
        dict lappend inserted $name [clock_insert $name $delayed $location $::cts(delay_buffer)]
      }
      dict set before $name [list $mean $count]
    }
    set added [tcl::mathop::+ 0 {*}[lmap entry [dict values $before] {lindex $entry 1}]]
    puts "clock: balance round $round, $added buffers in front of [dict size $before] groups, $removed taken out"
    if {!$added && !$removed} break
    clock_legalize
    dict for {name entry} $before {
      lassign $entry mean count
      set step [expr {([clock_mean [lindex [dict get $groups $name] 0]] - $mean) / $count}]
      if {$step < 1} {
        puts "clock: $name does not move with the buffers in front of it"
        lappend stuck $name
      } elseif {$round > 1} {
        dict set steps $name $step
      }
    }
  }
  if {[llength $stuck]} { error "clock: [llength $stuck] groups could not be delayed: [join $stuck {, }]" }

  dict for {name buffers} $inserted {
    set sinks [lindex [dict get $groups $name] 0]
    set aim [dict get $aims $name]
    foreach buffer [lrange $buffers end-1 end] {
      set cell [get_cells $buffer]
      set best [list [expr {abs([clock_mean $sinks] - $aim)}] [get_property $cell ref_name]]
      foreach master $::cts(trim_buffers) {
        replace_cell $cell $master
        set error [expr {abs([clock_mean $sinks] - $aim)}]
        if {$error < [lindex $best 0]} { set best [list $error $master] }
      }
      replace_cell $cell [lindex $best 1]
    }
  }
  if {[dict size $inserted]} { clock_legalize }
}

proc clock_report {groups aims} {
  dict for {name group} $groups {
    set sinks [lindex $group 0]
    set times [lmap pin $sinks { get_property $pin arrival_max_rise }]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "clock: %-34s %4d sinks, mean %6.1f ps (%+5.1f to %+5.1f), aim %6.1f ps" $name [llength $sinks] \
      $mean [expr {[tcl::mathfunc::min {*}$times] - $mean}] [expr {[tcl::mathfunc::max {*}$times] - $mean}] \
      [dict get $aims $name]]
  }
}

proc clock_balance_leaves {trees} {
  set leaves [dict create]
  set aims [dict create]
  foreach tree $trees {
    set own [clock_leaves $tree]
    set latest [tcl::mathfunc::max {*}[lmap {name leaf} $own { clock_mean [lindex $leaf 0] }]]
    set leaves [dict merge $leaves $own]
    dict for {name leaf} $own { dict set aims $name $latest }
  }
  puts "clock: [dict size $leaves] leaves in [llength $trees] trees"
  clock_balance $leaves $aims
}

# Tap groups: each tap's register tree, each gate's tree and each tile.
set groups [dict create]
set trees {}
dict for {point tap} $tap_points {
  set regs clknet_tap_${point}_regs
  if {[$design findNet $regs] ne "NULL"} {
    dict set groups $point [list [clock_flop_pins $regs] net:$regs \
      [clock_location [$design findInst clkbuf_tap_${point}_regs]] 0]
    lappend trees $regs
  }
  foreach iterm [[$design findNet clknet_tap_${point}_gates] getITerms] {
    set inst [$iterm getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gated [[[$inst findITerm GCLK] getNet] getName]
    set lead 0
    foreach entry $cts(gate_leads) {
      if {[string match [lindex $entry 0] [$inst getName]]} { set lead [lindex $entry 1] }
    }
    dict set groups [$inst getName] [list [clock_flop_pins $gated] [get_pins [$inst getName]/CLK] \
      [clock_location $inst] [expr {-$lead}]]
    lappend trees $gated
  }
  # Each tile is delayed at its own buffer, so that no delay buffer drives the long wire.
  if {[regexp {^column(\d)$} $point -> column]} {
    foreach channel [list $column [expr {$column + 4}]] {
      dict set groups tile$channel [list [get_pins u_tile$channel/clk] [get_pins clkbuf_tile$channel/A] \
        [clock_location [$design findInst clkbuf_tile$channel]] [expr {-$tile_latency}]]
    }
  }
}
# Each SRAM is delayed at its own buffer, and aimed cts(sram_lead) ps before the registers.
dict for {name sram} $sram_groups {
  dict set groups $name [list [get_pins $sram/clk] [get_pins clkbuf_$name/A] \
    [clock_location [$design findInst clkbuf_$name]] [expr {-$cts(sram_lead)}]]
}
clock_balance_leaves $trees

# The aim lies a little above the latest group, so that every group gets a buffer to trim,
# and no earlier than the tiles' own latency allows.
set target 0.0
dict for {name group} $groups {
  set target [expr {max($target, [clock_mean [lindex $group 0]] - [lindex $group 3])}]
}
set target [expr {$target + $cts(balance_margin)}]
set aims [dict map {name group} $groups { expr {$target + [lindex $group 3]} }]
puts [format "clock: groups aim at %.1f ps" $target]
clock_balance $groups $aims
clock_report $groups $aims

# AXI CLOCK BALANCE
# The AXI registers meet the mean of the clk registers in u_regs.
set regs_pins {}
dict for {name group} $groups {
  foreach pin [lindex $group 0] { if {[string match u_regs.* [get_full_name $pin]]} { lappend regs_pins $pin } }
}
clock_balance_leaves [list [$axi_root getName]]
set axi_group [dict create axi_clk [list [clock_flop_pins [$axi_root getName]] net:[$axi_root getName] \
  [clock_location [$design findInst clkbuf_axi_root]] 0]]
set axi_aim [dict create axi_clk [clock_mean $regs_pins]]
clock_balance $axi_group $axi_aim
clock_report $axi_group $axi_aim

# TRUNK
# The trunk keeps its cells: repair would otherwise resize them on one branch alone. The tiles'
# and SRAMs' own buffers keep theirs, which their aims were met with.
set_dont_touch [get_cells {clkbuf_trunk_* clkbuf_tap_* clkbuf_tile* clkbuf_sram_*}]
set_propagated_clock [all_clocks]
