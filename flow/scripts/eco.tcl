source flow/lib/session.tcl
file mkdir $build/logs
file delete $build/5_eco.odb
# The stage takes the routed database after the threshold-voltage swaps.
set input 5_swap

# Each session loads one corner, as sign-off does, because a session with SS and FF loaded
# misreads hold at the top's tile pins. Its log is kept and its summary lines are printed.
proc run_session {name script settings} {
  set log $::build/logs/5_eco.$name.log
  set assignments [list BLOCK=$::block BUILD_DIR=$::build THREADS=$::env(THREADS)]
  foreach {key value} $settings { lappend assignments $key=$value }
  set failed [catch {
    exec env {*}$assignments openroad -no_init -no_splash -threads $::env(THREADS) -exit \
      flow/scripts/$script.tcl >& $log
  }]
  set text [exec cat $log]
  foreach line [split $text \n] {
    if {[string match "eco: *" $line] || [string match "taps: *" $line]} { puts $line }
  }
  if {$failed} {
    puts [join [lrange [split $text \n] end-25 end] \n]
    error "eco: session $name failed, see $log"
  }
  return $log
}

# MEASUREMENT
# For each entry of eco(checks), the worst slack and the endpoints under the check's limit
proc measure {stage} {
  set corners {}
  foreach check $::eco(checks) { lappend corners [lindex $check 2] }
  run_session $stage.extract eco_extract [list STAGE $stage CORNERS [lsort -unique $corners]]

  set result {}
  foreach check $::eco(checks) {
    lassign $check kind mode corner
    run_session $stage.$kind.$mode.$corner eco_timing [list STAGE $stage CHECK $kind MODE $mode CORNER $corner]
    set file $::build/reports/$stage.eco.$kind.$mode.$corner.txt
    set worst {}
    set misses {}
    foreach line [split [string trim [exec cat $file]] \n] {
      switch -- [lindex $line 0] {
        worst { set worst [lindex $line 1] }
        miss { lappend misses [lrange $line 1 2] }
        default { error "eco: $file: line not understood: $line" }
      }
    }
    if {![string is double -strict $worst]} { error "eco: $file gives no worst slack" }
    dict set result $check [dict create worst $worst misses $misses]
  }
  return $result
}

proc misses {result kind} {
  set pins {}
  dict for {check values} $result {
    if {[lindex $check 0] eq $kind} {
      foreach miss [dict get $values misses] { lappend pins [lindex $miss 0] }
    }
  }
  return [lsort -unique $pins]
}

proc worst {result kind} {
  set lowest {}
  dict for {check values} $result {
    lassign $check check_kind mode corner
    if {$check_kind ne $kind} continue
    set slack [dict get $values worst]
    if {$lowest eq "" || $slack < [lindex $lowest 0]} { set lowest [list $slack $corner $mode] }
  }
  return $lowest
}

proc summary {result} {
  set parts {}
  foreach kind {taps balance slew hold setup} {
    if {![llength [worst $result $kind]]} continue
    lassign [worst $result $kind] slack corner mode
    lappend parts [format "worst %s %.1f ps at %s (%s)" $kind $slack $corner $mode]
  }
  return [join $parts ", "]
}

# With nothing to fix, the stage's database is a copy of its input. The copy keeps the input's
# date, which left 5_eco.odb older than its stamp and had make run the tile's ECO stage again
# at every call (run top-route-13), so it is dated now.
proc copy_input {} {
  file copy -force $::build/$::input.odb $::build/5_eco.odb.tmp
  file mtime $::build/5_eco.odb.tmp [clock seconds]
  file rename -force $::build/5_eco.odb.tmp $::build/5_eco.odb
}

set result [measure $input]
set before $result
# The tap spread is measured and reported, never repaired here. Resizing a tap point's buffer
# had its trunk net routed again: in run top-route-10 the ECO took clknet_trunk_west2b from 196
# to 807 steps of wire on M2 to M5 and left ring 1 and column 1 21 and 17 ps late.
set kinds {balance slew setup hold}

proc any_misses {result} {
  foreach kind $::kinds {
    if {[llength [misses $result $kind]]} { return 1 }
  }
  return 0
}

if {![any_misses $result]} {
  copy_input
  puts "eco: nothing to fix, [summary $result]"
  exit
}

