source flow/lib/session.tcl
file mkdir $build/logs
file delete $build/5_eco.odb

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
    if {[string match "eco: *" $line]} { puts $line }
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
  foreach kind {hold setup} {
    lassign [worst $result $kind] slack corner mode
    lappend parts [format "worst %s %.1f ps at %s (%s)" $kind $slack $corner $mode]
  }
  return [join $parts ", "]
}

set result [measure 5_route]
set before $result

if {![llength [misses $result hold]] && ![llength [misses $result setup]]} {
  file copy -force $build/5_route.odb $build/5_eco.odb.tmp
  file rename -force $build/5_eco.odb.tmp $build/5_eco.odb
  lassign [worst $result hold] hold hold_corner
  lassign [worst $result setup] setup setup_corner
  puts [format "eco: nothing to fix, worst hold %.1f ps at %s, worst setup %.1f ps at %s" \
    $hold $hold_corner $setup $setup_corner]
  exit
}

# ROUNDS
# Setup comes first, so that the hold round sees the paths that setup repair left.
set stage 5_route
set round 0
foreach kind {setup hold} {
  set pins [misses $result $kind]
  if {![llength $pins]} continue
  incr round
  set corner [lindex [worst $result $kind] 1]
  puts "eco: round $round, $kind repair at $corner for [llength $pins] endpoints"

  run_session $round.repair eco_repair [list TASK $kind CORNER $corner STAGE_IN $stage STAGE_OUT 5_eco_${round}_placed]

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
# Hold may stay under its margin, but never under 0, and setup must not miss.
lassign [worst $result hold] hold hold_corner hold_mode
lassign [worst $result setup] setup setup_corner setup_mode
puts "eco: [llength [misses $result hold]] hold endpoints left under $eco(hold_margin) ps"
if {$setup < 0} {
  error [format "eco: setup misses at %s after the ECO, worst %.1f ps (%s)" $setup_corner $setup $setup_mode]
}
if {$hold < 0} {
  error [format "eco: hold misses at %s after the ECO, worst %.1f ps (%s)" $hold_corner $hold $hold_mode]
}
file rename -force $build/$stage.odb $build/5_eco.odb
puts "eco: $stage saved as 5_eco"
