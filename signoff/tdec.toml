# tdec sign-off configuration

include = ["signoff/tdec.limits.toml", "signoff/tdec.power.toml"]
design = "design.json"

# 61,000 cells flat, with ten gate-level bench runs from four starts on each netlist
patience = 3

[files]
synth = "build/flow/results/asap7/tdec/base/1_2_yosys.v"
odb = "build/flow/results/asap7/tdec/base/6_final.odb"
gds = "build/flow/results/asap7/tdec/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tdec_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tdec_shift.sdc"]

# own overwrite models, since the kit's OR each write into the word
[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# scan chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched by location after global placement"
