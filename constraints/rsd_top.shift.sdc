# CLOCKS
create_clock -name clk -period 5000 [get_ports clk]
create_clock -name axi_clk -period 5000 [get_ports axi_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
# The SRAM's Liberty is typical alone, so its own delays get 10% in place of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# SHIFT
# Every scan flop and clock gate is in test: flops take SI, gates pass the clock.
set_case_analysis 1 [get_ports scan_en]
# test_mode is held high through scan test, which keeps every SRAM disabled.
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports ring_out_*]

# TILE CONSTANTS
# Entry 0 of each codeword's corrections is always the even symbol of its device, so the
# tile drives bit 0 of that position as a constant 0 and its timing view has no arc there.
set_case_analysis 0 [get_pins {u_tile*/rec_fix_pos[0] u_tile*/rec_fix_pos[18]}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

# Chain 39 and the AXI4-Lite ports run on axi_clk, every other port on clk.
set axi_inputs [get_ports {axi_rst_n scan_in[39] s_axi_*} -filter "direction == input"]
set axi_outputs [get_ports {scan_out[39] s_axi_*} -filter "direction == output"]
set core_inputs {}
foreach port [get_ports * -filter "direction == input"] {
  set name [get_full_name $port]
  if {$name ni {clk axi_clk scan_en test_mode axi_rst_n scan_in[39]} && ![string match s_axi_* $name]} {
    lappend core_inputs $port
  }
}
set core_outputs {}
foreach port [all_outputs] {
  set name [get_full_name $port]
  if {$name ne "scan_out\[39\]" && ![string match s_axi_* $name]} { lappend core_outputs $port }
}

set_input_delay {*}$core -max 2500 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 2500 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$axi -max 2500 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 2500 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs
