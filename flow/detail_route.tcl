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
route_and_report 9_detail_route

set cells_legal 1
source flow/checks.tcl
