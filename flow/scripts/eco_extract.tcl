source flow/lib/session.tcl
set stage $::env(STAGE)
set corners $::env(CORNERS)
open_stage $stage [lrange $corners 0 0]

# Extraction changes the wires, and a detailed route after it fails (DRT-0206), so this session
# never saves the database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/$stage.spef

# The kit has one set of extraction rules, so every corner gets the same SPEF.
foreach corner $corners { file copy -force $build/$stage.spef $build/$stage.$corner.spef }
file delete $build/$stage.spef
puts "eco: $stage extracted for [join $corners {, }]"
