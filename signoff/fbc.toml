# jollytail-fbc sign-off configuration: the implementation's part
include = ["signoff/fbc.limits.toml", "signoff/fbc_power.toml", "signoff/fbc_block.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/fbc/1_synth.v"
odb = "build/fbc/final.odb"
gds = "build/fbc/final.gds"
