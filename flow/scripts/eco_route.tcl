source flow/lib/session.tcl
open_stage $::env(STAGE_IN) [list $::env(CORNER)]

# WIRES=all routes every signal net again along the saved guides. The stage asks for it when a
# detailed route on the routed database stopped with DRT-1231 on nets that were not edited.
if {$::env(WIRES) eq "all"} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  puts "eco: wires of all $count routed signal nets removed"
}

# DETAILED ROUTE
utl::teeStringBegin
detailed_route -droute_end_iter $eco(end_iteration) -output_drc $build/reports/5_eco.drc.rpt -verbose 1
set log [utl::teeStringEnd]
if {![regexp {.*Number of violations = (\d+)} $log -> violations]} {
  error "eco: the router's log gives no number of violations"
}
set length unknown
regexp {Total wire length = ([\d.]+)} $log -> length
puts "eco: $violations violations, wire length $length um"
if {$violations != 0} { error "eco: $violations routing violations remain, see $build/reports/5_eco.drc.rpt" }
if {![design_is_routed -verbose]} { error "eco: nets are left unrouted" }

connect_supplies
check_supplies
save_stage $::env(STAGE_OUT)
