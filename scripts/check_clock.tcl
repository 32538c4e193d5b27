source flow/lib/session.tcl
set stage $::env(STAGE)
set corner $::env(CORNER)
open_stage $stage [list $corner]
set ::clock_tree_built 1
read_constraints func
set_parasitics
# The same clock wire as the tree was built with.
set_wire_rc -clock -layer M5
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "SPEF $::env(SPEF)"
} elseif {[grt::have_routes]} {
  # A global route's database holds its guides, which give the routes back.
  estimate_parasitics -global_routing
  set parasitics "global-route parasitics"
} else {
  estimate_parasitics -placement
  set parasitics "placement parasitics"
}
puts "check: $stage at $corner, $parasitics"

set design [ord::get_db_block]
set failures 0
set tap_limit 10.0
set tile_limit 20.0
set window 30.0

proc result {name ok text} {
  if {$ok} {
    puts "check $name: ok, $text"
  } else {
    puts "check $name: FAILED, $text"
    incr ::failures
  }
}

# Midway between the early and the late arrival of a rising clock edge, in ps. Pins are
# named as the database names them, or given as the timer's objects.
proc arrival {pin} {
  if {![string match _*_p_Pin $pin]} {
    set name $pin
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} { error "no pin $name" }
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq "" || abs($late) > 1e6} { error "no clock arrives at [get_full_name $pin]" }
  return [expr {($early + $late) / 2}]
}

proc mean {values} { return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] }

proc clock_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK"} { return [$inst getName]/CLK }
  }
  return ""
}

proc flop {pin} {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} { return "" }
  return $inst
}

# TAPS
# The H-tree ends at three tap buffers on each column and ring fence.
set taps {}
set missing {}
foreach point {column0 ring1 column1 column2 ring2 column3} {
  set times {}
  foreach kind {regs gates tiles} {
    if {[llength [get_cells -quiet clkbuf_tap_${point}_$kind]]} {
      lappend times [arrival clkbuf_tap_${point}_$kind/A]
    } else {
      lappend missing clkbuf_tap_${point}_$kind
    }
  }
  if {[llength $times]} {
    lappend taps [mean $times]
    puts [format "check: tap %-8s %.1f ps" $point [mean $times]]
  }
}
if {[llength $taps]} {
  set spread [expr {[tcl::mathfunc::max {*}$taps] - [tcl::mathfunc::min {*}$taps]}]
} else {
  set spread inf
}
result tap_spread [expr {![llength $missing] && $spread <= $tap_limit}] \
  [format "%d tap points within %.1f ps, at most %.0f%s" [llength $taps] $spread $tap_limit \
    [expr {[llength $missing] ? "; missing [join $missing {, }]" : ""}]]

# REGISTERS
# The port budgets count from the mean arrival at the top's own registers.
set latencies [dict create]
foreach clock {clk axi_clk} {
  foreach pin [get_pins -quiet [all_registers -clock $clock -clock_pins]] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} continue
    dict set latencies $clock [get_full_name $pin] [arrival $pin]
  }
}
if {![dict exists $latencies clk] || ![dict exists $latencies axi_clk]} { error "no registers on clk or axi_clk" }
set clk_mean [mean [dict values [dict get $latencies clk]]]
set times [dict values [dict get $latencies clk]]
set early [expr {[tcl::mathfunc::min {*}$times] - $clk_mean}]
set late [expr {[tcl::mathfunc::max {*}$times] - $clk_mean}]
set outside [llength [lmap time $times { if {abs($time - $clk_mean) > $window} { set time } else continue }]]
result registers [expr {$outside == 0}] \
  [format "%d clk registers, mean %.1f ps, from %+.1f to %+.1f ps, %d outside %.0f ps" [llength $times] $clk_mean \
    $early $late $outside $window]

