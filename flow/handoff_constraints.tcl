# Hand-off constraints of one mode

source flow/settings.tcl
set views $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)
read_db $::env(HANDOFF_DATABASE)
read_spef $views/${design}_SS.spef

# Read the mode's constraints as the flow does, behind the clock tree
set ::clock_tree_built 1
if {$mode eq "func"} {
    source flow/read_constraints.tcl
    if {[llength $unmatched_queries]} {
        puts "Error: constraint queries match nothing: $unmatched_queries"
        exit 1
    }
} else {
    read_sdc constraints/$mode.sdc
}

# Write the constraints with every value and port delay resolved
write_sdc -digits 4 $views/${design}_$mode.sdc
