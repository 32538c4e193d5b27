include = ["signoff/rsd_top.limits.toml", "signoff/rsd_top.power.toml"]
design = "designs/rsd_top.json"
patience = 4

[files]
synth = "build/rsd_top/1_synth.v"
odb = "build/rsd_top/6_final.odb"
gds = "build/rsd_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rsd_top.func.sdc", "constraints/rsd_top.func.signoff.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rsd_top.shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "rsd_tile"
lef = "build/rsd_tile/views/rsd_tile.lef"
gds = "build/rsd_tile/6_final.gds"
lib = { slow = "build/rsd_tile/views/rsd_tile_SS.lib", typical = "build/rsd_tile/views/rsd_tile_TT.lib", fast = "build/rsd_tile/views/rsd_tile_FF.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after synthesis"

[[allow]]
what = "unread_input"
names = ["s_axi_awprot", "s_axi_arprot"]
reason = "the register map has no protection levels"

# OUTLINE
# Fixed at RTL freeze: four tiles and three channels wide, 2.5:1.
[[goal]]
figure = "die_width_um"
min = 528.17
max = 528.18

[[goal]]
figure = "die_height_um"
min = 211.13
max = 211.15
