include = "signoff/rds.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/rds.v"
def = "build/flow/results/asap7/rds/base/6_final.def"
gds = "build/flow/results/asap7/rds/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rds.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rds.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first global placement"
