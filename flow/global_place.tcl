# Global placement

source flow/settings.tcl
read_db $build/3_scan_swap.odb
source flow/read_constraints.tcl
set_routing_layers -signal M2-M7

# Buffer every port, so that each pin sees one cell and no long wire
buffer_ports

# Spread the cells a little above their share of the free rows, timing and routing driven
global_placement -timing_driven -routability_driven -density 0.45

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $build/4_global_place.odb
write_def $build/4_global_place.def
write_verilog -remove_cells TAPCELL_ASAP7_75t_L $build/4_global_place.v

set cells_legal 0
source flow/checks.tcl
