source flow/lib/session.tcl
set stage $::env(STAGE)
set mode $::env(MODE)
set corner $::env(CORNER)
open_stage $stage [list $corner]
set parasitics [read_stage_timing $stage $mode $corner]
set free {}
if {$mode eq "func"} {
  set free [format "with test inputs free, worst setup %.1f ps, worst hold %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  hold_test_inputs
}

set name $build/reports/$stage.$mode.$corner
utl::redirectFileBegin $name.txt
puts "$stage, mode $mode, corner $corner, $parasitics"
if {[info exists ::held_inputs] && [llength $::held_inputs]} { puts "[join $::held_inputs { and }] held at 0; $free" }
report_tns -digits 1
report_wns -digits 1
report_tns -min -digits 1
report_wns -min -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
check_setup -verbose -unconstrained_endpoints -no_clock
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout input_pin} -digits 1
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1
utl::redirectFileEnd

report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 \
  -format json > $name.paths.json
exec python3 flow/scripts/paths.py $name.paths.json > $name.paths.txt
set summary {}
foreach pattern {{^wns max} {^tns max} {^wns min} {^tns min}} {
  regexp -line "$pattern.*\$" [exec cat $name.txt] line
  lappend summary $line
}
if {$free ne ""} { lappend summary $free }
puts "$stage $mode $corner: [join $summary {, }]"
