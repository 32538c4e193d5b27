source flow/lib/settings.tcl
set build $::env(BUILD_DIR)
set stage $::env(STAGE)
read_db $build/$stage.odb
set block [ord::get_db_block]

# BOXES BY KIND
# Flops keep their unit's name through synthesis, logic gates do not.
set file [open $build/$stage.boxes w]
set die [$block getDieArea]
puts $file "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    set kind [expr {[string match u_tile* $name] ? "tile" : "sram"}]
  } elseif {[string match TAPCELL* [$master getName]]} {
    set kind tap
  } elseif {[regexp {^(input|output)\d+$} $name]} {
    set kind port_buffer
  } elseif {[regexp {^u_(history|ring_stage|axi|regs)} $name -> unit]} {
    set kind [string map {ring_stage ring} $unit]
  } else {
    set kind logic
  }
  set box [$inst getBBox]
  puts $file "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] { puts $file "fence [$box xMin] [$box yMin] [$box xMax] [$box yMax]" }
}
close $file

file mkdir $build/reports
exec klayout -b -r flow/scripts/picture.py -rd boxes=$build/$stage.boxes -rd png=$build/reports/$stage.png
file delete $build/$stage.boxes
puts "picture: $build/reports/$stage.png, [file size $build/reports/$stage.png] bytes"
