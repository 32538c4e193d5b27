source flow/lib/session.tcl
open_stage 5_eco $final(corners)

# FILL
# Each flavour needs fill of its own implant.
set fillers {}
foreach flavour {LVT SLVT} {
  foreach size {FILLER FILLERxp5} { lappend fillers ${size}_ASAP7_75t_$kit_tag($flavour) }
}
filler_placement $fillers
check_placement
connect_supplies
check_supplies
foreach net {VDD VSS} { check_power_grid -net $net }

# NAMES
# Verilog gives nets and instances one namespace. insert_buffer names a new cell and its net
# alike (route_hold8851 in run tile-route-7, which the sign-off's netlist reader refused), so a
# net that bears an instance's name gets the suffix _net.
set names_block [ord::get_db_block]
set renamed 0
foreach net [$names_block getNets] {
  set name [$net getName]
  if {[$names_block findInst $name] ne "NULL"} {
    set new ${name}_net
    while {[$names_block findNet $new] ne "NULL"} { append new _ }
    $net rename $new
    incr renamed
  }
}
puts "final: $renamed nets renamed that bore an instance's name"

# DATABASE, DEF AND NETLIST
# These come before extraction, which drops the router's patches.
save_stage 6_final
write_def $build/6_final.def
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
  }
  if {!$signals} { lappend physical [$master getName] }
}
# One entry for each master: with one for each instance, the count of cells further down took
# over an hour at the top (run top-route-2).
set physical [lsort -unique $physical]
write_verilog -remove_cells $physical $build/6_final.v

# PARASITICS
# The kit has one set of extraction rules, so every corner gets the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner $kit_corners { file copy -force $build/6_final.spef $build/6_final.$corner.spef }
file delete $build/6_final.spef

# STATIC IR DROP
# A first look with an assumed activity; sign-off measures it with the workload.
read_built_constraints func
read_spef $build/6_final.[lindex $final(corners) 0].spef

# The platform gives M8 and M9 no resistance, which stops the analysis where they carry straps.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_power_activity -input -activity $final(activity)
foreach net {VDD VSS} {
  utl::teeStringBegin
  analyze_power_grid -net $net -corner [lindex $final(corners) 0] -error_file $build/reports/6_final.$net.ir.rpt
  set log [utl::teeStringEnd]
  regexp {Percentage drop\s*:\s*(\S+)} $log -> drop
  puts "final: $net static drop $drop% at input activity $final(activity)"
}

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ni $physical} { incr count }
}
puts "final: $count cells besides fill and taps"
hold_test_inputs
report_stage 6_final
