# Psaltery-TTE sign-off configuration
include = ["signoff/psaltery_tte.limits.toml", "signoff/block.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/1_synth.v"
def = "build/10_final.def"
gds = "build/psaltery_tte.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
