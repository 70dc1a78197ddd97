# Psaltery-TTE sign-off configuration of the metal-only change on the compact derivative (release 1.3)
include = ["signoff/psaltery_tte_compact_eco.limits.toml", "signoff/block.toml", "signoff/updated_kit.toml"]
design = "design_compact_eco.json"
patience = 3

# The kit update's copy, the patched RTL's synthesis, the ECO layout and the derivative's final routed layout,
# which the ECO starts from. make applies the release 1.3 patches in eco/ to copies of the RTL, the model and
# the bench in build/compact_eco/src, which design_compact_eco.json names.
[vars]
kit = "build/compact_eco/kit_update"
layout = "build/compact_eco/11_metal_eco.def"
gds = "build/compact_eco/psaltery_tte.gds"
start_layout = "build/compact/10_final.def"

[files]
synth = "build/compact_eco/1_synth.v"
def = "$layout"
gds = "$gds"

# A metal-only change: the same cells in the same places, fill and taps included, and the same pins and outline
[frozen]
start = "$start_layout"
keep = ["base_layers", "pins", "outline"]
reason = "the change is made in metal alone, on spare cells that the derivative's base layers already hold"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
