source flow/lib/session.tcl
set stage $::env(STAGE)
set mode $::env(MODE)
set corner $::env(CORNER)
open_stage $stage [list $corner]
read_constraints $mode
set_parasitics
estimate_parasitics -placement

set name $build/reports/$stage.$mode.$corner
utl::redirectFileBegin $name.txt
puts "$stage, mode $mode, corner $corner, placement parasitics"
report_tns -digits 1
report_wns -digits 1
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
puts "$stage $mode $corner: [exec grep -m1 "^wns" $name.txt], [exec grep -m1 "^tns" $name.txt]"
