# Hand-off timing model of one corner

set corners [list $::env(HANDOFF_CORNER)]
source flow/settings.tcl
set views $::env(HANDOFF_DIR)
read_db $::env(HANDOFF_DATABASE)
read_spef $views/${design}_$corners.spef

# Read the functional constraints without the boundary driver
# A driving cell on the clock port adds its delay to every arc of the model, so the model's copy of the
# constraints leaves set_driving_cell out.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODEL_SDC)

# Write the model with this corner alone loaded
# With several corners in one session the fast model would take the slow clock-to-output delay.
write_timing_model -library_name ${design}_$corners -cell_name $design $views/${design}_$corners.lib
