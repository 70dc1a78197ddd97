# ECO routing and fill

set corners {SS FF}
source flow/settings.tcl
source eco/common.tcl
read_db $eco_build/2_repair.odb
set ::clock_tree_built 1
source flow/read_constraints.tcl
source flow/figures.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# List the nets that the swap and the repair took the wires off. Each stage closed its own incremental
# global route, so these nets have new guides and every other net keeps its wires.
set unwired [unwired_nets]
puts "Nets to route: [llength $unwired]"
foreach net $unwired {
    if {![llength [$net getGuides]]} {
        puts "Error: net [$net getName] has neither wires nor a global route"
        exit 1
    }
}

# Fill the rows before routing, so that the router sees the decap cells' metal
filler_placement $fill_cells
global_connect
check_placement -verbose

# Route the open nets in detail, write the ECO layout and netlist, and report it on extracted wires
set build $eco_build
route_and_report 3_route

# Give the worst slack over the corners, in ps
proc worst_slack {path_delay} {
    set worst {}
    foreach corner $::corners {
        set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $path_delay]]
        if {$worst eq {} || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Repair on the extracted wires where setup or hold still fails, then route the changed nets again and
# report anew, for two rounds at most. The repair stage timed the nets that it changed on estimates,
# which can leave ends a few ps short once they are routed.
for {set round 1} {$round <= 2} {incr round} {
    set setup [worst_slack max]
    set hold [worst_slack min]
    if {$setup >= 0.0 && $hold >= 0.0} break
    puts [format "Repair round %d on extracted wires: setup WNS %.1f ps, hold WNS %.1f ps" $round $setup $hold]
    global_route -start_incremental
    remove_fillers
    set snapshot [layout_snapshot]
    repair_timing -setup -setup_margin 0
    puts "Hold buffers: [repair_hold 0]"
    legalize_changed $snapshot
    global_connect
    destroy_wires [touched_nets $snapshot]
    global_route -end_incremental -congestion_report_file $eco_build/reports/3_route.congestion.rpt
    filler_placement $fill_cells
    global_connect
    route_and_report 3_route
}

# Check for banned cells and open nets
set banned_left [report_limits 3_route]
if {$banned_left} {
    puts "Error: $banned_left banned instances are in the ECO layout"
    exit 1
}
set left [llength [unwired_nets]]
if {$left} {
    puts "Error: $left nets are left without wires"
    exit 1
}
