source flow/lib/session.tcl
set stage $::env(STAGE)
set check $::env(CHECK)
set mode $::env(MODE)
set corner $::env(CORNER)
open_stage $stage [list $corner]

# CONSTRAINTS AND PARASITICS
# Sign-off's func mode adds its own SDC, which holds the test inputs at 0.
read_built_constraints $mode
if {$mode eq "func"} { read_constraints func.signoff }
set_parasitics
set spef $build/$stage.$corner.spef
if {![file exists $spef]} { error "eco: $spef is missing" }
read_spef $spef
budgets_on_parasitics $mode [list read_spef $spef]

# ENDPOINTS UNDER THE LIMIT
# For slew, the pins over their limit, with the limit less the pin's slew as the slack, in ps
# (the SDC's unit).
# The report is read line by line, and its count must equal the tool's own count of misses.
proc slew_misses {name} {
  set count [sta::max_slew_violation_count]
  set file $name.slew.txt
  utl::redirectFileBegin $file
  report_check_types -max_slew -violators -digits 3
  utl::redirectFileEnd
  set misses {}
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {![string match *VIOLATED* $line]} continue
    if {![regexp {^\s*(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+\(VIOLATED\)\s*$} $line -> pin limit slew slack]} {
      error "eco: $file: line not understood: $line"
    }
    lappend misses [list $pin $slack]
  }
  close $handle
  if {[llength $misses] != $count} {
    error "eco: $file lists [llength $misses] slew misses, the tool counts $count"
  }
  return $misses
}

set name $build/reports/$stage.eco.$check.$mode.$corner
if {$check eq "taps"} {
  # The spread of the clock tree's tap points (the level's own taps.tcl, review W10) against
  # eco(tap_limit): each point is a miss while the spread exceeds the limit, with the limit less
  # the spread as its slack.
  source flow/$block/taps.tcl
  set limit $eco(tap_limit)
  set spread [tap_spread]
  set worst [expr {$limit - $spread}]
  set misses {}
  if {$spread > $limit} {
    foreach point $tap_points { lappend misses [list $point $worst] }
  }
  tap_report "$stage at $corner"
} elseif {$check eq "balance"} {
  # A second clock against its reference registers (eco(balance_clock)): one miss, named after
  # the clock, while the two stand more than eco(balance_limit) ps apart.
  source flow/scripts/clock_balance.tcl
  set limit $eco(balance_limit)
  set deficit [balance_deficit]
  set worst [expr {$limit - abs($deficit)}]
  set misses {}
  if {$worst < 0} { lappend misses [list [lindex $eco(balance_clock) 0] $worst] }
  puts [format "eco: %s at %s, %s registers %.1f ps before %s" $stage $corner [lindex $eco(balance_clock) 0] \
    $deficit [lindex $eco(balance_clock) 2]]
} elseif {$check eq "slew"} {
  set limit 0
  set misses [slew_misses $name]
  set worst 1e30
  foreach miss $misses { set worst [expr {min($worst, [lindex $miss 1])}] }
  # With no pin over, the worst slack is that of the pin nearest its limit.
  if {![llength $misses]} { set worst [sta::max_slew_check_slack] }
} else {
  if {$check eq "hold"} {
    set delay min
    set limit $eco(hold_margin)
  } elseif {$check eq "setup"} {
    set delay max
    set limit 0
  } else {
    error "eco: unknown check $check"
  }
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $delay]]
  set misses {}
  foreach end [find_timing_paths -path_delay $delay -slack_max $limit -group_path_count 100000 \
                 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set slack [get_property $end slack]
    if {$slack < $limit} { lappend misses [list [get_full_name [get_property $end endpoint]] $slack] }
  }
}

set file [open $name.txt w]
puts $file [list worst $worst]
foreach miss $misses { puts $file [list miss {*}$miss] }
close $file
if {$check in {setup hold}} {
  report_checks -path_delay $delay -group_path_count 5 -format full_clock_expanded -digits 1 > $name.paths.txt
}

puts [format "eco: %s %s %s %s, worst slack %.1f ps, %d endpoints under %s ps" \
  $stage $check $mode $corner $worst [llength $misses] $limit]
