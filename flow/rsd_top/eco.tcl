# SPARE CELLS
# A group of spare gates in the spine above and below the SRAMs of every column, for
# metal-only fixes. Their inputs are tied low and they are kept from repair. Flops are left
# out: a dont_touch flop stops the tree builder.
set spare_masters {NAND2x1 NOR2x1 AOI22x1 OAI22x1 INVx2 BUFx4}

set design [ord::get_db_block]
set columns {}
foreach inst [$design getInsts] {
  set box [$inst getBBox]
  if {[regexp {^u_tile[0-3]$} [$inst getName]]} {
    lappend columns [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]]
  } elseif {[regexp {^u_tile[4-7]$} [$inst getName]]} {
    set spine_low [$box yMax]
  } elseif {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    set sram_low [$box yMin]
    set sram_high [$box yMax]
  }
}

set tie [[ord::get_db] findMaster [lindex $kit_tie_low 0]]
set group 0
set spares {}
foreach column $columns {
  lassign $column x spine_high
  foreach y [list [expr {($sram_high + $spine_high) / 2}] [expr {($spine_low + $sram_low) / 2}]] {
    set low [odb::dbNet_create $design spare_${group}_low]
    set tie_cell [odb::dbInst_create $design $tie spare_${group}_tie]
    [$tie_cell findITerm [lindex $kit_tie_low 1]] connect $low
    $tie_cell setLocation $x $y
    $tie_cell setPlacementStatus PLACED
    foreach name $spare_masters {
      set cell [odb::dbInst_create $design [[ord::get_db] findMaster ${name}_ASAP7_75t_L] spare_${group}_$name]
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
