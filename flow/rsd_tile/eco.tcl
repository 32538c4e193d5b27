# SPARE CELLS
# Groups of spare gates on a regular grid, for metal-only fixes. Their inputs are tied low and
# they are kept from repair. Flops are left out: a dont_touch flop stops the tree builder.
set spare_masters {NAND2x1 NOR2x1 AOI22x1 OAI22x1 INVx2 BUFx4}
set spare_columns 6
set spare_rows 3

set block [ord::get_db_block]
set core [$block getCoreArea]
set tie [[ord::get_db] findMaster [lindex $kit_tie_low 0]]
set group 0
set spares {}
for {set row 0} {$row < $spare_rows} {incr row} {
  for {set column 0} {$column < $spare_columns} {incr column} {
    set x [expr {[$core xMin] + round(($column + 0.5) * [$core dx] / $spare_columns)}]
    set y [expr {[$core yMin] + round(($row + 0.5) * [$core dy] / $spare_rows)}]
    set low [odb::dbNet_create $block spare_${group}_low]
    set tie_cell [odb::dbInst_create $block $tie spare_${group}_tie]
    [$tie_cell findITerm [lindex $kit_tie_low 1]] connect $low
    $tie_cell setLocation $x $y
    $tie_cell setPlacementStatus PLACED
    foreach name $spare_masters {
      set cell [odb::dbInst_create $block [[ord::get_db] findMaster ${name}_ASAP7_75t_L] spare_${group}_$name]
      foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $low }
      }
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      lappend spares spare_${group}_$name
    }
    incr group
  }
}

# global_connect leaves dont_touch cells alone, so the supplies come first.
connect_supplies
set_dont_touch [get_cells $spares]
puts "spares: $group groups of [llength $spare_masters] gates"
