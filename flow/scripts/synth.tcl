yosys -import
source flow/lib/kit.tcl
source flow/lib/settings.tcl
load_settings $::env(BLOCK)
set build $::env(BUILD_DIR)
file mkdir $build/reports

# LIBRARIES
set libs [kit_libs SS LVT]
foreach lib $libs { read_liberty -lib $lib }

# Hardened blocks and SRAMs stay black boxes, known from their Liberty.
if {[info exists macros(lib,SS)]} {
  foreach lib $macros(lib,SS) { read_liberty -lib $lib }
}

set lib_args {}
foreach lib $libs { lappend lib_args -liberty $lib }
set dont_use_args {}
foreach cell $kit_dont_use { lappend dont_use_args -dont_use $cell }

# RTL
set slang_args [list --top $synth(top) -D SYNTHESIS --ignore-assertions]
foreach {name value} $synth(parameters) { lappend slang_args -G $name=$value }
read_slang {*}$slang_args {*}$synth(rtl)
setattr -unset init
hierarchy -check -top $synth(top)

# GENERIC SYNTHESIS
# Adders stay generic gates with a Kogge-Stone carry, so ABC maps them for delay.
synth -top $synth(top) -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
renames -wire
opt -purge

# FLIP-FLOPS
# Plain DFFHQNx1 first, then its scan twin. The platform's DFFHQx4 has none.
set flop_lib [lindex $libs end]
dfflibmap -liberty $flop_lib {*}$dont_use_args \
  -dont_use DFFHQNx2* -dont_use DFFHQNx3* -dont_use DFFL* -dont_use DFFASR* \
  -dont_use SDF* -dont_use DHL* -dont_use DLL* -dont_use ICG*
opt
setundef -zero

# COMBINATIONAL MAPPING
set constraints $build/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell [lindex $kit_buffer 0]"
puts $file "set_load 3.898"
close $file
abc -script "+strash;dch;map -B 0.9 {D};topo;stime -c;buffer -c;upsize -c {D};dnsize -c {D};stime -p" \
  {*}$lib_args {*}$dont_use_args -D $synth(clock_period) -constr $constraints
splitnets
opt_clean -purge

# SCAN FLOPS
techmap -map flow/lib/scan_flops.v
hilomap -singleton -locell {*}$kit_tie_low -hicell {*}$kit_tie_high
insbuf -buf {*}$kit_buffer
opt_clean -purge

# CHECKS AND NETLIST
tee -o $build/reports/synth_check.txt check -assert -mapped
set stat [tee -q -o $build/reports/synth_stat.txt -s result.string stat {*}$lib_args]
set plain [string trim [tee -q -s result.string select -list t:DFF*]]
if {$plain ne ""} { error "flip-flops left without a scan twin: $plain" }
regexp {(\d+) +\S+ +cells} $stat -> cells
regexp {Chip area for module \S+: (\S+)} $stat -> area
regexp {(\d+) objects} [tee -q -s result.string select -count t:SDFH*] -> flops
regexp {(\d+) objects} [tee -q -s result.string select -count t:ICG*] -> gates
set file [open $build/reports/synth_cells.txt w]
puts $file [format "synth: %s cells, %.1f um2, %d scan flops, %d clock gates" $cells $area $flops $gates]
# Macros count among the cells but have no area in the kit's Liberty.
if {[info exists macros(lib,SS)]} {
  set instances 0
  foreach lib $macros(lib,SS) {
    set handle [open $lib]
    foreach {match name} [regexp -all -inline {\ycell\s*\(\s*"?(\w+)"?\s*\)} [read $handle]] {
      regexp {(\d+) objects} [tee -q -s result.string select -count t:$name] -> count
      incr instances $count
    }
    close $handle
  }
  puts $file "synth: [expr {$cells - $instances}] cells of the block's own and $instances macros"
}
close $file
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v.tmp
file rename -force $build/1_synth.v.tmp $build/1_synth.v
