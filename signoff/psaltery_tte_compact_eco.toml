# Psaltery-TTE sign-off configuration of the compact derivative with MISS_TUNNEL (release 1.3 on)
include = ["signoff/psaltery_tte_compact_eco.limits.toml", "signoff/block.toml", "signoff/updated_kit.toml"]
design = "design_compact_eco.json"
patience = 3

# The kit update's copy and the layout, built in a folder of their own, and the compact derivative's layout, whose
# outline and pins it keeps. make applies the MISS_TUNNEL patches in eco/ to copies of the RTL, the model and the
# bench in build/compact_eco/src, which design_compact_eco.json names.
[vars]
kit = "build/compact_eco/kit_update"
layout = "build/compact_eco/10_final.def"
gds = "build/compact_eco/psaltery_tte.gds"
compact_layout = "build/compact/10_final.def"

[files]
synth = "build/compact_eco/1_synth.v"
def = "$layout"
gds = "$gds"

# The derivative's outline, pins and pin order. The logic is its own.
[frozen]
start = "$compact_layout"
keep = ["pins", "pin_order", "outline"]
reason = "the level takes the compact derivative's place on the chip, with MISS_TUNNEL in its logic"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