# ROUNDS
# Each round repairs one corner in one session at that corner alone, then routes the changed
# nets once and measures again. A round takes the first corner, in the order of eco(checks),
# that has misses and no round yet; once each such corner has had its round, the first with
# misses again. Within a round slew comes first, then setup, then hold, so that hold repair
# sees the paths that the others left. A clock balance, which moves every register of its
# clock, comes before them all and brings hold repair at its corner into the round: in run
# top-route-12 the balance of the SS round put axi_clk 12.9 ps after u_regs once extracted,
# and 4 endpoints u_regs to u_axi missed hold at SS by up to 9.8 ps, which the FF round did
# not read.
proc round_tasks {result corner} {
  set tasks {}
  set counts {}
  foreach kind $::kinds {
    set pins {}
    dict for {check values} $result {
      lassign $check check_kind mode check_corner
      if {$check_kind eq $kind && $check_corner eq $corner} {
        foreach miss [dict get $values misses] { lappend pins [lindex $miss 0] }
      }
    }
    set pins [lsort -unique $pins]
    if {[llength $pins]} {
      lappend tasks $kind
      lappend counts "[llength $pins] $kind"
    }
  }
  if {"balance" in $tasks && "hold" ni $tasks} { lappend tasks hold }
  return [list $tasks $counts]
}

set corners {}
foreach check $eco(checks) {
  set corner [lindex $check 2]
  if {$corner ni $corners} { lappend corners $corner }
}
set stage $input
set round 0
set repaired {}
while 1 {
  set open {}
  foreach corner $corners {
    lassign [round_tasks $result $corner] tasks counts
    if {[llength $tasks]} { lappend open $corner }
  }
  if {![llength $open]} break
  set fresh [lmap corner $open { if {$corner in $repaired} continue; set corner }]
  set corner [lindex [if {[llength $fresh]} { set fresh } else { set open }] 0]
  lassign [round_tasks $result $corner] tasks counts
  if {$round >= $eco(max_rounds)} {
    foreach corner $open {
      lassign [round_tasks $result $corner] tasks counts
      puts "eco: no round at $corner for [join $counts {, }] endpoints: eco(max_rounds) is $eco(max_rounds)"
    }
    break
  }
  incr round
  lappend repaired $corner
  puts "eco: round $round at $corner, repair of [join $counts {, }] endpoints"

  run_session $round.repair eco_repair [list TASKS $tasks CORNER $corner STAGE_IN $stage STAGE_OUT 5_eco_${round}_placed]

  set route_settings [list CORNER $corner STAGE_IN 5_eco_${round}_placed STAGE_OUT 5_eco_$round]
  if {[catch {run_session $round.route eco_route [concat $route_settings WIRES changed]} message]} {
    if {![string match *DRT-1231* [exec cat $build/logs/5_eco.$round.route.log]]} { error $message }
    puts "eco: DRT-1231 in round $round, every signal net routed again"
    run_session $round.route_all eco_route [concat $route_settings WIRES all]
  }

  set stage 5_eco_$round
  set result [measure $stage]
}

puts "eco: before, [summary $before]"
puts "eco: after, [summary $result]"

# VERDICT
# What the rounds leave is listed, and sign-off judges it. The stage fails only where a kind's
# worst slack came out worse than before the rounds by more than the reports' 0.1 ps: in run
# top-route-13 the same shift-mode hold endpoint read -12.2 ps before and after the rounds, a
# little less after them in the last digits, and the stage stopped.
set noise 0.1
foreach kind $kinds {
  set left [llength [misses $result $kind]]
  lassign [worst $result $kind] slack corner mode
  lassign [worst $before $kind] slack_before
  if {![llength $slack]} continue
  puts [format "eco: %d %s endpoints left under the limit, worst %.1f ps at %s (%s)" $left $kind $slack $corner $mode]
  if {$slack < $slack_before - $noise && $slack < 0} {
    error [format "eco: %s came out worse than before the rounds, %.1f against %.1f ps" $kind $slack $slack_before]
  }
}
if {$stage eq $input} {
  copy_input
} else {
  file rename -force $build/$stage.odb $build/5_eco.odb
}
puts "eco: $stage saved as 5_eco"
