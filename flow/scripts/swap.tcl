source flow/lib/session.tcl
# Setup misses left on the routed database are mended by threshold-voltage swaps alone: each
# LVT cell on a failing path may become its SLVT twin, which has the same layout and pins and
# another implant, so that no cell moves and no wire changes. A swap stands only where the
# cell's pins keep their hold margin. Setup is read at SS and hold at FF, on the parasitics
# that the extraction session wrote from 5_route.
open_stage 5_route $swap(corners)
read_built_constraints func
# Sign-off's func mode adds its own SDC, which holds the test inputs at 0.
read_constraints func.signoff
set_parasitics
set spef $build/5_route.[lindex $swap(corners) 0].spef
if {![file exists $spef]} { error "swap: $spef is missing" }
read_spef $spef
budgets_on_parasitics func [list read_spef $spef]

set block [ord::get_db_block]
set db [ord::get_db]
set slow [lindex $kit_tag(LVT) 0]
set fast [lindex $kit_tag(SLVT) 0]

proc worst {delay} { sta::time_sta_ui [sta::worst_slack_cmd $delay] }
set setup_before [worst max]
set hold_before [worst min]

# The output pins' worst hold slack, in ps, over every corner
proc hold_at {inst} {
  set worst 1e9
  foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

set swaps 0
set refused 0
# A swap that is taken back leaves stale delays behind in the incremental update: on the top's
# routed database the session read a worst setup of -724.9 ps after its swaps, where a fresh
# session and a full update both read -261.8 ps (run top-route-2's database). Each pass and the
# closing figures start from a full update.
for {set pass 1} {$pass <= $swap(passes)} {incr pass} {
  sta::delays_invalid
  set ends [find_timing_paths -path_delay max -slack_max $swap(setup_margin) -group_path_count 100000 \
              -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {![llength $ends]} break
  # The paths are read first: a timing update frees them.
  set paths {}
  foreach end $ends {
    set cells {}
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} continue
      set cell [get_full_name [get_cells -of_objects $pin]]
      if {[lsearch -exact $cells $cell] < 0} { lappend cells $cell }
    }
    lappend paths [list [get_full_name [get_property $end endpoint]] $cells]
  }
  # Along each path from its start, cells are swapped until the endpoint has its margin.
  set changed 0
  foreach path $paths {
    lassign $path endpoint cells
    set pin [get_pins -quiet $endpoint]
    if {![llength $pin]} { set pin [get_ports $endpoint] }
    foreach name $cells {
      if {[get_property $pin slack_max] >= $swap(setup_margin)} break
      set inst [$block findInst $name]
      if {$inst eq "NULL"} continue
      set master [$inst getMaster]
      set from [$master getName]
      if {![string match "*_$slow" $from] || [$master isSequential]} continue
      # Cells of the clock network keep their flavour.
      set on_clock 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set on_clock 1 }
      }
      if {$on_clock} continue
      set twin [$db findMaster [string range $from 0 end-[string length $slow]]$fast]
      if {$twin eq "NULL"} continue
      $inst swapMaster $twin
      if {[hold_at $inst] < $swap(hold_margin)} {
        $inst swapMaster $master
        incr refused
      } else {
        incr swaps
        incr changed
      }
    }
  }
  puts [format "swap: pass %d, %d endpoints under %s ps of setup, %d cells swapped" \
    $pass [llength $ends] $swap(setup_margin) $changed]
  if {!$changed} break
}

sta::delays_invalid
set setup_after [worst max]
set hold_after [worst min]
puts [format "swap: %d cells to SLVT, %d refused for hold; worst setup %.1f to %.1f ps, worst hold %.1f to %.1f ps" \
  $swaps $refused $setup_before $setup_after $hold_before $hold_after]

# SUPPLIES
# global_connect skips cells marked dont_touch. The top's tap buffers take the mark where the
# global-route stage puts them in, and they reached the final stage with their supply pins
# open (run top-route-7). Each marked cell with an open supply pin is connected here, its mark
# lifted for the connection; their rails already touch the rows' own.
set open_supplies {}
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open_supplies $inst
      break
    }
  }
}
if {[llength $open_supplies]} {
  foreach inst $open_supplies { $inst setDoNotTouch 0 }
  connect_supplies
  foreach inst $open_supplies { $inst setDoNotTouch 1 }
}
puts "swap: supplies connected on [llength $open_supplies] cells marked dont_touch"
save_stage 5_swap
