# Detailed placement

source flow/settings.tcl
read_db $build/5_scan_chains.odb
source flow/read_constraints.tcl
set_routing_layers -signal M2-M7

# Repair slew, load and fanout, the scan enable's fanout among them, then legalize
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

# Report placed timing at the slow corner
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format summary > $build/reports/6_detail_place.worst.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $build/reports/6_detail_place.paths.rpt
report_design_area

write_db $build/6_detail_place.odb
write_def $build/6_detail_place.def
write_verilog -remove_cells TAPCELL_ASAP7_75t_L $build/6_detail_place.v

set cells_legal 1
source flow/checks.tcl
