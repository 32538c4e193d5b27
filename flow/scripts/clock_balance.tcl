# CLOCK BALANCE (ECO stage)
# eco(balance_clock) {CLOCK ROOT PATTERN}: the registers of CLOCK against the mean late arrival of
# the clk registers whose names match PATTERN. The tree stage balances them on placement
# estimates, which put the clk trunk, held to M6 and M7, about 60 ps earlier at SS than its
# routed wires: on the swapped top of run top-route-11 the axi_clk registers came 79.0 ps before
# u_regs' at SS, where the global route's estimate read 21.8 ps, since the trunk's extracted
# segments carry about a quarter more capacitance than its estimate.

proc balance_mean {pins} {
  if {![llength $pins]} { error "balance: no registers" }
  set sum 0.0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} { error "balance: no arrival at [get_full_name $pin]" }
    set sum [expr {$sum + $arrival}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Late arrival of the reference registers less that of CLOCK's, in ps
proc balance_deficit {} {
  lassign $::eco(balance_clock) clock root pattern
  set clocked [all_registers -clock [get_clocks $clock] -clock_pins]
  set reference [lmap pin [all_registers -clock [get_clocks clk] -clock_pins] {
    if {![string match $pattern [get_full_name $pin]]} continue
    set pin
  }]
  return [expr {[balance_mean $reference] - [balance_mean $clocked]}]
}

# Loads of the root buffer's output
proc balance_loads {} {
  set root [[ord::get_db_block] findInst [lindex $::eco(balance_clock) 1]]
  if {$root eq "NULL"} { error "balance: no root buffer [lindex $::eco(balance_clock) 1]" }
  set net [[$root findITerm Y] getNet]
  return [list $net [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]]
}

# One buffer in front of the root buffer's loads, or out of the chain behind it. A buffer is
# taken out by handing its loads back to its input net.
proc balance_step {direction} {
  lassign [balance_loads] net loads
  if {$direction > 0} {
    set pins [lmap iterm $loads { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
    insert_buffer -buffer_cell $::eco(balance_buffer) -load_pins $pins -buffer_name clkbalance -net_name clknet_balance
    return
  }
  set first [[lindex $loads 0] getInst]
  if {[llength $loads] != 1 || ![string match clk* [$first getName]] || [$first findITerm Y] eq "NULL"} {
    error "balance: no delay buffer to take out behind [lindex $::eco(balance_clock) 1]"
  }
  set output [[$first findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $first} continue
    $iterm disconnect
    $iterm connect $net
  }
  odb::dbInst_destroy $first
  odb::dbNet_destroy $output
}

# Buffers are added or taken out one at a time while that brings the deficit nearer to 0.
proc balance_clock {} {
  set deficit [balance_deficit]
  set steps 0
  while {$steps < 40} {
    set direction [expr {$deficit > 0 ? 1 : -1}]
    balance_step $direction
    set after [balance_deficit]
    if {abs($after) >= abs($deficit)} {
      balance_step [expr {-$direction}]
      break
    }
    set deficit $after
    incr steps $direction
  }
  return [list $steps [balance_deficit]]
}
