set tiles [dict create]
set srams [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "rsd_tile" && [regexp {^u_tile(\d+)$} [$inst getName] -> channel]} {
    dict set tiles $channel $inst
  } elseif {$master eq "fakeram7_64x256" && [regexp {^u_history(\d+)\.} [$inst getName] -> channel]} {
    dict set srams $channel $inst
  }
}
proc um {value} { return [expr {$value / $::dbu}] }
proc box_of {channel} { return [[dict get $::tiles $channel] getBBox] }
proc near {a b} { return [expr {abs($a - $b) <= 1}] }

# OUTLINE
set ratio [expr {double([$die dx]) / [$die dy]}]
result outline [expr {abs($ratio - $floorplan(aspect)) <= 0.05 * $floorplan(aspect)}] \
  [format "die %.3f x %.3f um, %.3f:1 east-west, planned %.1f:1" [um [$die dx]] [um [$die dy]] $ratio $floorplan(aspect)]

# TILES
# Channel c < 4 in the north row at column c, R0; channel c + 4 under it in the south row, MX.
# Each outer edge lies one strip from the block's edge.
set faults {}
set strip [expr {round($floorplan(strip) * $dbu)}]
if {[dict size $tiles] != 8} { lappend faults "[dict size $tiles] tiles" }
dict for {channel inst} $tiles {
  set box [$inst getBBox]
  set column [expr {$channel % 4}]
  if {$channel < 4} {
    if {[$inst getOrient] ne "R0"} { lappend faults "u_tile$channel [$inst getOrient], not R0" }
    if {![near [$box yMax] [expr {[$die yMax] - $strip}]]} { lappend faults "u_tile$channel outer edge [um [$box yMax]] um" }
  } else {
    if {[$inst getOrient] ne "MX"} { lappend faults "u_tile$channel [$inst getOrient], not MX" }
    if {![near [$box yMin] [expr {[$die yMin] + $strip}]]} { lappend faults "u_tile$channel outer edge [um [$box yMin]] um" }
    if {![near [$box xMin] [[box_of $column] xMin]]} { lappend faults "u_tile$channel not under u_tile$column" }
  }
  if {$column > 0 && [dict exists $tiles [expr {$channel - 1}]] &&
      [[box_of [expr {$channel - 1}]] xMax] >= [$box xMin]} {
    lappend faults "u_tile$channel not east of u_tile[expr {$channel - 1}]"
  }
}
result tiles [expr {[llength $faults] == 0}] \
  "8 tiles, north row R0 and south row MX, outer edges [um $strip] um inside the block[faults $faults]"

# CHANNELS
set faults {}
set widths {}
foreach row {0 4} {
  for {set column 1} {$column < 4} {incr column} {
    set width [um [expr {[[box_of [expr {$row + $column}]] xMin] - [[box_of [expr {$row + $column - 1}]] xMax]}]]
    lappend widths $width
    if {$width > $floorplan(channel_limit) || $width <= 0} {
      lappend faults [format "channel west of u_tile%d %.3f um" [expr {$row + $column}] $width]
    }
  }
}
result channels [expr {[llength $faults] == 0}] \
  [format "widths %.3f to %.3f um, at most %.1f%s" [tcl::mathfunc::min {*}$widths] [tcl::mathfunc::max {*}$widths] \
    $floorplan(channel_limit) [faults $faults]]

