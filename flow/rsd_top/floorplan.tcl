# MACROS BY QUERY
set design [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set tiles [dict create]
set srams [dict create]
foreach inst [$design getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "rsd_tile" && [regexp {^u_tile(\d+)$} [$inst getName] -> channel]} {
    dict set tiles $channel $inst
  } elseif {$master eq "fakeram7_64x256" && [regexp {^u_history(\d+)\.} [$inst getName] -> channel]} {
    dict set srams $channel $inst
  }
}
if {[dict size $tiles] != 8 || [dict size $srams] != 8} {
  error "found [dict size $tiles] tiles and [dict size $srams] SRAMs, expected 8 of each"
}
proc microns {value} { return [expr {double($value) / $::dbu}] }
set tile_master [[dict get $tiles 0] getMaster]
set sram_master [[dict get $srams 0] getMaster]
set tile_width [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]
set sram_width [microns [$sram_master getWidth]]
set sram_height [microns [$sram_master getHeight]]

# OUTLINE
# Four tiles in a row with channels between them and a strip of rows on every side. The
# channel is the widest within its limit that keeps the tile pitch a whole number of M5
# strap pitches, so that the top's straps stand at the same place over every tile.
set row_height 0.27
set strip $floorplan(strip)
set strap_pitch $floorplan(strap_pitch)
set tile_pitch [expr {$strap_pitch * floor(($tile_width + $floorplan(channel_limit)) / $strap_pitch)}]
set channel [expr {round(($tile_pitch - $tile_width) * $dbu) / double($dbu)}]
set die_width [expr {2 * $strip + 4 * $tile_width + 3 * $channel}]
set spine_target [expr {$die_width / $floorplan(aspect) - 2 * ($strip + $tile_height)}]
set spine [expr {2 * $row_height * round($spine_target / (2 * $row_height))}]
set die_height [expr {2 * ($strip + $tile_height) + $spine}]
puts [format "floorplan: tile %.3f x %.3f um, SRAM %.3f x %.3f um" $tile_width $tile_height $sram_width $sram_height]
puts [format "floorplan: tile pitch %.3f um = %d M5 strap pitches of %.2f um, so the channel is %.3f um (at most %.1f)" \
  $tile_pitch [expr {round($tile_pitch / $strap_pitch)}] $strap_pitch $channel $floorplan(channel_limit)]
puts [format "floorplan: width 2 x %.2f + 4 x %.3f + 3 x %.3f = %.3f um" $strip $tile_width $channel $die_width]
puts [format "floorplan: spine %.3f / %.1f - 2 x (%.2f + %.3f) = %.3f um, %.2f um in whole row pairs" \
  $die_width $floorplan(aspect) $strip $tile_height $spine_target $spine]
puts [format "floorplan: die %.3f x %.3f um, %.3f:1" $die_width $die_height [expr {$die_width / $die_height}]]

# The margin keeps cells from under the pins and the grid off the block's edge.
set margin $floorplan(margin)
initialize_floorplan -site $kit_site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $kit_dir/openRoad/make_tracks.tcl

# TILES
# North row R0, south row MX, so that every tile's outer edge faces the block's edge.
set spine_bottom [expr {$strip + $tile_height}]
set spine_top [expr {$spine_bottom + $spine}]
dict for {channel inst} $tiles {
  set column [expr {$channel % 4}]
  set x [expr {$strip + $column * $tile_pitch}]
  if {$channel < 4} {
    place_macro -macro_name [$inst getName] -location [list $x $spine_top] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $strip] -orientation MX
  }
  $inst setPlacementStatus FIRM
}

# SRAMS
# Column c holds channel c's SRAM at its west end (MY) and channel c+4's at its east end
# (R0), pin edges facing each other across the two history units.
set spine_centre [expr {($spine_bottom + $spine_top) / 2}]
set sram_y [expr {$row_height * round(($spine_centre - $sram_height / 2) / $row_height)}]
dict for {channel inst} $srams {
  set column [expr {$channel % 4}]
  set x [expr {$strip + $column * $tile_pitch}]
  if {$channel < 4} {
    place_macro -macro_name [$inst getName] -location [list $x $sram_y] -orientation MY
  } else {
    place_macro -macro_name [$inst getName] -location [list [expr {$x + $tile_width - $sram_width}] $sram_y] -orientation R0
  }
  $inst setPlacementStatus FIRM
}
puts [format "floorplan: spine %.3f to %.3f um, SRAMs %.3f to %.3f um, centre line %.3f um" \
  $spine_bottom $spine_top $sram_y [expr {$sram_y + $sram_height}] $spine_centre]

