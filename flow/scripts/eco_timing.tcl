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

# ENDPOINTS UNDER THE LIMIT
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

set name $build/reports/$stage.eco.$check.$mode.$corner
set file [open $name.txt w]
puts $file [list worst $worst]
foreach miss $misses { puts $file [list miss {*}$miss] }
close $file
report_checks -path_delay $delay -group_path_count 5 -format full_clock_expanded -digits 1 > $name.paths.txt

puts [format "eco: %s %s %s %s, worst slack %.1f ps, %d endpoints under %s ps" \
  $stage $check $mode $corner $worst [llength $misses] $limit]
