source flow/lib/session.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_place"}]
set corner [lindex $final(corners) 0]
set sources_file signoff/$block.power.toml
set limits_file signoff/$block.limits.toml
foreach file [list $build/$stage.odb $sources_file $limits_file] {
  if {![file exists $file]} { error "ir_estimate: $file does not exist" }
}
open_stage $stage [list $corner]

# TIMING AND ACTIVITY
set parasitics [read_stage_timing $stage func $corner]
set_power_activity -input -activity $final(activity)

# The platform gives M8 and M9 no resistance. Sign-off reads 0.01 for both, above the
# extraction rules' 8.4e-3 and 8.9e-3, so the estimate takes the higher value.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# BUMPS
# The feed points of signoff's power.sources, written as a voltage source file for each net.
set handle [open $sources_file]
set text [read $handle]
close $handle
foreach net {VDD VSS} {
  if {![regexp "sources\\.$net = \\\[(.*?)\\n\\\]" $text -> body]} {
    error "ir_estimate: $sources_file has no sources.$net"
  }
  set points [regexp -all -inline {\["M9", ([-0-9.]+), ([-0-9.]+)\]} $body]
  if {![llength $points]} { error "ir_estimate: sources.$net in $sources_file holds no M9 point" }
  set volts [expr {$net eq "VDD" ? $power(volts) : 0}]
  set vsrc($net) $build/reports/$stage.$net.vsrc
  set handle [open $vsrc($net) w]
  foreach {match x y} $points { puts $handle "$x,$y,$power(point_step),$volts" }
  close $handle
  puts [format "ir_estimate: %s fed at %d points from %s" $net [expr {[llength $points] / 3}] $sources_file]
}

# MACRO POWER
# The SRAMs get the limits' macro_mw on top of their Liberty power, as in sign-off, and each
# tile the power of its own sign-off run, since its timing view carries none.
set handle [open $limits_file]
set limits [read $handle]
close $handle
set added [dict create]
if {[regexp {macro_mw\s*=\s*\{([^\}]*)\}} $limits -> body]} {
  foreach {match name value} [regexp -all -inline {(\w+)\s*=\s*([0-9.]+)} $body] { dict set added $name $value }
}
dict set added rsd_tile $power(tile_mw)
set powered 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $added $master]} {
    if {[[$inst getMaster] isBlock]} { error "ir_estimate: no power for macro [$inst getName] ($master)" }
    continue
  }
  set liberty [lindex [sta::instance_power [sta::find_instance [$inst getName]] [sta::cmd_scene]] 3]
  set watts [expr {$liberty + 1e-3 * [dict get $added $master]}]
  set_pdnsim_inst_power -inst [$inst getName] -power $watts -corner $corner
  incr powered
}
puts "ir_estimate: power of $powered macros set, [join [lmap {name value} $added {format "%s +%s mW" $name $value}] {, }]"

# ANALYSIS
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $power(volts) : 0}] -corner $corner
}
foreach net {VDD VSS} {
  utl::teeStringBegin
  analyze_power_grid -net $net -corner $corner -vsrc $vsrc($net) \
    -error_file $build/reports/$stage.$net.ir.rpt -voltage_file $build/reports/$stage.$net.voltage.csv
  set log [utl::teeStringEnd]
  if {![regexp {Percentage drop\s*:\s*(\S+)} $log -> drop($net)]} { error "ir_estimate: no drop reported for $net" }
}

# WORST INSTANCES
# As in sign-off, only cells and macros with signal pins count, so taps and fill are left out.
set loads [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      dict set loads [string map {\\ {}} [$inst getName]] 1
      break
    }
  }
}
foreach net {VDD VSS} {
  set handle [open $build/reports/$stage.$net.voltage.csv]
  gets $handle
  set worst_drop -1
  while {[gets $handle line] >= 0} {
    lassign [split $line ,] name terminal layer x y value
    if {![dict exists $loads [string map {\\ {}} $name]]} continue
    set cell_drop [expr {$net eq "VDD" ? $power(volts) - $value : $value}]
    if {$cell_drop > $worst_drop} { set worst_drop $cell_drop; set worst_place [list $name $x $y] }
  }
  close $handle
  if {$worst_drop < 0} { error "ir_estimate: $build/reports/$stage.$net.voltage.csv holds no cell" }
  puts [format "ir_estimate: %s static drop %.2f%% (%.2f mV) at %s (%s, %s), solver's %s%%, input activity %s, %s, %s" \
    $net [expr {100 * $worst_drop / $power(volts)}] [expr {1e3 * $worst_drop}] {*}$worst_place $drop($net) \
    $final(activity) $stage $parasitics]
}
