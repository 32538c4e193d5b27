source flow/lib/kit.tcl
source flow/lib/settings.tcl
suppress_msg 1212

# The block's settings go first: its setup loops over the corners with a global of that name.
set block $::env(BLOCK)
load_settings $block
set build $::env(BUILD_DIR)
set mode $::env(MODE)
set corner $::env(CORNER)
set part $::env(PART)
set sdc_files $::env(SDC)
set folder $build/views
set output $folder/$block.$mode.$corner.sdc
set slacks $build/reports/views_sdc.$mode.$corner.slack
set label "views_sdc: $block $mode $corner"

proc need {path} {
  if {![file isfile $path]} { error "missing $path" }
  return $path
}

# A reader's warnings count as errors: a name that matches nothing leaves a port untimed.
proc quiet {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set log [sta::redirect_string_end]
  set warnings [regexp -all -inline -line {^(?:Warning|Error).*$} $log]
  if {$failed} { error "[lindex $command 0]: $message" }
  if {[llength $warnings]} {
    error "[lindex $command 0]: [llength $warnings] warnings\n[join [lrange $warnings 0 9] \n]"
  }
}

proc open_design {netlist spef} {
  foreach flavour {LVT SLVT} {
    foreach lib [kit_libs $::corner $flavour] { read_liberty [need $lib] }
  }
  foreach lib $::macros(lib,$::corner) { read_liberty [need $lib] }
  quiet [list read_verilog [need $netlist]]
  quiet [list link_design $::block]
  need $spef
}

proc clock_ports {} {
  set ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend ports [get_full_name $source] }
  }
  return $ports
}

proc port_slacks {} {
  set lines {}
  foreach object [get_ports *] {
    lappend lines [list [get_full_name $object] [get_property $object slack_max] [get_property $object slack_min]]
  }
  return [lsort -index 0 $lines]
}

# WRITTEN DELAYS
# write_sdc gives every delay a line of its own: value, clock, side and reference pin.
proc read_delays {file} {
  set delays {}
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[regexp {^set_case_analysis (\S+) \[get_ports \{([^\}]+)\}\]} $line -> value port]} {
      dict set delays $port case $value
      continue
    }
    if {![regexp {^set_(input|output)_delay\s+(\S+)\s+(.*)$} $line -> direction value options]} continue
    if {![regexp {\[get_ports \{([^\}]+)\}\]\s*$} $options -> port]} { error "no port in: $line" }
    if {![regexp {\-clock \[get_clocks \{(\S+)\}\]} $options -> clock]} { error "no clock in: $line" }
    set reference ""
    regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $options -> reference
    foreach option {-clock_fall -rise -fall -network_latency_included -source_latency_included} {
      if {[string first "$option " $options] >= 0} { error "$option is not resolved: $line" }
    }
    set sides {min max}
    if {[string first "-min " $options] >= 0} { set sides min }
    if {[string first "-max " $options] >= 0} { set sides max }
    foreach side $sides {
      if {[dict exists $delays $port $side]} { error "$port has more than one $side $direction delay" }
      dict set delays $port $side [list $direction $clock $reference $value]
    }
  }
  close $handle
  return $delays
}

# The clock's rising arrival at a reference pin: early for -min, late for -max.
proc reference_arrival {pin side} {
  set value [get_property [get_pins $pin] arrival_${side}_rise]
  if {$value eq "" || ![string is double $value] || abs($value) > 1e20} {
    error "no $side clock arrival at the reference pin $pin"
  }
  return $value
}

# PORT PATTERNS
# Each group is named by the shortest prefix pattern that matches its ports alone, and by
# exact names where none does.
proc port_patterns {names} {
  set group [dict create]
  foreach name $names { dict set group $name 1 }
  set patterns {}
  set covered [dict create]
  foreach name [lsort -dictionary $names] {
    if {[dict exists $covered $name]} continue
    set chosen $name
    foreach prefix [name_prefixes $name] {
      set matched [lmap port [get_ports -quiet "$prefix*"] {get_full_name $port}]
      set outside 0
      foreach port $matched {
        if {![dict exists $group $port]} { incr outside }
      }
      if {[llength $matched] > 1 && !$outside} {
        set chosen "$prefix*"
        foreach port $matched { dict set covered $port 1 }
        break
      }
    }
    dict set covered $name 1
    lappend patterns $chosen
  }
  return $patterns
}

