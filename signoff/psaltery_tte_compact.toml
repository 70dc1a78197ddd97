# Psaltery-TTE compact derivative sign-off configuration
include = ["signoff/psaltery_tte_compact.limits.toml", "signoff/block.toml", "signoff/updated_kit.toml"]
design = "design.json"
patience = 3

# Kit update copy and the derivative's layout, built in a folder of their own, and release 1.0's ECO layout,
# whose pin order the derivative keeps
[vars]
kit = "build/compact/kit_update"
layout = "build/compact/10_final.def"
gds = "build/compact/psaltery_tte.gds"
release_layout = "build/eco/3_route.def"

[files]
synth = "build/compact/1_synth.v"
def = "$layout"
gds = "$gds"

# Pin edges and order of release 1.0, in the derivative's smaller outline
[frozen]
start = "$release_layout"
keep = ["pin_order"]
reason = "the derivative takes release 1.0's pins in the same order on each edge, spread over its shorter edges"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
