# Global routing

set corners {SS FF}
source flow/settings.tcl
read_db $build/7_clock_tree.odb
set ::clock_tree_built 1
source flow/read_constraints.tcl
source flow/figures.tcl

# Route signals on M2 to M7 and the upper clock nets on M4 to M7, and keep a quarter of each layer for
# the detailed router's own detours
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Route without accepting overflow, so that a plan that does not fit stops here
global_route -congestion_report_file $build/reports/8_global_route.congestion.rpt -verbose
estimate_parasitics -global_routing
report_corner_timing $corners

# Repair setup at the slow corner and hold at both on the global routes, the ends that fail alone, then
# legalize and route again the nets that the repairs touched
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 15
set hold_buffers [repair_hold -0.01]
detailed_placement
optimize_mirroring
check_placement -verbose
global_route -end_incremental -congestion_report_file $build/reports/8_global_route.congestion.rpt

# Check the antenna rules, of which the kit's technology file has none, so that a rule added later is seen
set antenna_violations [check_antennas -report_file $build/reports/8_global_route.antenna.rpt]
if {$antenna_violations} {
    puts "Error: $antenna_violations nets break the antenna rules"
    exit 1
}

# Report timing and cells on the repaired routes
estimate_parasitics -global_routing
puts "Hold buffers: $hold_buffers"
report_corner_timing $corners
report_cell_figures
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format summary > $build/reports/8_global_route.worst.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format summary > $build/reports/8_global_route.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/8_global_route.electrical.rpt
report_design_area

write_db $build/8_global_route.odb
write_def $build/8_global_route.def

set cells_legal 1
source flow/checks.tcl
