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
