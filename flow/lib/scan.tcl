# Synthesis leaves one tie cell of each kind for the whole block. Each load instance or port
# gets a copy of its own, so that SE and SI of a scan flop share one until the chains are
# stitched.
proc split_ties {cells} {
  set block [ord::get_db_block]
  foreach cell $cells {
    lassign $cell name pin
    set master [[ord::get_db] findMaster $name]
    set prefix tie_[string map {L low H high} $pin]
    set count 0
    foreach tie [$block getInsts] {
      if {[$tie getMaster] ne $master} continue
      set net [[$tie findITerm $pin] getNet]
      if {$net eq "NULL"} continue
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $tie} { dict lappend loads [[$iterm getInst] getName] $iterm }
      }
      foreach bterm [$net getBTerms] { dict lappend loads port:[$bterm getName] $bterm }
      dict for {owner terms} $loads {
        set copy [odb::dbInst_create $block $master ${prefix}_$count]
        set copy_net [odb::dbNet_create $block ${prefix}_net_$count]
        [$copy findITerm $pin] connect $copy_net
        foreach term $terms {
          $term disconnect
          $term connect $copy_net
        }
        incr count
      }
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
    }
    puts "ties: $count copies of $name"
  }
}

proc scan_share {} {
  set scan 0
  set flops 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
    incr flops
    if {[string match SDFH* [$master getName]]} { incr scan }
  }
  return [list $scan $flops]
}

# SCAN STITCHING
# The clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set level 0} {$level < 64 && $net ne "NULL"} {incr level} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs {}
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal]} { lappend inputs $candidate }
    }
    if {[llength $inputs] != 1} { return "" }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# An input port's net, or the net behind its port buffer
proc scan_input_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "scan: no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
      }
    }
  }
  return $net
}

# The terminal that takes an output port's value: the port, or the input of its port buffer
proc scan_output_term {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { error "scan: no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} { return $bterm }
  set terms [$net getITerms]
  if {[llength $terms] == 1} {
    set inst [[lindex $terms 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return $iterm }
      }
    }
  }
  return $bterm
}

# A buffer of its own for a scan input that the RTL left open, placed just inside the core
# at the port
proc buffer_scan_input {name chain} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  lassign $::kit_buffer master input output
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] scan_buffer_$chain]
  [$buffer findITerm $input] connect [$bterm getNet]
  set net [odb::dbNet_create $block scan_input_$chain]
  [$buffer findITerm $output] connect $net
  set pin [$bterm getBBox]
  set core [$block getCoreArea]
  set box [$buffer getBBox]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$box getDX])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$box getDY])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $net
}

proc move_term {term net} {
  if {[$term getNet] ne "NULL"} { $term disconnect }
  $term connect $net
}

