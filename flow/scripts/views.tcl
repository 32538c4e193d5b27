source flow/lib/session.tcl
set stage $::env(STAGE)
set corner $::env(CORNER)
open_stage $stage [list $corner]

# The SDC leaves out its drivers when this is set.
set ::timing_views 1
set parasitics [read_stage_timing $stage func $corner]

file mkdir $build/views
write_timing_model -library_name ${block}_$corner -cell_name $block $build/views/${block}_$corner.lib
if {$corner eq [lindex $kit_corners 0]} {
  write_abstract_lef -bloat_occupied_layers $build/views/$block.lef
}
puts "views: $block $corner from $stage, $parasitics"
