# TAP BALANCE ON THE GLOBAL ROUTE (review W10)
# The tree stage balances the H-tree on the estimate of an M5 wire, but the global router picks
# each trunk net's layers: in run top-route-5 it put both east branches on M4 and M5 and the
# west ones on M6 and M7, and on its wires the six tap points spread over 34.3 ps at SS. Each
# tap point's three tap buffers therefore get one buffer in front of them, whose size is chosen
# on the global route's parasitics so that every point's arrival comes nearest to that of the
# latest point. route.tcl sources this file where route(tap_cells) is set, after the repairs
# and the last legalisation: it inserts the buffers in an incremental route of their own and
# sizes them on the wires that it leaves. Balanced before the repairs, the points spread
# again by the stage's end (1.2 ps, then 18.3 ps at SS, run top-route-6): the legaliser moved
# the ring points' buffers 25 um, and the incremental route put a trunk net on other layers.

set tap_points {column0 ring1 column1 column2 ring2 column3}

# The tap buffers of a point
proc tap_pins {point} {
  set pins {}
  foreach kind {regs gates tiles} {
    set pin [get_pins -quiet clkbuf_tap_${point}_$kind/A]
    if {[llength $pin]} { lappend pins $pin }
  }
  if {![llength $pins]} { error "taps: no tap buffers at $point" }
  return $pins
}

# Mean of the latest arrival (the slowest corner loaded) at a point's tap buffers, in ps
proc tap_arrival {point} {
  set sum 0.0
  set pins [tap_pins $point]
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} { error "taps: no arrival at [get_full_name $pin]" }
    set sum [expr {$sum + $arrival}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc tap_spread {} {
  set times [lmap point $::tap_points { tap_arrival $point }]
  return [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
}

proc tap_report {label} {
  set text {}
  foreach point $::tap_points { lappend text [format "%s %.1f" $point [tap_arrival $point]] }
  puts [format "taps: %s, spread %.1f ps (%s)" $label [tap_spread] [join $text {, }]]
}

# A buffer in front of each point's tap buffers, of the widest size in cells, so that any
# other size later fits its place.
proc tap_insert {cells} {
  set block [ord::get_db_block]
  # insert_buffer legalises each new buffer through the detailed placer, whose grid a route
  # session that has not yet legalised lacks: there it stopped with a floating-point exception
  # in Opendp::pointOffMacro (run top-route-6, first try). A detailed placement of the legal
  # design sets the grid up; its report shows that it moved nothing.
  if {[info exists ::route(max_displacement)]} {
    detailed_placement -max_displacement $::route(max_displacement)
  } else {
    detailed_placement
  }
  set widest [lindex $cells end]
  set buffers [dict create]
  foreach point $::tap_points {
    set pins [tap_pins $point]
    # The new buffer is asked for at the mean of its loads.
    set xs {}
    set ys {}
    foreach pin $pins {
      set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }
    set unit [$block getDbUnitsPerMicron]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] / $unit}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] / $unit}]
    # The tree stage keeps its tap buffers from repair; the new buffer goes in between.
    set taps [get_cells -of_objects $pins]
    unset_dont_touch $taps
    insert_buffer -buffer_cell $widest -load_pins $pins -location [list $x $y] \
      -buffer_name clkbuf_tapdelay_$point -net_name clknet_tapdelay_$point
    set_dont_touch $taps
    # insert_buffer takes the name as a prefix: the new buffer is the tap buffers' driver.
    set driver ""
    foreach iterm [[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getName] }
    }
    if {![string match clkbuf_tapdelay_$point* $driver]} { error "taps: no new buffer in front of $point ($driver)" }
    dict set buffers $point $driver
  }
  # insert_buffer leaves each new buffer where it was asked for, on its loads (check_placement
  # found 7 overlaps, a session outside the flow on run top-route-5's global route): the
  # legaliser gives them sites before the route, and the sizes are chosen there.
  if {[info exists ::route(max_displacement)]} {
    detailed_placement -max_displacement $::route(max_displacement)
  } else {
    detailed_placement
  }
  check_placement
  return $buffers
}

# A size change on estimated parasitics. replace_cell drops the estimate of the net into the
# changed cell (a session outside the flow on the tile's global route of run top-route-9 read
# one such net's wire capacitance as 0.45 fF before and 0 after), so that with global-route
# estimates every size read the trunk's last wire as absent: run top-route-8 read its balance
# as 1.5 ps so, where a new estimate of its saved global route read 32.0 ps and its routed top
# 18.5 ps. Estimating the two nets of the changed cell alone (est::estimate_parasitic_net) still
# disagreed: 2.2 ps of spread after sizing, 22.9 ps on a new estimate of every net (run
# top-route-9, first try). Each size is therefore read on a new estimate of every net.
# Extracted parasitics survive replace_cell (the same session with the tile's SPEF) and need
# nothing.
proc tap_replace {inst cell reestimate} {
  replace_cell $inst $cell
  if {$reestimate} { estimate_parasitics -global_routing }
  sta::delays_invalid
}

# Each round takes, point by point, the size that comes nearest to the latest point's arrival
# with its fastest size. A size change keeps the buffer's origin, and every size is at most as
# wide as the inserted one, so nothing is moved or routed again. REESTIMATE is 1 where the
# parasitics are estimates.
proc tap_size {buffers cells rounds reestimate} {
  sta::delays_invalid
  tap_report "before sizing"
  for {set round 1} {$round <= $rounds} {incr round} {
    # Each point's arrival with each size, the other points as they are
    set table [dict create]
    foreach point $::tap_points {
      set inst [dict get $buffers $point]
      set now [get_property [get_cells $inst] ref_name]
      foreach cell $cells {
        tap_replace $inst $cell $reestimate
        dict set table $point $cell [tap_arrival $point]
      }
      tap_replace $inst $now $reestimate
    }
    set target 0.0
    foreach point $::tap_points {
      set target [expr {max($target, [tcl::mathfunc::min {*}[dict values [dict get $table $point]]])}]
    }
    foreach point $::tap_points {
      set best {}
      dict for {cell arrival} [dict get $table $point] {
        set error [expr {abs($arrival - $target)}]
        if {![llength $best] || $error < [lindex $best 0]} { set best [list $error $cell] }
      }
      tap_replace [dict get $buffers $point] [lindex $best 1] $reestimate
    }
    tap_report [format "round %d, aim %.1f ps" $round $target]
  }
  # The supplies come before the mark: global_connect skips cells marked dont_touch, and the
  # buffers reached the final stage with open supply pins (run top-route-7).
  connect_supplies
  set_dont_touch [get_cells [dict values $buffers]]
  foreach point $::tap_points {
    set inst [dict get $buffers $point]
    set box [[[ord::get_db_block] findInst $inst] getBBox]
    puts [format "taps: %s behind %s at %.2f %.2f um" $point [get_property [get_cells $inst] ref_name] \
      [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
  }
}