# RING FENCES
# Each ring stage is fenced in the spine's gap between two columns' SRAMs: stage 1 between
# columns 0 and 1, stage 2 between columns 2 and 3, a quarter of the width from either edge.
foreach {ring west} {1 0 2 2} {
  set x_min [expr {[[[dict get $tiles $west] getBBox] xMax]}]
  set x_max [expr {[[[dict get $tiles [expr {$west + 1}]] getBBox] xMin]}]
  set region [odb::dbRegion_create $design ring_stage$ring]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x_min [expr {round($spine_bottom * $dbu)}] $x_max [expr {round($spine_top * $dbu)}]
  set group [odb::dbGroup_create $region ring_stage$ring]
  set members 0
  foreach inst [$design getInsts] {
    if {[string match "u_ring_stage$ring.*" [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  puts [format "floorplan: ring stage %d fenced at %.3f to %.3f um (%.0f%% of the width), %d cells" $ring \
    [microns $x_min] [microns $x_max] [expr {100 * [microns [expr {($x_min + $x_max) / 2}]] / $die_width}] $members]
}

# TAPS
# Rows are cut around the macros, with a halo beside the SRAMs' pin edges, and every short
# row beside a macro gets a tap at each end.
lassign $floorplan(halo) halo_x halo_y
tapcell -distance $floorplan(tap_distance) -tapcell_master $kit_tap -endcap_master $kit_tap \
  -halo_width_x $halo_x -halo_width_y $halo_y

# ROWS BESIDE THE TILES
# On the west and east edges the strip beside each tile keeps rows 0.81 um wide between the
# core's edge and the tile's halo. The tile's abstract covers its whole outline on M1 to M6,
# so a cell there can leave only along the strip. The placer put 40 AXI input and hold buffers
# beside tile 0, and their global routes ran north to the block's edge and back through the
# channel: input3218 drove 64 fF to a hold buffer 14 um away, and s_axi_araddr[9] missed setup
# by 161.8 ps (run top-route-7). Those rows and their tap cells are removed.
set tile_x_min [tcl::mathfunc::min {*}[lmap inst [dict values $tiles] {[$inst getBBox] xMin}]]
set tile_x_max [tcl::mathfunc::max {*}[lmap inst [dict values $tiles] {[$inst getBBox] xMax}]]
set spine_bottom_dbu [expr {round($spine_bottom * $dbu)}]
set spine_top_dbu [expr {round($spine_top * $dbu)}]
proc beside_tiles {box} {
  expr {([$box xMax] <= $::tile_x_min || [$box xMin] >= $::tile_x_max)
        && ([$box yMin] >= $::spine_top_dbu || [$box yMax] <= $::spine_bottom_dbu)}
}
set removed_rows 0
foreach row [$design getRows] {
  if {[beside_tiles [$row getBBox]]} {
    odb::dbRow_destroy $row
    incr removed_rows
  }
}
set removed_taps 0
foreach inst [$design getInsts] {
  if {[[$inst getMaster] getName] eq $kit_tap && [beside_tiles [$inst getBBox]]} {
    odb::dbInst_destroy $inst
    incr removed_taps
  }
}
if {!$removed_rows} { error "floorplan: no rows beside the tiles" }
puts "floorplan: $removed_rows rows and $removed_taps tap cells beside the tiles removed"

# POWER GRID
# The M5 straps stand in the gaps of the tile's outer pins, where the tile has its own, so
# that the straps crossing the edge strips leave every pin above a tile free. A pin's centre is
# clear of a pair when it keeps M5's spacing to wide metal (0.072 um) and half a wire width from
# it; at one pitch and a width, the wires from 216 pins stood 0.060 um from a strap (run
# top-route-2). pdngen's offset is the centre of the first strap. The M6 pitch puts one pair in
# the middle of each edge strip.
set tile_box [[dict get $tiles 0] getBBox]
set pin_centres {}
foreach iterm [[dict get $tiles 0] getITerms] {
  if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
  set box [$iterm getBBox]
  if {[$box yMax] == [$tile_box yMax]} { lappend pin_centres [expr {([$box xMin] + [$box xMax]) / 2}] }
}
set strap_width [expr {round(0.12 * $dbu)}]
set pair_width [expr {round((2 * 0.12 + 0.072) * $dbu)}]
set clearance [expr {round((0.072 + 0.012) * $dbu)}]
set pitch_dbu [expr {round($strap_pitch * $dbu)}]
set m5_offset ""
for {set shift 0} {$shift < $pitch_dbu && $m5_offset eq ""} {incr shift [expr {round(0.012 * $dbu)}]} {
  set clash 0
  for {set start [expr {[$tile_box xMin] + $shift}]} {$start < [$tile_box xMax] && !$clash} {incr start $pitch_dbu} {
    foreach centre $pin_centres {
      if {$centre > $start - $clearance && $centre < $start + $pair_width + $clearance} { set clash 1; break }
    }
  }
  if {!$clash} { set m5_offset [expr {fmod([microns [expr {[$tile_box xMin] + $shift + $strap_width / 2}]] - $margin, $strap_pitch)}] }
}
if {$m5_offset eq ""} { error "no M5 strap position clears the tile's pins" }
set m6_pairs [expr {round(($die_height - $strip) / $floorplan(m6_pitch))}]
set m6_pitch [expr {floor(($die_height - $strip) / $m6_pairs * $dbu / 2) * 2 / $dbu}]
set m6_offset [expr {$strip / 2 - (0.288 + 0.096) / 2 - $margin}]
puts [format "floorplan: M5 straps every %.2f um from %.3f um, M6 pairs every %.3f um (%d spans between the strips)" \
  $strap_pitch [expr {$m5_offset + $margin}] $m6_pitch $m6_pairs]

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $m5_offset
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset $m6_offset
# The tiles draw most of the current. M8 and M9 take the widest straps that pdngen allows
# there (2 um) and M7 twice the straps, which took the estimated drop from 11.9% to 3.7%.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.6 -pitch 7.2 -offset 3.0
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.6 -pitch 7.2 -offset 3.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Closer V6 cuts break the deck's via spacing, and closer V8 cuts its wide-via rules.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# The SRAMs' supply pins are M4 rails under the M5 straps, the tiles' are M6 straps under M7.
define_pdn_grid -name sram -macro -cells fakeram7_64x256 -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}
define_pdn_grid -name tile -macro -cells rsd_tile -voltage_domains CORE -halo {0.54 0 0.54 0}
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078
pdngen

# The platform gives M8 and M9 no resistance, which stops any drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# SRAM POWER BANDS
# The ring crosses the SRAMs on M6. Each M6 pair over an SRAM gets a band on M5 and M6 that
# signals may not enter, which keeps room for the via stacks down to the SRAM's M4 rails.
set band_margin [expr {round(0.128 * $dbu)}]
set bands 0
foreach layer {M5 M6} { set tech_layer($layer) [[ord::get_db_tech] findLayer $layer] }
set pairs {}
foreach band [lsort -integer -index 0 [strap_bands M6]] {
  lassign $band low high
  if {[llength $pairs] && $low - [lindex $pairs end 1] < round(0.2 * $dbu)} {
    lset pairs end 1 [expr {max($high, [lindex $pairs end 1])}]
  } else {
    lappend pairs $band
  }
}
dict for {channel inst} $srams {
  set box [$inst getBBox]
  foreach pair $pairs {
    lassign $pair low high
    if {$low < [$box yMin] || $high > [$box yMax]} continue
    incr bands
    foreach layer {M5 M6} {
      set obstruction [odb::dbObstruction_create $design $tech_layer($layer) [$box xMin] \
        [expr {$low - $band_margin}] [$box xMax] [expr {$high + $band_margin}]]
      $obstruction setExceptPGNetsObstruction
    }
  }
}
puts "floorplan: $bands bands over the SRAMs kept clear of signals on M5 and M6"

# PINS, NORTH AND SOUTH
# Each codeword and record port stands straight over the tile pin that it feeds, on the
# block edge behind the strip. Each tile chain's scan ports stand on the same edge, level with
# the tile's scan pins on its spine edge, so that the wire between them crosses the tile on M7:
# from the west edge, the east tiles' scan outputs missed their budget of half a period by up
# to 213 ps at SS in func mode (run top-cts-3, review W7).
# free_track keeps a track's centre one pitch and a width (0.072 um) from a strap; the straps'
# spacing to wide metal asks for 0.084. Each span is widened by the difference.
set spans [lmap span [strap_spans M5] {
  list [expr {[lindex $span 0] - round(0.012 * $dbu)}] [expr {[lindex $span 1] + round(0.012 * $dbu)}]
}]
set pin_size [list 0.024 $floorplan(pin_length)]
set moved 0
set placed 0
set scan_placed 0
foreach channel [lsort -integer [dict keys $tiles]] {
  # free_track keeps a track for one pin, and a south pin may share it with a north pin.
  if {$channel == 4} { array unset ::pin_tracks M5,* }
  set inst [dict get $tiles $channel]
  set box [$inst getBBox]
  set outer [expr {$channel < 4 ? [$box yMax] : [$box yMin]}]
  set y [expr {$channel < 4 ? $die_height - $floorplan(pin_length) / 2 : $floorplan(pin_length) / 2}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] == 0} continue
    set pin [$iterm getBBox]
    if {[$pin yMin] != $outer && [$pin yMax] != $outer} continue
    set target [microns [expr {([$pin xMin] + [$pin xMax]) / 2}]]
    set x [free_track M5 $target $spans]
    if {abs($x - $target) > 0.001} { incr moved }
    foreach bterm [$net getBTerms] {
      place_pin -pin_name [$bterm getName] -layer M5 -location [list $x $y] -pin_size $pin_size -force_to_die_boundary
      incr placed
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![regexp {^scan_(?:in|out)\[} [[$iterm getMTerm] getName]]} continue
    foreach bterm [$net getBTerms] {
      if {![regexp {^scan_(?:in|out)\[(\d+)\]$} [$bterm getName] -> chain] || $chain / 4 != $channel} {
        error "floorplan: [$bterm getName] reaches u_tile$channel"
      }
      set pin [$iterm getBBox]
      set x [free_track M5 [microns [expr {([$pin xMin] + [$pin xMax]) / 2}]] $spans]
      place_pin -pin_name [$bterm getName] -layer M5 -location [list $x $y] -pin_size $pin_size -force_to_die_boundary
      incr scan_placed
    }
  }
}
puts "floorplan: $placed codeword and record pins over their tile pins, $moved of them moved off a strap"
puts "floorplan: $scan_placed scan pins of the tiles' chains over their tiles"

# PINS, WEST AND EAST
# West, from north to south: AXI4-Lite with its clock, reset and the top's own chains, then
# the ring input with clock, reset and test in its middle. Each ring output sits level with its
# input bit.
proc chains {first last} {
  set names {}
  for {set chain $first} {$chain <= $last} {incr chain} { lappend names "scan_in\[$chain\]" "scan_out\[$chain\]" }
  return $names
}
set ring [lreverse [port_bits ring_in_data*]]
set west [concat [port_bits s_axi_*] axi_clk axi_rst_n [chains 32 39] \
  [lrange $ring 0 287] ring_in_valid clk rst_n scan_en test_mode [lrange $ring 288 end]]
set pitch [expr {$spine / [llength $west]}]
set pin_size [list $floorplan(pin_length) 0.024]
set index 0
foreach name $west {
  set y [free_horizontal_track M4 [expr {$spine_top - ($index + 0.5) * $pitch}] {} west]
  place_pin -pin_name $name -layer M4 -location [list [expr {$floorplan(pin_length) / 2}] $y] -pin_size $pin_size \
    -force_to_die_boundary
  set level($name) $y
  incr index
}
foreach name [concat [port_bits ring_out_data*] ring_out_valid] {
  set y [free_horizontal_track M4 $level([string map {ring_out ring_in} $name]) {} east]
  place_pin -pin_name $name -layer M4 -location [list [expr {$die_width - $floorplan(pin_length) / 2}] $y] \
    -pin_size $pin_size -force_to_die_boundary
}
puts [format "floorplan: %d west pins and %d east pins, %.3f um apart over the spine" \
  [llength $west] [llength [port_bits ring_out*]] $pitch]

# PORT BUFFERS
# Every port gets a buffer of its own. Placement puts those of the codewords and records in the
# strip between their pins and the tile.
buffer_ports -buffer_cell [lindex $kit_buffer 0]

# buffer_ports leaves each buffer on its pin, partly outside the core. It is moved just inside,
# where global placement takes it from.
set core [$design getCoreArea]
foreach bterm [$design getBTerms] {
  if {[$bterm getNet] eq "NULL"} continue
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$box getDX])}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$box getDY])}]
    $inst setLocation $x $y
  }
}
