# Timing, clock and cell figures

# Give a pin's arrival of a clock's rising edge at one corner, midway between early and late
proc clock_arrival {pin clock corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    return {}
}

# List the register clock pins of a clock, without macros and clock gates
proc register_clock_pins {clock} {
    set pins {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
        if {[$master isBlock] || [string match ICG* [$master getName]]} continue
        lappend pins $pin
    }
    return $pins
}

# Give the least, mean and largest of a list of numbers
proc spread {values} {
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]
}

# Report insertion delay, skew and the spread of the port registers for each clock and corner
proc report_clock_figures {corners} {
    set port_registers {}
    set ports [get_ports {mac_* cls_* reg_req reg_we reg_addr* reg_wdata* reg_ack reg_rdata*}]
    foreach pin [concat [get_fanout -from $ports -endpoints_only] [get_fanin -to $ports -startpoints_only]] {
        if {![get_property $pin is_port]} {
            dict set port_registers [get_full_name [$pin instance]] 1
        }
    }
    foreach clock {core_clk reg_clk} {
        set pins [register_clock_pins $clock]
        foreach corner $corners {
            set arrivals {}
            set port_arrivals {}
            foreach pin $pins {
                set arrival [clock_arrival $pin $clock $corner]
                lappend arrivals $arrival
                if {[dict exists $port_registers [get_full_name [$pin instance]]]} {
                    lappend port_arrivals $arrival
                }
            }
            lassign [spread $arrivals] least mean most
            puts [format "Clock %s at %s: %d registers, insertion %.1f to %.1f ps, mean %.1f, skew %.1f ps" \
                $clock $corner [llength $pins] $least $most $mean [expr {$most - $least}]]
            if {[llength $port_arrivals]} {
                lassign [spread $port_arrivals] port_least port_mean port_most
                puts [format "  %d port registers from %.1f to %.1f ps of the mean" [llength $port_arrivals] \
                    [expr {$port_least - $mean}] [expr {$port_most - $mean}]]
            }
        }
    }
}

# List the core_clk register clock pins within a distance of a macro
proc macro_neighbours {inst distance} {
    set block [ord::get_db_block]
    set reach [expr {round($distance * [$block getDbUnitsPerMicron])}]
    set box [$inst getBBox]
    set neighbours {}
    foreach pin [register_clock_pins core_clk] {
        set other [[sta::sta_to_db_inst [$pin instance]] getBBox]
        if {[$other xMax] > [$box xMin] - $reach && [$other xMin] < [$box xMax] + $reach &&
            [$other yMax] > [$box yMin] - $reach && [$other yMin] < [$box yMax] + $reach} {
            lappend neighbours $pin
        }
    }
    return $neighbours
}

# Report each macro's clock arrival against the mean of the registers beside it
proc report_macro_clocks {corners distance} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set clock_pin [sta::db_to_sta_pin [$inst findITerm clk]]
        set neighbours [macro_neighbours $inst $distance]
        set line [format "Macro %-36s %4d registers" [$inst getName] [llength $neighbours]]
        foreach corner $corners {
            set arrivals {}
            foreach pin $neighbours {
                lappend arrivals [clock_arrival $pin core_clk $corner]
            }
            set mean [lindex [spread $arrivals] 1]
            set arrival [clock_arrival $clock_pin core_clk $corner]
            append line [format ", %s %.1f ps against %.1f (%+.1f)" $corner $arrival $mean [expr {$arrival - $mean}]]
        }
        puts $line
    }
}

# Report setup and hold at each corner
proc report_corner_timing {corners} {
    foreach corner $corners {
        set scene [sta::find_scene $corner]
        puts [format "Corner %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $corner \
            [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
    }
}

# Report the placed cells without taps and fill, and the share of SLVT among them
proc report_cell_figures {} {
    set cells 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
    puts [format "Cells: %d placed, %d SLVT (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
}

# Repair hold at both corners with the given margin and return the number of cells it added.
# Hold repair may take the kit's LVT delay cells, which the platform's weak-cell pattern bars elsewhere,
# because each gives more delay than a buffer and the kit update's ban leaves them alone.
proc repair_hold {margin} {
    set block [ord::get_db_block]
    set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
    unset_dont_use $delay_cells
    set before [llength [$block getInsts]]
    repair_timing -hold -hold_margin $margin
    set added [expr {[llength [$block getInsts]] - $before}]
    set_dont_use $delay_cells
    return $added
}

# Route a stage in detail, write its layout and report it on the extracted wires
proc route_and_report {stage} {
    global build platform fill_cells corners
    detailed_route -output_drc $build/reports/$stage.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
        -verbose 1
    set antenna_violations [check_antennas -report_file $build/reports/$stage.antenna.rpt]
    set report [open $build/reports/$stage.drc.rpt]
    set router_violations [regexp -all -line {^violation type} [read $report]]
    close $report

    # Write the layout before extraction, which drops the router's patches
    write_db $build/$stage.odb
    write_def $build/$stage.def
    write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_L $fill_cells] $build/$stage.v

    # Report timing, clocks and cells on the extracted wires
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/$stage.spef
    read_spef $build/$stage.spef
    report_corner_timing $corners
    report_clock_figures $corners
    report_macro_clocks $corners 15.0
    report_cell_figures
    report_checks -path_delay max -group_path_count 5 -sort_by_slack -format summary > $build/reports/$stage.worst.rpt
    report_checks -path_delay min -group_path_count 5 -sort_by_slack -format summary > $build/reports/$stage.hold.rpt
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $build/reports/$stage.paths.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/$stage.electrical.rpt
    report_design_area
    puts "Router violations: $router_violations"
    puts "Antenna violations: $antenna_violations"
}
