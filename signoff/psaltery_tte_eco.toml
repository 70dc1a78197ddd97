# Psaltery-TTE ECO sign-off configuration
include = ["signoff/psaltery_tte.limits.toml", "signoff/block.toml", "signoff/updated_kit.toml"]
design = "design.json"
patience = 3

# Kit update copy, ECO layout and frozen layout. A census of the frozen layout on the updated kit
# points layout and gds at the frozen files with -D.
[vars]
kit = "build/kit_update"
layout = "build/eco/3_route.def"
gds = "build/eco/psaltery_tte_eco.gds"
frozen_layout = "build/10_final.def"

[files]
synth = "build/1_synth.v"
def = "$layout"
gds = "$gds"

# Changes against the frozen layout
[frozen]
start = "$frozen_layout"
keep = ["logic", "pins", "pin_order", "outline"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
