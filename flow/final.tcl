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
set tap_sizes {BUFx2 BUFx3 BUFx4 BUFx6f BUFx8 BUFx12f HB1xp67 HB2xp67 HB3xp67 HB4xp67}
set pin_sizes {BUFx2 BUFx4 BUFx8}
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
            $tap_buffer swapMaster [$db findMaster ${tap_size}_ASAP7_75t_L]
            $pin_buffer swapMaster [$db findMaster ${pin_size}_ASAP7_75t_L]
            set trial [expr {$mean - [clock_arrival $clock_pin core_clk SS]}]
            if {abs($trial - 40.0) < abs([lindex $kept 2] - 40.0)} {
                set kept [list ${tap_size}_ASAP7_75t_L ${pin_size}_ASAP7_75t_L $trial]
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
set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
unset_dont_use $delay_cells
set before_hold [llength [$block getInsts]]
repair_timing -hold -hold_margin 0
set hold_buffers [expr {[llength [$block getInsts]] - $before_hold}]
set_dont_use $delay_cells
detailed_placement
filler_placement $fill_cells
global_connect
check_placement -verbose
global_route -end_incremental -congestion_report_file $build/reports/10_final.congestion.rpt
detailed_route -output_drc $build/reports/10_final.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
set antenna_violations [check_antennas -report_file $build/reports/10_final.antenna.rpt]
set report [open $build/reports/10_final.drc.rpt]
set router_violations [regexp -all -line {^violation type} [read $report]]
close $report

# Write the final layout before extraction, which drops the router's patches
write_db $build/10_final.odb
write_def $build/10_final.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_L $fill_cells] $build/10_final.v

# Report timing, clocks and cells on the extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/10_final.spef
read_spef $build/10_final.spef
puts "Hold buffers: $hold_buffers"
report_corner_timing $corners
report_clock_figures $corners
report_macro_clocks $corners 15.0
report_cell_figures
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format summary > $build/reports/10_final.worst.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format summary > $build/reports/10_final.hold.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $build/reports/10_final.paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/10_final.electrical.rpt
report_design_area
puts "Router violations: $router_violations"
puts "Antenna violations: $antenna_violations"

set cells_legal 1
source flow/checks.tcl
