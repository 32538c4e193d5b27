include = ["signoff/rsd_top.limits.toml", "signoff/rsd_top.power.toml"]
design = "designs/rsd_top.json"
patience = 4
# axi_clk is clk divided by two outside the block, rising with every other edge of clk
# (interface, Clocks and resets), so the two keep a fixed phase and are timed as one system.
related_clocks = [["axi_clk", "clk"]]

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

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "the registers are 32-bit words; the interface's register map ignores address bits 1 and 0"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "no writable field of the register map reaches above bit 11, and a write to DROP clears it whatever its data"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers OKAY (00) or SLVERR (10) only"

[[allow]]
what = "constant_output"
names = ["s_axi_rdata[18]", "s_axi_rdata[19]", "s_axi_rdata[21]", "s_axi_rdata[23]", "s_axi_rdata[24]", "s_axi_rdata[26]", "s_axi_rdata[27]", "s_axi_rdata[29]", "s_axi_rdata[31]"]
reason = "above bit 15 only the ID register drives read data, and ID (0x5253_4401) has these bits at 0"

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
