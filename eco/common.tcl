# ECO stage settings and figures

set eco_build $build/eco
file mkdir $eco_build/reports

# Pin the thread count, since the router's result depends on it
set_thread_count $::env(ECO_THREADS)

# Read the families that the kit update bans, from the list that built the kit copy
source eco/banned_families.tcl
set banned_families [read_banned_families eco/banned_cells.txt]

# Give the banned family of a master, or nothing
proc banned_family {name} {
    dict for {family patterns} $::banned_families {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return $family
            }
        }
    }
    return {}
}

# Count the banned instances by master, print them and return the total
proc report_banned {} {
    set counts {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        if {[banned_family $name] ne ""} {
            dict incr counts $name
        }
    }
    set total 0
    foreach {name count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
        puts [format "  %6d %-24s %s" $count $name [banned_family $name]]
        incr total $count
    }
    puts "Banned instances: $total"
    return $total
}

# Tell the signal nets from the supply nets
proc signal_net {net} {
    expr {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}
}

# Give what an edit can change of a net (its pins) and of a cell (master, place and orientation)
proc net_state {net} {
    list [lsort -integer [lmap iterm [$net getITerms] {$iterm getId}]] [llength [$net getBTerms]]
}

proc cell_state {inst} {
    list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
}

# Record the state of every signal net and cell, to find later what an edit touched
proc layout_snapshot {} {
    set block [ord::get_db_block]
    set nets {}
    foreach net [$block getNets] {
        if {[signal_net $net]} {
            dict set nets [$net getName] [net_state $net]
        }
    }
    set cells {}
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [cell_state $inst]
    }
    return [list $nets $cells]
}

# Tell whether a cell stands as the snapshot has it
proc unchanged_cell {snapshot inst} {
    set cells [lindex $snapshot 1]
    set name [$inst getName]
    expr {[dict exists $cells $name] && [dict get $cells $name] eq [cell_state $inst]}
}

# List the signal nets that are new or have other pins since a snapshot, and the nets of new, moved
# and resized cells
proc touched_nets {snapshot} {
    set nets [lindex $snapshot 0]
    set block [ord::get_db_block]
    set touched {}
    foreach net [$block getNets] {
        if {![signal_net $net]} continue
        set name [$net getName]
        if {![dict exists $nets $name] || [dict get $nets $name] ne [net_state $net]} {
            dict set touched $name $net
        }
    }
    foreach inst [$block getInsts] {
        if {[unchanged_cell $snapshot $inst]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[signal_net $net]} {
                dict set touched [$net getName] $net
            }
        }
    }
    return [dict values $touched]
}

# Legalize the cells that are new, resized or moved since a snapshot, with every other cell locked
proc legalize_changed {snapshot} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [unchanged_cell $snapshot $inst]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# Take the detailed wires off the touched nets, so that the router wires them again from their new
# global routes rather than from wires that end at old pins
proc destroy_wires {nets} {
    set destroyed 0
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
    }
    puts "Wires taken off $destroyed of [llength $nets] touched nets"
}

# List the signal nets with two or more pins that have no detailed wire
proc unwired_nets {} {
    set unwired {}
    foreach net [[ord::get_db_block] getNets] {
        if {![signal_net $net] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} {
            lappend unwired $net
        }
    }
    return $unwired
}

# Extract the routed layout with the updated rules and time it on the result
proc time_on_extraction {spef} {
    global platform
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
}

# Report the limit violations and the banned instances, and return the count of the latter
proc report_limits {stage} {
    global eco_build
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco_build/reports/$stage.electrical.rpt
    puts [format "Limits: %d slew, %d capacitance and %d fanout violations" [sta::max_slew_violation_count] \
        [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
    return [report_banned]
}

# Report the figures of a stage that ends without routing: timing at both corners, clocks, cells, area,
# limits and banned instances
proc report_stage {stage} {
    global eco_build corners
    puts "Figures of $stage"
    report_corner_timing $corners
    report_clock_figures $corners
    report_macro_clocks $corners 15.0
    report_cell_figures
    report_design_area
    report_checks -path_delay max -group_path_count 5 -sort_by_slack -format summary > $eco_build/reports/$stage.worst.rpt
    report_checks -path_delay min -group_path_count 5 -sort_by_slack -format summary > $eco_build/reports/$stage.hold.rpt
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $eco_build/reports/$stage.paths.rpt
    return [report_limits $stage]
}
