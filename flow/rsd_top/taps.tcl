# TAP SPREAD (review W10)
# The H-tree's six tap points, read by the ECO stage's measurement on extracted wires.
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