# Prefixes that end at a word, an index or a channel number: cw, cw0_, cw0_data
proc name_prefixes {name} {
  set prefixes {}
  for {set index 1} {$index < [string length $name]} {incr index} {
    set char [string index $name $index]
    set before [string index $name [expr {$index - 1}]]
    if {$char eq "_"} {
      lappend prefixes [string range $name 0 $index]
    } elseif {$char eq "\["} {
      lappend prefixes [string range $name 0 [expr {$index - 1}]]
      break
    } elseif {[string is digit $char] && [string is alpha $before]} {
      lappend prefixes [string range $name 0 [expr {$index - 1}]]
    }
  }
  return $prefixes
}

proc wrapped {command patterns} {
  set lines {}
  set line "$command \[get_ports {"
  set first 1
  foreach pattern $patterns {
    if {!$first && [string length "$line $pattern"] > 100} {
      lappend lines $line
      set line "  $pattern"
    } elseif {$first} {
      append line $pattern
    } else {
      append line " $pattern"
    }
    set first 0
  }
  lappend lines "$line}\]"
  return [join $lines \n]
}

# COPIED CONSTRAINTS
# Every section but the port budgets is copied with its comments, less a comment that stands
# apart from any constraint. The flow's switch for its own views is dropped with the drivers
# kept, and any other Tcl stops the run.
proc copied_sections {file} {
  set handle [open $file]
  set lines [split [string trimright [read $handle]] \n]
  close $handle
  set kept {}
  set section ""
  set inside 0
  foreach line $lines {
    regexp {^# ([A-Z][A-Z ]+)$} $line -> section
    if {$section eq "PORT BUDGETS"} continue
    if {[regexp {^if \{!\[info exists ::timing_views\]\} \{$} $line]} { set inside 1; continue }
    if {$inside && $line eq "\}"} { set inside 0; continue }
    if {$inside} { set line [string range $line 2 end] }
    set command [lindex [split [string trim $line]] 0]
    if {$line ne "" && ![string match #* $command] && ![string match set_* $command] && $command ne "create_clock"} {
      error "$file: a line that an SDC reader without the flow cannot take: $line"
    }
    if {![string match #* $command] && [regexp {source|at_mean_arrival|mean_clock_arrival|::} $line]} {
      error "$file: a line that needs the sign-off command's Tcl: $line"
    }
    lappend kept $line
  }
  set output {}
  set paragraph {}
  foreach line [concat $kept [list ""]] {
    if {$line ne ""} { lappend paragraph $line; continue }
    set commands [lsearch -all -inline -not -glob $paragraph #*]
    set header [regexp {^# [A-Z][A-Z ]+$} [lindex $paragraph 0]]
    if {[llength $paragraph] && ([llength $commands] || $header)} {
      if {[llength $output]} { lappend output "" }
      lappend output {*}$paragraph
    }
    set paragraph {}
  }
  return $output
}

set status [catch {
  set netlist [expr {$part eq "write" ? "$build/6_final.v" : "$folder/$block.v"}]
  set spef [expr {$part eq "write" ? "$build/6_final.$corner.spef" : "$folder/$block.$corner.spef"}]
  open_design $netlist $spef

  if {$part eq "write"} {
    # RESOLVE
    # The budgets measure the registers' mean clock arrival, which needs the tree and its wires.
    quiet [list read_spef $spef]
    set ::clock_tree_built 1
    foreach file $sdc_files { quiet [list read_sdc [need $file]] }
    quiet [list read_spef $spef]

    set written $build/reports/views_sdc.$mode.$corner.written.sdc
    write_sdc $written
    set delays [read_delays $written]
    file delete $written

    set clocks [clock_ports]
    set groups [dict create]
    set references [dict create]
    foreach object [get_ports *] {
      set port [get_full_name $object]
      if {$port in $clocks} continue
      set direction [get_property $object direction]
      # A port held by case analysis needs no budget.
      if {[dict exists $delays $port case] && ![dict exists $delays $port max]} continue
      foreach side {min max} {
        if {![dict exists $delays $port $side]} { error "$port has no $side $direction delay, so its budget cannot be resolved" }
      }
      set key {}
      foreach side {min max} {
        lassign [dict get $delays $port $side] kind clock reference value
        if {$kind ne $direction} { error "$port is an $direction with an $kind delay" }
        if {$reference eq ""} {
          set resolved $value
        } else {
          set arrival [reference_arrival $reference $side]
          dict set references $clock $reference $side $arrival
          set resolved [expr {$kind eq "input" ? $value + $arrival : $value - $arrival}]
        }
        lappend key $clock [format %.2f $value] [format %.2f $resolved]
      }
      lassign $key min_clock min_budget min_delay max_clock max_budget max_delay
      if {$min_clock ne $max_clock} { error "$port has its min and max delays on different clocks" }
      dict lappend groups [list $direction $max_clock $max_budget $min_budget $max_delay $min_delay] $port
    }

    # OUTPUT
    set lines {}
    set words [concat [list # Written by flow/scripts/views_sdc.tcl from] [join $sdc_files { and }] \
      [list with the port budgets resolved on [file tail $netlist] and [file tail $spef] at $corner.]]
    set line ""
    foreach word [split [join $words] " "] {
      if {$line ne "" && [string length "$line $word"] > 100} {
        lappend lines $line
        set line "# $word"
      } else {
        set line [string trimleft "$line $word"]
      }
    }
    lappend lines $line
    foreach file $sdc_files {
      lappend lines ""
      lappend lines {*}[copied_sections $file]
    }
    lappend lines "" "# CLOCK TREE"
    lappend lines "# The delays below count the tree's latency, so the clocks must be propagated."
    lappend lines "set_propagated_clock \[all_clocks\]"
    lappend lines "" "# PORT BUDGETS"
    lappend lines "# The budgets count from the mean clock arrival at the block's registers, taken at one register"
    lappend lines "# near the mean. Here each is that budget plus the register's arrival at $corner (inputs), or less"
    lappend lines "# it (outputs), from the clock's edge at the driver of its port:"
    dict for {clock pins} $references {
      dict for {pin sides} $pins {
        lappend lines [format "# %s at %s, %.1f ps early and %.1f ps late" $clock $pin [dict get $sides min] [dict get $sides max]]
      }
    }
    foreach key [lsort -index 0 [lsort -index 1 -decreasing [lsort -index 2 -real [dict keys $groups]]]] {
      lassign $key direction clock max_budget min_budget max_delay min_delay
      set patterns [port_patterns [dict get $groups $key]]
      lappend lines "" [format "# %ss on %s, budget %g ps max and %g ps min" $direction $clock $max_budget $min_budget]
      lappend lines [wrapped "set_${direction}_delay -clock $clock -max $max_delay" $patterns]
      lappend lines [wrapped "set_${direction}_delay -clock $clock -min $min_delay" $patterns]
    }
    set handle [open $output.tmp w]
    puts $handle [join $lines \n]
    close $handle
    file rename -force $output.tmp $output

    set handle [open $slacks w]
    puts $handle [join [port_slacks] \n]
    close $handle
    puts [format "%s: %d ports in %d groups resolved, %s" $label [llength [concat {*}[dict values $groups]]] \
      [dict size $groups] [file tail $output]]
  } else {
    # READ BACK
    # The written SDC is read as an integrator reads it: without the flow's flags or the sign-off
    # command's Tcl. Every port must keep the slack that the project's SDC gave it.
    set text [read [set handle [open [need $output]]]]
    close $handle
    if {[regexp -line {^[^#]*(reference_pin|source|at_mean_arrival).*$} $text line]} { error "[file tail $output]: $line" }
    quiet [list read_sdc $output]
    quiet [list read_spef $spef]
    set expected [dict create]
    set handle [open [need $slacks]]
    foreach line [split [string trim [read $handle]] \n] { dict set expected [lindex $line 0] [lrange $line 1 2] }
    close $handle
    set worst 0.0
    set worst_port ""
    set count 0
    foreach line [port_slacks] {
      lassign $line port setup hold
      if {![dict exists $expected $port]} { error "$port has no slack from the project's SDC" }
      foreach value [list $setup $hold] reference [dict get $expected $port] {
        if {$value eq "INF" || $reference eq "INF"} {
          if {$value ne $reference} { error "$port: slack $value, from the project's SDC $reference" }
          continue
        }
        set change [expr {abs($value - $reference)}]
        if {$change >= $worst} { set worst $change; set worst_port $port }
      }
      incr count
    }
    if {$count != [dict size $expected]} { error "$count ports against [dict size $expected] from the project's SDC" }
    puts [format "%s: read back on %s, %d ports, largest slack change %.3f ps (%s)" $label [file tail $netlist] $count \
      $worst $worst_port]
    if {$worst > 0.01} { error "slack differs by [format %.3f $worst] ps at $worst_port" }
  }
} message]

if {$status} {
  puts "$label: FAIL, $message"
  exit 1
}
exit 0