# TILE VIEW
# The view counts the tile's internal clock latency into its arcs. The tile's views stage
# writes that latency beside each view: the mean late arrival at the tile's registers on the
# first line, the mean early arrival on the second. The top's arrivals here are the midpoint
# of early and late, so the tile's latency is read the same way. With the late figure alone
# the tiles read about 20 ps later against their port registers than they are (293.4 ps late,
# 253.5 ps early at SS for the tile of run tile-route-9).
set view_file [lindex $macros(lib,$corner) 0]
set latency_file [file rootname $view_file].latency
if {![file exists $latency_file]} { error "no latency file $latency_file beside the tile's view" }
set handle [open $latency_file]
set latency_lines [lsearch -all -inline -not -glob [split [read $handle] \n] {#*}]
close $handle
set latency_lines [lsearch -all -inline -not -exact $latency_lines {}]
if {[llength $latency_lines] != 2} { error "$latency_file: expected a late and an early latency line" }
foreach line $latency_lines {
  if {[llength $line] != 4 || ![string is double -strict [lindex $line 0]]} { error "no latency line in $latency_file" }
}
set tile_latency [expr {([lindex $latency_lines 0 0] + [lindex $latency_lines 1 0]) / 2.0}]
puts [format "check: the tile's view holds %.1f ps of internal latency at %s, midway between %.1f and %.1f (%s)" \
  $tile_latency $corner [lindex $latency_lines 1 0] [lindex $latency_lines 0 0] $latency_file]

# TILES AGAINST THE SPINE
# The port registers of a tile are those that take its history request and those that drive
# its mark, found through the netlist.
for {set channel 0} {$channel < 8} {incr channel} {
  set tile [get_cells -quiet u_tile$channel]
  if {![llength $tile]} {
    result tile$channel 0 "u_tile$channel not found"
    continue
  }
  set registers {}
  foreach pin [get_pins -quiet [get_fanout -from [get_pins u_tile$channel/hist_*] -endpoints_only -flat]] {
    set inst [flop $pin]
    if {$inst ne ""} { lappend registers [clock_pin $inst] }
  }
  foreach pin [get_pins -quiet [get_fanin -to [get_pins u_tile$channel/mark_*] -startpoints_only -flat]] {
    set inst [flop $pin]
    if {$inst ne ""} { lappend registers [clock_pin $inst] }
  }
  set registers [lsort -unique $registers]
  set pin_time [expr {[arrival u_tile$channel/clk] + $tile_latency}]
  if {![llength $registers]} {
    result tile$channel 0 "no port registers found for u_tile$channel"
    continue
  }
  set times [lmap pin $registers { arrival $pin }]
  set offsets [lmap time $times { expr {$time - $pin_time} }]
  set worst [tcl::mathfunc::max {*}[lmap offset $offsets { expr {abs($offset)} }]]
  set skew [expr {[mean $times] - $pin_time}]
  result tile$channel [expr {abs($skew) <= $tile_limit && $worst <= $window}] \
    [format "clock pin %.1f ps with %.1f ps inside, %d port registers at %+.1f ps on average (at most %.0f),\
 worst %.1f ps (at most %.0f)" [arrival u_tile$channel/clk] $tile_latency [llength $registers] $skew $tile_limit \
      $worst $window]
}

# RING STAGES
foreach stage_name {u_ring_stage1 u_ring_stage2} {
  set times {}
  dict for {pin time} [dict get $latencies clk] {
    if {[string match $stage_name.* $pin]} { lappend times $time }
  }
  if {![llength $times]} {
    result $stage_name 0 "no registers found"
    continue
  }
  set early [expr {[tcl::mathfunc::min {*}$times] - $clk_mean}]
  set late [expr {[tcl::mathfunc::max {*}$times] - $clk_mean}]
  result $stage_name [expr {abs($early) <= $window && abs($late) <= $window}] \
    [format "%d registers from %+.1f to %+.1f ps of the mean, at most %.0f" [llength $times] $early $late $window]
}

# SRAMS
# Each SRAM's clock is aimed cts(sram_lead) ps before the registers' mean at SS, for the hold
# that its inputs ask (flow/rsd_top/clock.tcl). At FF the lead shrinks with the tree's delays,
# so at every corner the pin may lie from the mean back to the lead and the window before it,
# and never after the mean.
set sram_lead [expr {[info exists cts(sram_lead)] ? $cts(sram_lead) : 0}]
set faults {}
# The tiles' loop above leaves its own offsets, which the SRAMs' range once took in.
set offsets {}
foreach inst [$design getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
  set offset [expr {[arrival [$inst getName]/clk] - $clk_mean}]
  if {$offset > 0 || $offset < -($sram_lead + $window)} { lappend faults [format "%s %+.1f ps" [$inst getName] $offset] }
  lappend offsets $offset
}
result srams [expr {![llength $faults] && [llength $offsets]}] \
  [format "SRAM clock pins from %+.1f to %+.1f ps of the mean, allowed from %+.1f to 0%s" \
    [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] [expr {-($sram_lead + $window)}] \
    [expr {[llength $faults] ? "; [join $faults {, }]" : ""}]]

# AXI CLOCK
set regs_times {}
dict for {pin time} [dict get $latencies clk] {
  if {[string match u_regs.* $pin]} { lappend regs_times $time }
}
set axi_times [dict values [dict get $latencies axi_clk]]
set axi_offset [expr {[mean $axi_times] - [mean $regs_times]}]
result axi_clk [expr {abs($axi_offset) <= $tile_limit}] \
  [format "%d registers at %.1f ps on average, %+.1f ps from u_regs (at most %.0f)" [llength $axi_times] \
    [mean $axi_times] $axi_offset $tile_limit]

if {$failures} {
  puts "check: $failures failed on $stage at $corner"
  exit 1
}
puts "check: all passed on $stage at $corner"
