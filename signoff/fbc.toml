# jollytail-fbc sign-off configuration: the implementation's part
include = "signoff/fbc.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/fbc/1_synth.v"
odb = "build/fbc/final.odb"
gds = "build/fbc/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fbc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fbc_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# scan is stitched after synthesis; functional comparisons hold it off
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and clock-gate test enables are inserted by the flow after synthesis"
