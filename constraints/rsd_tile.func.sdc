# CLOCK
create_clock -name clk -period 889 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# DRIVERS AND LOADS
# The timing views are written without drivers: write_timing_model would count the clock
# port's driver into every arc.
if {![info exists ::timing_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [all_inputs]
}
set_load 4 [all_outputs]

# scan_en is not held in this mode, so that the flow also times and repairs the shift paths.

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# outer edge, codewords and records
set_input_delay {*}$outside -max 445 [get_ports cw_*]
set_input_delay {*}$outside -min 0 [get_ports cw_*]
set_output_delay {*}$outside -max 400 [get_ports rec_*]
set_output_delay {*}$outside -min 0 [get_ports rec_*]

# spine edge, registered on both sides
set_input_delay {*}$outside -max 445 [get_ports mark_*]
set_input_delay {*}$outside -min 0 [get_ports mark_*]
set_output_delay {*}$outside -max 445 [get_ports {hist_* drop_pulse}]
set_output_delay {*}$outside -min 0 [get_ports {hist_* drop_pulse}]

# reset and scan, wired from the top's ports
set_input_delay {*}$outside -max 645 [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en scan_in[*]}]
set_output_delay {*}$outside -max 645 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]
