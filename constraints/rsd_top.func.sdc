# CLOCKS
# axi_clk is clk divided by two outside the block, rising with every other edge of clk, so the
# two are timed as one synchronous system.
create_clock -name clk -period 889 [get_ports clk]
create_clock -name axi_clk -period 1778 [get_ports axi_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
# The SRAM's Liberty is typical alone, so its own delays get 10% in place of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# DRIVERS AND LOADS
# The timing views are written without drivers: write_timing_model would count the clock
# port's driver into every arc.
if {![info exists ::timing_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [all_inputs]
}
set_load 4 [all_outputs]
set_load 10 [get_ports ring_out_*]

# scan_en and test_mode are left free in this mode, so that the flow also times and repairs
# the shift paths.

# TILE CONSTANTS
# Entry 0 of each codeword's corrections is always the even symbol of its device, so the
# tile drives bit 0 of that position as a constant 0 and its timing view has no arc there.
set_case_analysis 0 [get_pins {u_tile*/rec_fix_pos[0] u_tile*/rec_fix_pos[18]}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

# codewords and records
set_input_delay {*}$core -max 400 [get_ports cw*]
set_input_delay {*}$core -min 0 [get_ports cw*]
set_output_delay {*}$core -max 355 [get_ports rec*]
set_output_delay {*}$core -min 0 [get_ports rec*]

# fabric ring
set_input_delay {*}$core -max 445 [get_ports ring_in_*]
set_input_delay {*}$core -min 0 [get_ports ring_in_*]
set_output_delay {*}$core -max 445 [get_ports ring_out_*]
set_output_delay {*}$core -min 0 [get_ports ring_out_*]

# AXI4-Lite
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$axi -max 890 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 890 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# resets, test and scan, half the period of their clock
# Chains 0 to 38 shift on clk, chain 39 on axi_clk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 39} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_inputs [get_ports [concat rst_n scan_en test_mode $core_scan_in]]
set_input_delay {*}$core -max 444.5 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 444.5 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]

set axi_test_inputs [get_ports {axi_rst_n scan_in[39]}]
set_input_delay {*}$axi -max 889 $axi_test_inputs
set_input_delay {*}$axi -min 0 $axi_test_inputs
set_output_delay {*}$axi -max 889 [get_ports {scan_out[39]}]
set_output_delay {*}$axi -min 0 [get_ports {scan_out[39]}]
