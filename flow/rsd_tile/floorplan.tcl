# SIZE
# The core is sized from the synthesized cell area at the target utilization, about twice as
# wide as high, in whole row pairs and whole sites.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set row_height 0.27
set site_width 0.054
set core_target [expr {$cell_area / $floorplan(utilization)}]
set core_height [expr {2 * $row_height * ceil(sqrt($core_target / $floorplan(aspect)) / (2 * $row_height))}]
set core_width [expr {$site_width * ceil($core_target / $core_height / $site_width)}]
set margin $floorplan(margin)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: cell area %.1f um2 / utilization %.2f = %.1f um2" $cell_area $floorplan(utilization) $core_target]
puts [format "floorplan: core %.3f x %.3f um (%.2f:1, %.1f%%), die %.3f x %.3f um" $core_width $core_height \
  [expr {$core_width / $core_height}] [expr {100 * $cell_area / ($core_width * $core_height)}] $die_width $die_height]

initialize_floorplan -site $kit_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $kit_dir/openRoad/make_tracks.tcl

# TAPS
tapcell -distance $floorplan(tap_distance) -tapcell_master $kit_tap -endcap_master $kit_tap

# POWER GRID
# Rails on M1 and M2, straps on M5 and M6. The M6 straps are the tile's supply pins. Most of
# the static drop lies in the M5 run between two M6 straps and its V5 cuts, so both layers are
# denser than the kit's default. Wider straps on either layer gave less than closer ones.
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 1.08
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 2.88 -offset 1.08
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen

# PINS
# Codeword and record pins are spread over the whole north edge, each group in bit order, so
# that the input and record registers line the edge. Pins keep off the M5 straps.
set spans [strap_spans $floorplan(pin_layer)]
set pin_size [list 0.024 $floorplan(pin_length)]

set codeword [concat [port_bits cw_data*] [port_bits {cw_valid cw_first cw_rank*}]]
set codeword [linsert [lrange $codeword 0 319] 160 {*}[lrange $codeword 320 end]]
set record [port_bits rec_*]
set north {}
foreach group [list $codeword $record] {
  set count [llength $group]
  for {set i 0} {$i < $count} {incr i} { lappend north [list [expr {($i + 0.5) / $count}] [lindex $group $i]] }
}
set north [lsort -real -index 0 $north]
set pitch [expr {$core_width / [llength $north]}]
set index 0
foreach entry $north {
  set x [free_track $floorplan(pin_layer) [expr {$margin + ($index + 0.5) * $pitch}] $spans]
  place_pin -pin_name [lindex $entry 1] -layer $floorplan(pin_layer) -location [list $x [expr {$die_height - $floorplan(pin_length) / 2}]] \
    -pin_size $pin_size -force_to_die_boundary
  incr index
}

# History, mark, clock, reset and scan pins sit together near the middle of the south edge,
# facing the spine, with the clock in the centre.
set south [concat [port_bits hist_*] [port_bits drop_pulse] [port_bits rst_n] [port_bits scan_in*] \
  [port_bits clk] [port_bits scan_en] [port_bits scan_out*] [port_bits mark_*]]
set index 0
set centre [lsearch $south clk]
foreach name $south {
  set x [free_track $floorplan(pin_layer) [expr {$die_width / 2 + ($index - $centre) * $floorplan(south_pin_pitch)}] $spans]
  place_pin -pin_name $name -layer $floorplan(pin_layer) -location [list $x [expr {$floorplan(pin_length) / 2}]] \
    -pin_size $pin_size -force_to_die_boundary
  incr index
}
