source flow/lib/session.tcl

set lefs [list $kit_tech_lef [kit_lef LVT] [kit_lef SLVT]]
set layouts [list [kit_gds LVT] [kit_gds SLVT]]
if {[info exists macros(lef)]} { lappend lefs {*}$macros(lef) }
if {[info exists layout(macros)]} { lappend layouts {*}$layout(macros) }
foreach file [concat $lefs $layouts] {
  if {![file exists $file]} { error "gds: $file is missing" }
}

set out $build/6_final.gds
exec klayout -b -r flow/scripts/stream.py -rd tech=$kit_dir/KLayout/asap7.lyt -rd def_file=$build/6_final.def \
  -rd lefs=[join [lmap file $lefs {file normalize $file}]] -rd layouts=[join [lmap file $layouts {file normalize $file}]] \
  -rd allow_empty=$kit_gds_allow_empty -rd top=$synth(top) -rd out=$build/6_final.tmp.gds >@ stdout 2>@ stderr
file rename -force $build/6_final.tmp.gds $out
puts "gds: $out, [file size $out] bytes"
