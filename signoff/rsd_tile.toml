include = "signoff/rsd_tile.limits.toml"
design = "designs/rsd_tile.json"

[files]
synth = "build/rsd_tile/1_synth.v"
odb = "build/rsd_tile/6_final.odb"
gds = "build/rsd_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rsd_tile.func.sdc"]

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
