
proc check_constrained {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  set log [utl::teeStringEnd]
  set findings [regexp -all -inline -line {^Warning: .*$} $log]

  # An output fed straight from a hardened block's pin that has no timing arc is constant
  # inside the block. It is named here, and every other unconstrained endpoint still stops.
  set constant {}
  if {[regexp {Warning: There are \d+ unconstrained endpoints\.\n((?:  \S+\n?)+)} $log -> names]} {
    set others {}
    foreach name $names {
      if {[block_constant_output $name]} { lappend constant $name } else { lappend others $name }
    }
    if {[llength $constant] && ![llength $others]} {
      set findings [lsearch -all -inline -not -regexp $findings {unconstrained endpoints}]
    }
  }
  if {[llength $findings]} { error "check_setup:\n[join $findings \n]" }
  if {[llength $constant]} {
    puts "check_setup: clean but for [llength $constant] outputs driven by block pins without timing arcs"
    puts "check_setup: [join [lrange $constant 0 9] { }][expr {[llength $constant] > 10 ? { ...} : {}}]"
  } else {
    puts "check_setup: clean"
  }
}

proc block_constant_output {name} {
  set port [get_ports -quiet $name]
  if {[llength $port] != 1 || [get_property $port direction] ne "output"} { return 0 }
  set net [get_nets -quiet $name]
  if {[llength $net] != 1} { return 0 }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} { return 0 }
  set driver [lindex $drivers 0]
  if {![[[sta::sta_to_db_inst [get_cells -of_objects $driver]] getMaster] isBlock]} { return 0 }
  return [expr {[llength [get_timing_edges -to $driver]] == 0}]
}

proc check_macros {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set grid [expr {[[ord::get_db_tech] getManufacturingGrid]}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
  }
  set errors {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} { lappend errors "$name is not placed"; continue }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      lappend errors "$name lies outside the die"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} { lappend errors "$name is off the manufacturing grid" }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set first [lindex $macros $i]
    set a [$first getBBox]
    foreach second [lrange $macros [expr {$i + 1}] end] {
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend errors "[$first getName] overlaps [$second getName]"
      }
    }
  }
  if {[llength $errors]} { error "macros:\n[join $errors \n]" }
  puts "macros: [llength $macros] legal"
}

proc check_supplies {} {
  set errors {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend errors "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
      } elseif {[$net getSigType] ne $type} {
        lappend errors "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], not a $type net"
      }
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} && [llength [$net getBTerms]] == 0} {
      lappend errors "supply net [$net getName] has no block pin"
    }
  }
  if {[llength $errors]} {
    error "supply pins: [llength $errors] faults\n[join [lrange $errors 0 19] \n]"
  }
  puts "supply pins: connected"
}
