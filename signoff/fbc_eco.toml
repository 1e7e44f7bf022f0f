# jollytail-fbc release 1.2 sign-off configuration: the functional ECO on
# release 1.1's final database
include = ["signoff/fbc.limits.toml", "signoff/fbc_power.toml", "signoff/fbc_block.toml"]
design = "eco/design$rtl.json"
patience = 4

# -D rtl=_release_1_1 runs the patched testbench on release 1.1's RTL
[vars]
rtl = ""

[files]
synth = "build/eco/1_synth.v"
odb = "build/eco/final.odb"
gds = "build/eco/final.gds"

# The layout of release 1.1 with the frames-done change
[frozen]
start = "build/fbc/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "release 1.2 adds each lane's frame marks to release 1.1's layout; no start cell moves, and the SoC's floorplan of the block stays"

# ECO targets
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 600

[[goal]]
figure = "nets_rerouted"
max = 1000
