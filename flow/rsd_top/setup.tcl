# SYNTHESIS
set synth(top) rsd_top
set synth(rtl) {
  rtl/clock_gate.sv rtl/sram_64x256.sv rtl/rsd_history.sv rtl/rsd_ring_stage.sv rtl/rsd_regs.sv
  rtl/rsd_axi_slave.sv rtl/rsd_top.sv
}
set synth(parameters) {}
set synth(clock_period) 889

# MACROS
# The tile is read as its own timing views, the SRAM as the kit's. The SRAM has a typical
# view alone, which every corner reads and the SDC derates. From synthesis to placement
# (VIEWS=early) the top reads the views of the placed tile, so that it is placed while the tile
# is routed; from the tree on, those of the routed tile. The abstract comes from the placed
# tile at every stage: its outline, pins and supply grid are fixed by then, and the views stage
# of the routed tile stops if its abstract differs.
set tile_views build/rsd_tile/views
if {[info exists ::env(VIEWS)] && $::env(VIEWS) eq "early"} { set tile_views build/rsd_tile/views/early }
set macros(lef) [list build/rsd_tile/views/early/rsd_tile.lef $::env(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef]
foreach corner {SS TT FF} {
  set macros(lib,$corner) [list $tile_views/rsd_tile_$corner.lib \
    $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib]
}

# The tile's layout, merged into the top's GDS
set layout(macros) [list build/rsd_tile/6_final.gds]

# FLOORPLAN
set floorplan(corners) {SS}
set floorplan(aspect) 2.5
set floorplan(strip) 2.16
set floorplan(channel_limit) 12.0
set floorplan(strap_pitch) 4.32
set floorplan(m6_pitch) 8.64
# Rows are cut 1.08 um beside a macro's sides and 0.81 um above and below it. With rows up to
# a macro's upper or lower edge, a rail lay on the edge, out of reach of the M5 straps that
# stop about 0.5 um short of the macro, and was fed only from the channels: sign-off read a
# static drop of 13.8% on VDD in those rows, and the M2 rail on an SRAM's edge shorted with
# its obstructions (run top-route-2, review W9). Three rows put the nearest rail under the
# straps' ends.
set floorplan(halo) {1.08 0.81}
set floorplan(margin) 0.27
set floorplan(tap_distance) 25
set floorplan(pin_length) 0.24
set floorplan(utilization) 0.72

# GLOBAL PLACEMENT
set global_place(corners) {SS}
# At 0.60 the placer diverged (GPL-0307) once the tile's views came from its routed database.
set global_place(density) 0.65
set global_place(padding) 0

# SCAN
# Each entry: clock port, first chain, number of chains. Chains 0 to 31 run through the tiles.
set scan(chains) {{clk 32 7} {axi_clk 39 1}}
# The top's chain ports stand on the west edge: each chain starts and ends there (see
# scan_folded in flow/lib/scan.tcl). Along a Hilbert curve, chains 36 to 38 began or ended
# 370 to 485 um from their ports, on the placement of run top-route-7; folded, every end lies
# within 115 um of its port.
set scan(order) folded

# PLACEMENT
set place(corners) {SS}
set place(slew_margin) 20
set place(cap_margin) 20
set place(setup_margin) 15
set place(max_utilization) 0.80
# The fanout limit of design repair. In run top-route-10, without one, a scan-enable net of 105
# SE pins in u_history4 behind one BUFx24 passed the global route's slew estimate and reached
# 337 ps on its extracted wires (limit 320 ps), while the other nets of 80 to 103 loads passed.
# On that routed top a limit of 48 is broken by 100 nets, one of 20 (the tile's) by 441.
set place(max_fanout) 48

# CLOCK TREE
set cts(corners) {SS FF}
set cts(trunk_buffer) BUFx12_ASAP7_75t_L
set cts(tap_buffer) BUFx16f_ASAP7_75t_L
set cts(tile_buffer) BUFx24_ASAP7_75t_L
set cts(root_buffer) BUFx12_ASAP7_75t_L
set cts(tree_buffers) {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set cts(cluster_size) 20
# A leaf of 22 sinks over 40 um gave 63.9 ps of clock slew at TT against 60 (run top-route-2).
set cts(cluster_diameter) 30
set cts(delay_buffer) BUFx4_ASAP7_75t_L
# Each SRAM's own buffer, and how far its clock leads the registers' at SS. Every SRAM input
# asks 50 ps of hold (see flow/rsd_top/clock.tcl), and at FF the tree's delays are about 0.6
# of those at SS. Aimed 80 ps ahead, the SRAMs came 49 to 82 ps ahead of the registers' mean at
# SS, and 1,124 of their 2,040 inputs still had under 10 ps of hold at FF, worst -15.9 ps (a
# session outside the flow on the placement of run top-route-7, before any repair, with the
# platform's clock wire estimate); 110 ps adds about 18 ps at FF.
set cts(sram_buffer) BUFx8_ASAP7_75t_L
set cts(sram_lead) 110
# Gates whose registers are aimed that many ps before the others at SS. On the tree of run
# top-route-11, 569 of the 577 ring inputs had under the global route's 25 ps of hold at FF
# (worst 10.1 ps), and that route's hold buffers crowded the west end of the spine: its repaired
# nets went round tile 4 by the die's bottom strip, and setup fell to -769.5 ps (run
# top-route-12). With u_ring_stage1 aimed 20 ps early the same global route ended at -17.4 ps of
# setup, +8.3 ps of hold and no slew miss, with 5,006 hold buffers against 1,275 (a session
# outside the flow), most of them where the spine has room. 20 ps keeps the stage
# inside the own clock check's 30 ps window.
set cts(gate_leads) {{u_ring_stage1.u_data_gate.u_icg 20}}
set cts(delay_step) 20
set cts(trim_buffers) {
  BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L
  BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L
}
set cts(balance_rounds) 8
set cts(balance_margin) 15
set cts(slew_margin) 20
set cts(cap_margin) 20
set cts(hold_margin) 10
set cts(setup_margin) 0
set cts(max_utilization) 0.80
# Hold is repaired at FF and setup at SS, each in a session with its corner alone.
set cts(repair_sessions) {{hold FF} {setup SS}}
# At FF the top's tree shortens the tiles' lead on the registers more than the tiles' own
# latency shrinks, so every codeword input needs hold buffers, over the default of 20% of the
# cells (RSZ-0060 in runs top-cts-1 and top-cts-2). Those paths have over 200 ps of setup slack
# at SS (run top-cts-3).
set cts(max_buffer_percent) 40

# ROUTING
# Global-route repair reads SS and FF in one session. The tree stage repairs hold at FF alone,
# since views written with several corners loaded once misled a session with both (run
# top-cts-1); the views are now written one corner a session, and a session with SS and FF
# reads the same FF hold as one with FF alone (201 endpoints under 0, worst -10.6 ps, on the
# global route of run top-route-4). Those misses, at the SRAMs' write data, came after the
# tree's repair, which reads placement estimates, and global-route repair at SS alone left
# them. On that route 270 endpoints had under 5 ps of hold at FF.
set route(corners) {SS FF}
# The first detailed route left most of its violations on M2 and M3 in the spine, while global
# route had no overflow and left M5 and M7 almost empty (run top-route-1): M2 and M3 are
# reduced as far as the tile's.
set route(adjustments) {M2 0.5 M3 0.35 M4 0.2 M5 0.15 M6 0.15 M7 0.15}
set route(congestion_iterations) 50
# Hold repair on the global route's wires keeps 15 ps. With 5, u_history4's SRAM into its read
# registers, which hang on another tap point, kept +4.8 ps on the estimate and missed by 6.4 ps
# at sign-off (190 endpoints at SS, run top-route-9): the extracted taps stood up to 20 ps
# apart from the estimate's, in another order.
set route(hold_margin) 15
# The ring inputs lost up to 12 ps of hold at FF between the global route's estimate and the
# routed wires (worst hold after the tap balance +1.2 ps at global route, -11.2 ps at FF in
# the final stage, all of it on ring_in_data into u_ring_stage1; sign-off -10.0 ps, run
# top-route-7). Their setup has half a period to spare. Global-route repair gives them 15 ps
# more; that still left ring_in_data[44] at -5.0 ps at FF and -3.0 ps at TT at sign-off (run
# top-route-9), so they now get 25.
set route(input_hold_margins) {{clk ring_in_* 25}}
set route(max_utilization) 0.85
# Repairs outside the stage's incremental route, which routes only the legaliser's moves (see
# the route stage): inside it, setup repair stopped on GRT-0229 at the top (run top-route-14).
set route(repairs_outside_incremental) 1
# Design repair on the global route's wires (see the route stage). With a margin of 20%, nine
# pins away from the rows that review W14 removed ended up to 23.6 ps over the slew limit
# of 320 ps at SS after detailed routing (u_ring_stage2.stored[179] D 343.6 ps, sign-off of
# run top-route-7).
set route(slew_margin) 30
set route(cap_margin) 20
# Design repair buffers a net where its wire runs, and the scan nets cross their tiles (review
# W7): two buffers over a tile lay beyond the legaliser's default reach of 100 rows, 27 um, and
# the stage stopped (DPL-0036, first try of run top-route-5). Half a tile is 31.6 um. The
# legaliser reads the two figures in um, x and y.
set route(max_displacement) {500 250}
# The first detailed route had not converged after four passes and two and a half hours
# (run top-route-1). Six passes bound the run, so that it reaches a layout and a sign-off
# verdict, with the violations that are left counted there.
set route(end_iteration) 6
# The H-tree's taps get no sizing after routing. With the trunk held to M6 and M7 its six points
# spread over 6.3 ps on the global route's wires and 4.5 ps at SS on the routed, swapped top,
# and the clk registers lay within 18.8 ps of their mean (run top-route-11). Each point's
# sized buffer, there balanced to 4.4 ps, read 12.2 ps again once the database was saved and
# opened, and was left out.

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
# The tap spread, slew, setup and hold are read at SS in func mode, and hold at FF in both
# modes; a round repairs one corner. Slew repair keeps eco(slew_margin) percent below the limit.
# On the top of run top-route-8 four pins ended up to 12.0 ps over the slew limit at SS and
# 325 endpoints under 0 of hold at SS (246 of them -13.5 ps, u_history3's SRAM into its read
# registers), which no stage after the global route had read.
# Hold at TT as well: in run top-route-9 one ring input missed it there by 3.0 ps at sign-off
# (ring_in_data[44], -5.0 ps at FF).
set eco(checks) {{taps func SS} {balance func SS} {slew func SS} {setup func SS} {hold func SS} {hold func FF} {hold shift FF}
  {hold func TT}}
set eco(slew_margin) 5
# The tap spread is read on the extracted wires and reported against eco(tap_limit), the 10 ps
# of R7, and never repaired in this stage (see flow/scripts/eco.tcl).
set eco(tap_limit) 10
# The axi_clk registers are brought to u_regs' on the extracted wires where they stand more than
# eco(balance_limit) ps apart at SS, by BUFx4 cells in front of the axi_clk tree or by taking out
# the tree stage's delay buffers (see flow/scripts/clock_balance.tcl); the own clock check allows
# 20 ps.
set eco(balance_clock) {axi_clk clkbuf_axi_root u_regs.*}
set eco(balance_buffer) BUFx4_ASAP7_75t_L
set eco(balance_limit) 10
# Two rounds at the top, SS and then FF. On the routed tile one round's detailed route, for five
# hold buffers, took about 20 minutes a pass on 2 threads over the whole block (run
# top-route-9); on a copy of that run's top, beside its sign-off on 11 of the 15 cores, a
# round's detailed route on 4 threads had done half its first pass after 55 minutes. Alone on
# 12 threads, run top-route-10's one round at SS routed 515 nets again in about 30 minutes (0
# violations). That round moved column 1 and column 3 about 37 ps earlier at SS to balance the
# taps and repaired hold at SS alone, which left 51 endpoints under 5 ps of hold at FF (worst
# -8.0 ps, u_history4's read registers): the second round repairs them. In run top-route-12 two
# rounds, SS and FF, left hold at SS (-9.8 ps) and TT (-1.4 ps); a round of 8 hold buffers there
# took 12 minutes with its routing and measurement, so a third is allowed. Run top-route-13's third
# round, at SS, ended at -0.3 ps of setup on two endpoints: a fourth is allowed.
set eco(max_rounds) 4
set eco(hold_margin) 5
set eco(max_utilization) 0.85
# For endpoints that repair_timing leaves (RSZ-0064), placed by insert_buffer, which ignores
# the kit's dont_use list
set eco(delay_cell) HB1xp67_ASAP7_75t_L
set eco(delay_passes) 4
set eco(end_iteration) 64

# FINAL
set final(corners) {SS}
set final(activity) 0.2

# POWER
# Bumps on M9 for the drop analysis: one for each rail every bump_pitch um, and a VDD and a VSS
# bump over each SRAM pair. Each is fed at points every point_step um along the straps of its
# net under its pad. volts is the slow corner's supply.
set power(bump_pitch) 50
set power(pad) 16
set power(point_step) 2
set power(volts) 0.63
# The tile's own sign-off power at SS (run tile-route-3), which the drop estimate adds to each copy
set power(tile_mw) 13.38

# LAYERS
set layers(signal) M2-M7
# Clock nets that drive no register, the H-tree's trunk among them, stay on M6 and M7 (see
# flow/rsd_top/clock.tcl).
set layers(clock) M6-M7
set layers(supply) M9

# VIEWS
# Each input's clock, for the derates that the views fold into the input arcs: the AXI4-Lite
# ports, axi_rst_n and chain 39 run on axi_clk, every other input on clk.
set views(input_clocks) {{axi_clk {s_axi_* axi_rst_n {scan_in\[39\]}}} {clk *}}
