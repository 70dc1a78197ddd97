# Detailed routing

set corners {SS FF}
source flow/settings.tcl
read_db $build/8_global_route.odb
set ::clock_tree_built 1
source flow/read_constraints.tcl
source flow/figures.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# Fill the rows before routing, so that the router sees the decap cells' metal
filler_placement $fill_cells
global_connect
check_placement -verbose

# Route on M2 to M7 along the global routes
detailed_route -output_drc $build/reports/9_detail_route.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
    -verbose 1
set antenna_violations [check_antennas -report_file $build/reports/9_detail_route.antenna.rpt]
set report [open $build/reports/9_detail_route.drc.rpt]
set router_violations [regexp -all -line {^violation type} [read $report]]
close $report

# Write the routed layout before extraction, which drops the router's patches
write_db $build/9_detail_route.odb
write_def $build/9_detail_route.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_L $fill_cells] $build/9_detail_route.v

# Report timing, clocks and cells on the extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/9_detail_route.spef
read_spef $build/9_detail_route.spef
report_corner_timing $corners
report_clock_figures $corners
report_macro_clocks $corners 15.0
report_cell_figures
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format summary > $build/reports/9_detail_route.worst.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format summary > $build/reports/9_detail_route.hold.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $build/reports/9_detail_route.paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/9_detail_route.electrical.rpt
report_design_area
puts "Router violations: $router_violations"
puts "Antenna violations: $antenna_violations"

set cells_legal 1
source flow/checks.tcl
