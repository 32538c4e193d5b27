# x extents of the supply straps on a layer, in database units
proc strap_spans {layer} {
  set spans {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        if {[[$box getTechLayer] getName] eq $layer} { lappend spans [list [$box xMin] [$box xMax]] }
      }
    }
  }
  return [lsort -unique $spans]
}

# The nearest track of a vertical layer that is clear of the straps and not yet taken, in um
proc free_track {layer x spans} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set origin [lindex [$grid getGridPatternX 0] 0]
  set pitch [lindex [$grid getGridPatternX 0] 2]
  set clearance [expr {$pitch + [[[ord::get_db_tech] findLayer $layer] getWidth]}]
  set track [expr {$origin + $pitch * round(($x * $dbu - $origin) / double($pitch))}]
  for {set step 0} {$step < 40} {incr step} {
    foreach candidate [list [expr {$track + $step * $pitch}] [expr {$track - $step * $pitch}]] {
      if {[info exists ::pin_tracks($layer,$candidate)]} continue
      set blocked 0
      foreach span $spans {
        if {$candidate > [lindex $span 0] - $clearance && $candidate < [lindex $span 1] + $clearance} { set blocked 1 }
      }
      if {!$blocked} {
        set ::pin_tracks($layer,$candidate) 1
        return [expr {double($candidate) / $dbu}]
      }
    }
  }
  error "no free $layer track near $x um"
}

# y extents of the supply straps on a horizontal layer, in database units
proc strap_bands {layer} {
  set bands {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        if {[[$box getTechLayer] getName] eq $layer} { lappend bands [list [$box yMin] [$box yMax]] }
      }
    }
  }
  return [lsort -unique $bands]
}

# The nearest track of a horizontal layer that is clear of the straps and not yet taken on
# this edge, in um
proc free_horizontal_track {layer y bands edge} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set origin [lindex [$grid getGridPatternY 0] 0]
  set pitch [lindex [$grid getGridPatternY 0] 2]
  set clearance [expr {$pitch + [[[ord::get_db_tech] findLayer $layer] getWidth]}]
  set track [expr {$origin + $pitch * round(($y * $dbu - $origin) / double($pitch))}]
  for {set step 0} {$step < 40} {incr step} {
    foreach candidate [list [expr {$track + $step * $pitch}] [expr {$track - $step * $pitch}]] {
      if {[info exists ::pin_tracks($layer,$edge,$candidate)]} continue
      set blocked 0
      foreach band $bands {
        if {$candidate > [lindex $band 0] - $clearance && $candidate < [lindex $band 1] + $clearance} { set blocked 1 }
      }
      if {!$blocked} {
        set ::pin_tracks($layer,$edge,$candidate) 1
        return [expr {double($candidate) / $dbu}]
      }
    }
  }
  error "no free $layer track near $y um on the $edge edge"
}

proc port_bits {pattern} {
  set names {}
  foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
  return [lsort -dictionary $names]
}
