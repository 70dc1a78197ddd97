# Psaltery-TTE 1.2 GHz grade sign-off configuration
include = ["signoff/psaltery_tte_fast.limits.toml", "signoff/block.toml", "signoff/updated_kit.toml"]
design = "design_fast.json"
patience = 3

# Kit update copy and the grade's layout after its closing ECO stage, built in a folder of their own, and
# release 1.0's ECO layout, whose footprint the grade keeps
[vars]
kit = "build/fast/kit_update"
layout = "build/fast/eco/3_route.def"
gds = "build/fast/eco/psaltery_tte_eco.gds"
release_layout = "build/eco/3_route.def"

[files]
synth = "build/fast/1_synth.v"
def = "$layout"
gds = "$gds"

# Outline, pins and pin order of release 1.0. The logic is the grade's own.
[frozen]
start = "$release_layout"
keep = ["pins", "pin_order", "outline"]
reason = "the grade takes release 1.0's place on the chip, with logic of its own"

# Modes, with core_clk and the crossing bounds at 833 ps
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD = "833" }
