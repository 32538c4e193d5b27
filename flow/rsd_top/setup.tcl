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
# view alone, which every corner reads and the SDC derates.
set macros(lef) [list build/rsd_tile/views/rsd_tile.lef $::env(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef]
foreach corner {SS TT FF} {
  set macros(lib,$corner) [list build/rsd_tile/views/rsd_tile_$corner.lib \
    $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib]
}

# FLOORPLAN
set floorplan(corners) {SS}
set floorplan(aspect) 2.5
set floorplan(strip) 2.16
set floorplan(channel_limit) 12.0
set floorplan(strap_pitch) 4.32
set floorplan(m6_pitch) 8.64
set floorplan(halo) {1.08 0}
set floorplan(margin) 0.27
set floorplan(tap_distance) 25
set floorplan(pin_length) 0.24
set floorplan(utilization) 0.72

# GLOBAL PLACEMENT
set global_place(corners) {SS}
set global_place(density) 0.60
set global_place(padding) 0

# PLACEMENT
set place(corners) {SS}
set place(slew_margin) 20
set place(cap_margin) 20
set place(setup_margin) 15
set place(max_utilization) 0.80

# LAYERS
set layers(signal) M2-M7
set layers(clock) M4-M7
set layers(supply) M9