# Position along a Hilbert curve of 2^order cells a side, from the lower left corner to the
# lower right one
proc hilbert_index {order x y} {
  set index 0
  for {set side [expr {1 << ($order - 1)}]} {$side > 0} {set side [expr {$side >> 1}]} {
    set right [expr {($x & $side) > 0}]
    set upper [expr {($y & $side) > 0}]
    incr index [expr {$side * $side * ((3 * $right) ^ $upper)}]
    if {!$upper} {
      if {$right} {
        set x [expr {$side - 1 - ($x % $side)}]
        set y [expr {$side - 1 - ($y % $side)}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# Flops in the order of a Hilbert curve stretched over the core, names breaking ties
proc scan_order {flops} {
  set core [[ord::get_db_block] getCoreArea]
  set order 8
  set cells [expr {1 << $order}]
  set keyed {}
  foreach inst $flops {
    set box [$inst getBBox]
    set x [expr {int($cells * (([$box xMin] + [$box xMax]) / 2.0 - [$core xMin]) / [$core dx])}]
    set y [expr {int($cells * (([$box yMin] + [$box yMax]) / 2.0 - [$core yMin]) / [$core dy])}]
    set x [expr {min(max($x, 0), $cells - 1)}]
    set y [expr {min(max($y, 0), $cells - 1)}]
    lappend keyed [list [hilbert_index $order $x $y] [$inst getName] $inst]
  }
  set ordered {}
  foreach entry [lsort -dictionary -index 1 $keyed] { lappend ordered $entry }
  set result {}
  foreach entry [lsort -integer -index 0 $ordered] { lappend result [lindex $entry 2] }
  return $result
}

# Flops cut into COUNT chains that each start and end at the west edge of the core, where the
# ports of the top's own chains stand: the flops are cut into horizontal bands by their height,
# as many as chains, north first, and each band runs east through its northern half and back
# west through its southern half. Names break ties. Along a Hilbert curve, chain 37 of the top
# began at the spine's east end, 477 um of wire from its port on the west edge, and its input
# missed setup at SS by 9.6 ps in func mode (run top-route-7).
proc scan_folded {flops count} {
  set keyed {}
  foreach inst $flops {
    set box [$inst getBBox]
    lappend keyed [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
      [$inst getName] $inst]
  }
  set keyed [lsort -integer -decreasing -index 1 [lsort -integer -index 0 [lsort -dictionary -index 2 $keyed]]]
  set groups {}
  foreach band [split_even $keyed $count] {
    set half [expr {([llength $band] + 1) / 2}]
    set north [lsort -integer -index 0 [lrange $band 0 [expr {$half - 1}]]]
    set south [lsort -integer -decreasing -index 0 [lrange $band $half end]]
    lappend groups [lmap entry [concat $north $south] { lindex $entry 3 }]
  }
  return $groups
}

# ITEMS cut in order into COUNT runs whose lengths differ by one at most, the longer first
proc split_even {items count} {
  set total [llength $items]
  set start 0
  set runs {}
  for {set index 0} {$index < $count} {incr index} {
    set length [expr {$total / $count + ($index < $total % $count)}]
    lappend runs [lrange $items $start [expr {$start + $length - 1}]]
    incr start $length
  }
  return $runs
}

proc remove_idle_ties {cells} {
  set block [ord::get_db_block]
  set masters {}
  foreach cell $cells { lappend masters [lindex $cell 0] }
  set removed 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $masters} continue
    set idle 1
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        set idle 0
      } else {
        $iterm disconnect
        odb::dbNet_destroy $net
      }
    }
    if {$idle} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  return $removed
}

# Each entry of chains is {clock_port first_chain count}. Chain k runs from scan_in[k] to
# scan_out[k], and every flop's SE goes to scan_en. Flops have QN alone, so every stage
# inverts. ORDER is hilbert (each chain a stretch of one Hilbert curve over the core) or
# folded (see scan_folded).
proc stitch_scan {chains file {order hilbert}} {
  if {$order ni {hilbert folded}} { error "scan: unknown chain order $order" }
  set block [ord::get_db_block]
  set domains [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set port [clock_port [$inst findITerm CLK]]
    if {$port eq ""} { error "scan: no clock port behind [$inst getName]/CLK" }
    dict lappend domains $port $inst
  }
  set enable [scan_input_net scan_en]

  # Where the ports have buffers, an open scan input gets one too.
  set buffered [expr {$enable ne [[$block findBTerm scan_en] getNet]}]

  set rows {}
  foreach entry $chains {
    lassign $entry clock first count
    if {![dict exists $domains $clock]} { error "scan: no flops on clock $clock" }
    if {$order eq "folded"} {
      set groups [scan_folded [dict get $domains $clock] $count]
    } else {
      set groups [split_even [scan_order [dict get $domains $clock]] $count]
    }
    dict unset domains $clock
    for {set index 0} {$index < $count} {incr index} {
      set chain [expr {$first + $index}]
      set members [lindex $groups $index]
      set length [llength $members]
      if {$length == 0} { error "scan: chain $chain on $clock has no flops" }

      set previous [scan_input_net "scan_in\[$chain\]"]
      if {$buffered && [llength [$previous getITerms]] == 0} {
        set previous [buffer_scan_input "scan_in\[$chain\]" $chain]
      }
      set position 0
      foreach inst $members {
        move_term [$inst findITerm SE] $enable
        move_term [$inst findITerm SI] $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block scan_${chain}_$position]
          $output connect $previous
        }
        incr position
      }
      move_term [scan_output_term "scan_out\[$chain\]"] $previous
      set ends [lmap inst [list [lindex $members 0] [lindex $members end]] { string map {\\ {}} [$inst getName] }]
      lappend rows [list $chain $clock $length {*}$ends]
      puts "scan: chain $chain on $clock, $length flops"
    }
  }
  if {[dict size $domains]} { error "scan: flops on [join [dict keys $domains] {, }] have no chain" }
  puts "scan: [remove_idle_ties [list $::kit_tie_low $::kit_tie_high]] tie cells removed"

  # Every scan port must now carry a chain, of this level or of a block below.
  set open {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match {scan_in\[*} $name]} {
      set net [$bterm getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] == 0} { lappend open $name }
    } elseif {[string match {scan_out\[*} $name]} {
      set net [[scan_output_term $name] getNet]
      set source ""
      if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} { set source [[[$iterm getInst] getMaster] getName] }
        }
      }
      if {$source eq "" || [string match TIE* $source]} { lappend open $name }
    }
  }
  if {[llength $open]} { error "scan: [join [lsort -dictionary $open] {, }] carry no chain" }

  # Names as in the written netlist, without the database's escapes
  set handle [open $file w]
  puts $handle [format "%-5s %-8s %5s  %s  %s" chain clock flops first last]
  foreach row $rows { puts $handle [format "%-5s %-8s %5s  %s  %s" {*}$row] }
  close $handle
}
