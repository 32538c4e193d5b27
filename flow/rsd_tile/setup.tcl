# SYNTHESIS
set synth(top) rsd_tile
set synth(rtl) {
  rtl/rsd_gf_pkg.sv rtl/clock_gate.sv rtl/rsd_bank.sv rtl/rsd_tile_input.sv rtl/rsd_syndrome.sv
  rtl/rsd_scorer.sv rtl/rsd_rank.sv rtl/rsd_candidates.sv rtl/rsd_trial.sv rtl/rsd_select.sv
  rtl/rsd_record.sv rtl/rsd_tile.sv
}
set synth(parameters) {}
set synth(clock_period) 889

# FLOORPLAN
set floorplan(utilization) 0.52
set floorplan(aspect) 2.0
set floorplan(corners) {SS}
set floorplan(tap_distance) 25
set floorplan(margin) 1.35
set floorplan(pin_layer) M5
set floorplan(pin_length) 0.24
set floorplan(south_pin_pitch) 0.576
set floorplan(south_span) 30

# GLOBAL PLACEMENT
set global_place(corners) {SS}
set global_place(density) 0.60
set global_place(padding) 0

# SCAN
# Each entry: clock port, first chain, number of chains
set scan(chains) {{clk 0 4}}

# PLACEMENT
set place(corners) {SS}
set place(slew_margin) 20
set place(cap_margin) 20
set place(setup_margin) 15
set place(max_utilization) 0.65
set place(max_fanout) 20
set place(buffer_inputs) 1

# CLOCK TREE AND REPAIR
set cts(corners) {SS FF}
set cts(slew_margin) 20
set cts(cap_margin) 20
set cts(hold_margin) 15
set cts(setup_margin) 10
set cts(max_utilization) 0.65
# The codeword inputs had been given 100 ps of extra hold margin here (cts(input_hold_margins),
# review W6: 3,276 buffers), since the top's tree clocked every tile late. It did so because it
# read the tile's internal latency from the view's setup, 161.9 ps at SS, where the tile's
# registers are clocked 294.4 ps after its pin (review W11). With the tiles aimed by their
# measured latency, the margin is gone: on the top's first tree over a tile without it, a
# codeword input had +0.4 ps of hold at FF before any repair, the worst -4.3 ps (run
# top-route-7, M5 clock wires), which the top's own hold repair covers. It cost the codeword inputs 9.9 ps of setup at
# the top's ports, and 139.8 ps in flat timing together with the top's buffers (run top-route-5).
# Hold is repaired at FF and setup at SS, each in a session with its corner alone. With both
# corners in one session, the codeword inputs' margin took 5,595 buffers, the most that repair
# may add, and still missed by 71 ps.
set cts(repair_sessions) {{hold FF} {setup SS}}
set cts(max_buffer_percent) 30

# ROUTING
set route(corners) {SS FF}
# Global routing with M2 at 0.35 left M2 55% full and M5 and M6 under 8%, and detailed routing
# took about an hour (runs tile-route-1 and tile-route-2): M2 and M3 are reduced further.
set route(adjustments) {M2 0.5 M3 0.35 M4 0.2 M5 0.15 M6 0.15}
set route(congestion_iterations) 50
set route(hold_margin) 20
set route(hold_after_setup) 1
# The delay cell for endpoints that setup repair leaves under the hold margin, placed by
# insert_buffer, which ignores the kit's dont_use list. An endpoint gets it only with this much
# setup slack (ps); the cell takes about 22 ps of it at SS. Global-route parasitics gave the
# reset paths to stage_valid 26.5 to 39.7 ps, where sign-off's gave 60 to 71 ps at SS
# (runs tile-route-6 and tile-route-4).
set route(delay_cell) HB1xp67_ASAP7_75t_L
set route(delay_setup_slack) 25
set route(max_utilization) 0.70
set route(end_iteration) 64

# THRESHOLD-VOLTAGE SWAPS
# Setup at SS on the routed database, with a margin for the difference between the flow's
# extraction and sign-off's (-4.6 against -2.2 ps on one tile path, run tile-route-7). Each
# swapped cell keeps 10 ps of hold at FF, since flat timing of the top reads a block's hold
# up to 6 ps worse than the block alone.
set swap(corners) {SS FF}
set swap(setup_margin) 5
set swap(hold_margin) 10
set swap(passes) 4

# ECO
# Slew, setup and hold are read at SS in func mode, and hold at FF in both modes; a round
# repairs one corner. Slew repair keeps eco(slew_margin) percent below the limit.
set eco(checks) {{slew func SS} {setup func SS} {hold func SS} {hold func FF} {hold shift FF}}
set eco(slew_margin) 5
set eco(max_rounds) 2
set eco(hold_margin) 5
set eco(max_utilization) 0.70
# For endpoints that repair_timing leaves (RSZ-0064), placed by insert_buffer, which ignores
# the kit's dont_use list
set eco(delay_cell) HB1xp67_ASAP7_75t_L
set eco(delay_passes) 4
set eco(end_iteration) 64

# FINAL
set final(corners) {SS}
set final(activity) 0.2

# LAYERS
set layers(signal) M2-M6
set layers(clock) M4-M6

# VIEWS
# Slew at which the views' scalar input arcs are read, and the max_transition that they give
# each data input pin (see flow/scripts/views.tcl). In run top-route-10 the top's wires gave
# the tiles' 32 scan inputs 150 to 500 ps of slew at SS, and all other input pins but 24 under
# 30 ps. On that run's tile the view's setup at scan_in[2] moved by 13.7 ps and its hold by
# 13.9 ps between an ideal edge and 60 ps, so a pin anywhere from 0 to 40 ps is read within
# about 5 ps.
set views(input_transition) 20
set views(max_transition) 40