# SRAMS
# Channel c's SRAM at the west end of column c (MY), channel c + 4's at its east end (R0),
# both on the spine's centre line, with their pin edges facing each other.
set faults {}
set spine_low [[box_of 4] yMax]
set spine_high [[box_of 0] yMin]
set centre_line [expr {($spine_low + $spine_high) / 2}]
dict for {channel inst} $srams {
  set box [$inst getBBox]
  set column [expr {$channel % 4}]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    lappend pins [expr {([$pin xMin] + [$pin xMax]) / 2}]
  }
  set pin_x [expr {([tcl::mathfunc::min {*}$pins] + [tcl::mathfunc::max {*}$pins]) / 2}]
  set pin_edge [expr {$pin_x > ([$box xMin] + [$box xMax]) / 2 ? "east" : "west"}]
  set facing($channel) $pin_x
  if {$channel < 4} {
    if {[$inst getOrient] ne "MY"} { lappend faults "SRAM $channel [$inst getOrient], not MY" }
    if {![near [$box xMin] [[box_of $column] xMin]]} { lappend faults "SRAM $channel not at the west end of column $column" }
    if {$pin_edge ne "east"} { lappend faults "SRAM $channel pins on its $pin_edge edge" }
  } else {
    if {[$inst getOrient] ne "R0"} { lappend faults "SRAM $channel [$inst getOrient], not R0" }
    if {![near [$box xMax] [[box_of $column] xMax]]} { lappend faults "SRAM $channel not at the east end of column $column" }
    if {$pin_edge ne "west"} { lappend faults "SRAM $channel pins on its $pin_edge edge" }
  }
  if {abs(([$box yMin] + [$box yMax]) / 2 - $centre_line) > round(0.27 * $dbu)} {
    lappend faults "SRAM $channel off the spine's centre line"
  }
}
for {set column 0} {$column < 4} {incr column} {
  if {[info exists facing($column)] && [info exists facing([expr {$column + 4}])] &&
      $facing($column) >= $facing([expr {$column + 4}])} {
    lappend faults "SRAMs of column $column face away from each other"
  }
}
result srams [expr {[dict size $srams] == 8 && [llength $faults] == 0}] \
  "[dict size $srams] SRAMs, west MY and east R0 with facing pin edges, on the spine's centre line[faults $faults]"

# RING FENCES
# Stage 1 about a quarter of the width from the west edge, stage 2 a quarter from the east,
# each with all its cells inside.
set faults {}
set positions {}
foreach {ring target} {1 0.25 2 0.75} {
  set region [$block findRegion ring_stage$ring]
  if {$region eq "NULL"} { lappend faults "no fence ring_stage$ring"; continue }
  set fence [lindex [$region getBoundaries] 0]
  set share [expr {(([$fence xMin] + [$fence xMax]) / 2.0 - [$die xMin]) / [$die dx]}]
  lappend positions [format "stage %d at %.0f%%" $ring [expr {100 * $share}]]
  if {abs($share - $target) > 0.05} { lappend faults [format "stage %d at %.0f%% of the width" $ring [expr {100 * $share}]] }
  set members 0
  foreach inst [$block getInsts] {
    if {![string match "u_ring_stage$ring.*" [$inst getName]]} continue
    incr members
    set group [$inst getGroup]
    if {$group eq "NULL" || [$group getRegion] ne $region} { lappend faults "[$inst getName] not in the fence" }
    if {[$inst isPlaced]} {
      set box [$inst getBBox]
      if {[$box xMin] < [$fence xMin] || [$box xMax] > [$fence xMax] ||
          [$box yMin] < [$fence yMin] || [$box yMax] > [$fence yMax]} {
        lappend faults "[$inst getName] placed outside the fence"
      }
    }
  }
  if {$members == 0} { lappend faults "no cells of ring stage $ring" }
}
result ring_fences [expr {[llength $faults] == 0}] "[join $positions {, }] of the width[faults $faults]"

# PIN SIDES
# Channel c's codeword and record pins, and the scan pins of tile c's chains 4c to 4c + 3,
# over tile c on the outer edge; the ring's pins on the west and east edges and every other pin
# on the west edge, all within the spine.
set faults {}
set counts [dict create north 0 south 0 west 0 east 0]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set box [$bterm getBBox]
  set channel -1
  if {[regexp {^scan_(?:in|out)\[(\d+)\]$} $name -> chain] && $chain < 32} {
    set channel [expr {$chain / 4}]
  } else {
    regexp {^(?:cw|rec)(\d)_} $name -> channel
  }
  if {$channel >= 0} {
    set tile [box_of $channel]
    set edge [expr {$channel < 4 ? "north" : "south"}]
    set on_edge [expr {$channel < 4 ? [$box yMax] == [$die yMax] : [$box yMin] == [$die yMin]}]
    if {!$on_edge || [$box xMin] < [$tile xMin] || [$box xMax] > [$tile xMax]} {
      lappend faults "$name not on the $edge edge over u_tile$channel"
    }
  } else {
    set edge [expr {[string match ring_out_* $name] ? "east" : "west"}]
    set on_edge [expr {$edge eq "east" ? [$box xMax] == [$die xMax] : [$box xMin] == [$die xMin]}]
    if {!$on_edge || [$box yMin] < $spine_low || [$box yMax] > $spine_high} {
      lappend faults "$name not on the $edge edge within the spine"
    }
  }
  dict incr counts $edge
}
result top_pin_sides [expr {[llength $faults] == 0}] \
  "[join [lmap {edge count} $counts {list $count $edge}] {, }] pins[faults $faults]"
