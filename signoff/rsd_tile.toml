include = "signoff/rsd_tile.limits.toml"
design = "designs/rsd_tile.json"

[files]
synth = "build/rsd_tile/1_synth.v"
odb = "build/rsd_tile/6_final.odb"
gds = "build/rsd_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rsd_tile.func.sdc", "constraints/rsd_tile.func.signoff.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rsd_tile.shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after synthesis"

# Port budgets of the tile, derived from the top's in the floorplan document
[[timing.port]]
name = "cw_*"
modes = ["func"]
input_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "rec_*"
modes = ["func"]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "mark_*"
modes = ["func"]
input_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "hist_*"
modes = ["func"]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[allow]]
what = "constant_output"
names = ["rec_fix_pos[0]", "rec_fix_pos[18]"]
reason = "entry 0 of each codeword's corrections is always the even symbol of its device, so bit 0 of its position is 0 by the record format"

# OUTLINE
# Fixed at RTL freeze: the die that the core at 52% utilization gives.
[[goal]]
figure = "die_width_um"
min = 122.09
max = 122.10

[[goal]]
figure = "die_height_um"
min = 63.17
max = 63.19
