# Hand-off layout views

source flow/settings.tcl
set views $::env(HANDOFF_DIR)
read_db $::env(HANDOFF_DATABASE)

# Extract the routed wires
# The kit has one set of extraction rules, with a single density model, for every corner. This one
# extraction is therefore the parasitics of SS, TT and FF alike, and the other corners' files are copies.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/${design}_SS.spef

# Write the abstract
# Every routing layer is blocked over the whole die, so the top reaches the block only at its pins.
write_abstract_lef -bloat_occupied_layers $views/$design.lef

# Write the netlist without power pins, taps and fill
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_L $fill_cells] $views/$design.v
