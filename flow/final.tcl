# Final layout

set corners {SS FF}
source flow/settings.tcl
read_db $build/9_detail_route.odb
set ::clock_tree_built 1
source flow/read_constraints.tcl
source flow/figures.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
read_spef $build/9_detail_route.spef

set block [ord::get_db_block]
set db [ord::get_db]

# Open an incremental route and take out the fill, so that the changes below find rows and tracks
global_route -start_incremental
remove_fillers

# Give the instance that drives a net
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# Resize the two clock buffers of each macro whose extracted clock lands outside 30 to 50 ps ahead of
# its registers. The estimates of the clock tree stage misjudge the long wires to some taps by up to
# 20 ps. Delay cells at the tap slow a macro that is clocked too early.
set tap_sizes {}
foreach size {BUFx2 BUFx3 BUFx4 BUFx6f BUFx8 BUFx12f HB1xp67 HB2xp67 HB3xp67 HB4xp67} {
    lappend tap_sizes ${size}_ASAP7_75t_L
}
set tap_sizes [kit_allowed $tap_sizes]
set pin_sizes [kit_allowed {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set arrivals {}
    foreach pin [macro_neighbours $inst 15.0] {
        lappend arrivals [clock_arrival $pin core_clk SS]
    }
    set mean [lindex [spread $arrivals] 1]
    set clock_pin [sta::db_to_sta_pin [$inst findITerm clk]]
    set early [expr {$mean - [clock_arrival $clock_pin core_clk SS]}]
    if {$early >= 30.0 && $early <= 50.0} continue
    set pin_buffer [driver [[$inst findITerm clk] getNet]]
    set tap_buffer [driver [[$pin_buffer findITerm A] getNet]]
    unset_dont_touch [list [sta::db_to_sta_inst $pin_buffer] [sta::db_to_sta_inst $tap_buffer]]
    set kept [list [[$tap_buffer getMaster] getName] [[$pin_buffer getMaster] getName] $early]
    foreach tap_size $tap_sizes {
        foreach pin_size $pin_sizes {
            $tap_buffer swapMaster [$db findMaster $tap_size]
            $pin_buffer swapMaster [$db findMaster $pin_size]
            set trial [expr {$mean - [clock_arrival $clock_pin core_clk SS]}]
            if {abs($trial - 40.0) < abs([lindex $kept 2] - 40.0)} {
                set kept [list $tap_size $pin_size $trial]
            }
        }
    }
    lassign $kept tap_size pin_size trial
    $tap_buffer swapMaster [$db findMaster $tap_size]
    $pin_buffer swapMaster [$db findMaster $pin_size]
    set_dont_touch [list [sta::db_to_sta_inst $pin_buffer] [sta::db_to_sta_inst $tap_buffer]]
    puts [format "Macro %s: %.1f ps ahead, %.1f ps through %s and %s" [$inst getName] $early $trial $tap_size $pin_size]
}

# Repair timing on the extracted wires, then legalize the new cells among the fill and route the changed
# nets again. Hold repair at a margin of zero also pads the ends that meet hold narrowly, which keeps about
# 5 ps at the fast corner for the sign-off extraction.
repair_timing -setup -setup_margin 0
set hold_buffers [repair_hold 0]

# Buffer each port that repair has left on a logic gate
# Repair can remap a gate behind an input buffer so that the gate takes the port itself, and every port must
# meet a buffer, an inverter or a register.
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set bare 0
    foreach iterm [$net getITerms] {
        if {![regexp {^(BUF|HB|INV|CKINV|SDF|DFF|ICG|fakeram)} [[[$iterm getInst] getMaster] getName]]} {
            set bare 1
        }
    }
    if {!$bare} continue
    set box [$bterm getBBox]
    set location [list [expr {double([$box xMin] + [$box xMax]) / 2 / [$block getDbUnitsPerMicron]}] \
        [expr {double([$box yMin] + [$box yMax]) / 2 / [$block getDbUnitsPerMicron]}]]
    if {[$bterm getIoType] eq "INPUT"} {
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [$net getName]] -location $location \
            -buffer_name port_input_buffer -net_name port_input
    } else {
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_ports [$bterm getName]] -location $location \
            -buffer_name port_output_buffer -net_name port_output
    }
    puts "Port [$bterm getName]: buffer inserted"
}
detailed_placement
filler_placement $fill_cells
global_connect
check_placement -verbose
global_route -end_incremental -congestion_report_file $build/reports/10_final.congestion.rpt
puts "Hold buffers: $hold_buffers"
route_and_report 10_final

set cells_legal 1
source flow/checks.tcl
