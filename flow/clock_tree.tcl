# Clock trees

set corners {SS FF}
source flow/settings.tcl
read_db $build/6_detail_place.odb
source flow/read_constraints.tcl
source flow/figures.tcl
set_routing_layers -signal M2-M7

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

# Give an instance's centre
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Give the centre of a cluster of register pins, each listed with its gate and location
proc cluster_centre {members} {
    set sum_x 0
    set sum_y 0
    foreach member $members {
        incr sum_x [lindex $member 2]
        incr sum_y [lindex $member 3]
    }
    list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
}

# Divide a box into quarters until no gate has more registers in one part than a cluster may take
proc divide {x0 x1 y0 y1 members} {
    global cluster_limit least_cell
    set counts [dict create]
    foreach member $members {
        dict incr counts [lindex $member 0]
    }
    if {[tcl::mathfunc::max {*}[dict values $counts]] <= $cluster_limit || $x1 - $x0 < $least_cell} {
        return [list $members]
    }
    set middle_x [expr {($x0 + $x1) / 2}]
    set middle_y [expr {($y0 + $y1) / 2}]
    set quarters [dict create]
    foreach member $members {
        dict lappend quarters "[expr {[lindex $member 2] >= $middle_x}] [expr {[lindex $member 3] >= $middle_y}]" $member
    }
    set parts {}
    dict for {quarter quarter_members} $quarters {
        lassign $quarter right upper
        lappend parts {*}[divide {*}[expr {$right ? [list $middle_x $x1] : [list $x0 $middle_x]}] \
            {*}[expr {$upper ? [list $middle_y $y1] : [list $y0 $middle_y]}] $quarter_members]
    }
    return $parts
}

# Split each clock gate into one copy for each cluster of its registers, at the middle of the cluster.
# One division of the core serves all gates, so that copies whose registers lie side by side stand side
# by side too. The tree builder drives up to about 24 registers from a gate without buffers, so copies of
# that size have alike delays, neighbouring copies mostly share a leaf, and only the gate lies below the
# common path of two neighbouring registers. GATE_CLUSTER_LIMIT gives another size.
set cluster_limit [expr {[info exists ::env(GATE_CLUSTER_LIMIT)] ? $::env(GATE_CLUSTER_LIMIT) : 24}]
set least_cluster 6
set least_cell [expr {round(2.0 * $dbu)}]
set gates {}
set members {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    lappend gates $inst
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm getInst] ne $inst} {
            lappend members [list $inst $iterm {*}[centre [$iterm getInst]]]
        }
    }
}
set core [$block getCoreArea]
set clusters [dict create]
foreach part [divide [$core xMin] [$core xMax] [$core yMin] [$core yMax] $members] {
    set part_clusters [dict create]
    foreach member $part {
        dict lappend part_clusters [lindex $member 0] $member
    }
    dict for {gate gate_members} $part_clusters {
        dict lappend clusters $gate $gate_members
    }
}

set gate_copies 0
foreach gate [dict keys $clusters] {
    set gated_net [[$gate findITerm GCLK] getNet]

    # Move the registers of small clusters to the nearest large one
    set large {}
    set small {}
    foreach cluster [dict get $clusters $gate] {
        if {[llength $cluster] >= $least_cluster} {
            lappend large $cluster
        } else {
            lappend small {*}$cluster
        }
    }
    if {![llength $large]} {
        set large [list $small]
        set small {}
    }
    set centres [lmap cluster $large {cluster_centre $cluster}]
    foreach member $small {
        lassign $member - - x y
        set distances [lmap centre $centres {expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}}]
        set nearest [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
        lset large $nearest [concat [lindex $large $nearest] [list $member]]
    }

    # Keep the gate for the first cluster and give each other cluster a copy with the same inputs
    set index 0
    foreach cluster $large {
        if {$index == 0} {
            set copy $gate
        } else {
            set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_cluster$index"]
            foreach pin {CLK ENA SE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set copy_net [odb::dbNet_create $block "[$gated_net getName]_cluster$index"]
            [$copy findITerm GCLK] connect $copy_net
            foreach member $cluster {
                set iterm [lindex $member 1]
                $iterm disconnect
                $iterm connect $copy_net
            }
            incr gate_copies
        }
        lassign [cluster_centre $cluster] x y
        set box [$copy getBBox]
        $copy setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
        $copy setPlacementStatus PLACED
        incr index
    }
}
puts "Clock gates: [llength $gates] split into [expr {[llength $gates] + $gate_copies}] clusters of at most about $cluster_limit registers"
global_connect
detailed_placement

# Take the macro clock pins off the clock until the tree is built, since the tree builder would
# otherwise give the macros a tree of their own, clocked about 150 ps ahead of the registers
foreach inst $macros {
    [$inst findITerm clk] disconnect
}

# Build both trees, with clock wires estimated on M5 rather than by the platform's clock value
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set tree_options {}
if {[info exists ::env(CLOCK_TREE_BUFFERS)] && $::env(CLOCK_TREE_BUFFERS) ne ""} {
    set tree_options [list -buf_list $::env(CLOCK_TREE_BUFFERS)]
}
clock_tree_synthesis -max_skew 30 {*}$tree_options
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Collect the core_clk tree nets ahead of the clock gates. The tree may be built from inverters, so it is
# followed through them too, and only the nets of the clock's own polarity are kept.
proc ungated_tree_nets {} {
    set found {}
    set nets [list [list [[$::block findBTerm core_clk] getNet] 0]]
    while {[llength $nets]} {
        lassign [lindex $nets 0] net inverted
        set nets [lrange $nets 1 end]
        if {!$inverted} {
            lappend found $net
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal]} continue
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                lappend nets [list [[$inst findITerm Y] getNet] $inverted]
            } elseif {[string match INV* $master]} {
                lappend nets [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
            }
        }
    }
    return $found
}

# Give the pin of a net nearest to a point, with its distance in um
proc nearest_pin {net x y} {
    set best {}
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)) / double($::dbu)}]
        if {$best eq {} || $distance < [lindex $best 1]} {
            set best [list $iterm $distance]
        }
    }
    return $best
}

# Clock each macro through two buffers, one beside its clock pin and one at a tap on the tree ahead of
# the clock gates, so that the tree net sees a single small input however far the macro lies. The tap
# is the net that clocks the macro nearest the aim ahead of the registers beside it, and each try moves
# the tap buffer to the net that the last measured delay of buffers and wire points to.

# Aim 7 ps short of the middle of 30 to 50 ps, and take 5 ps either way. The extracted wires clocked the
# macros 0 to 13 ps earlier against their registers than this stage's estimates did, 7 ps on average.
set target_early 33.0
set early_tolerance 5.0
set neighbour_distance 15.0
set tree_nets [ungated_tree_nets]
foreach inst $macros {
    set arrivals {}
    foreach pin [macro_neighbours $inst $neighbour_distance] {
        lappend arrivals [clock_arrival $pin core_clk SS]
    }
    set mean [lindex [spread $arrivals] 1]
    set target [expr {$mean - $target_early}]
    set clock_iterm [$inst findITerm clk]
    set pin_box [$clock_iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

    # Find the arrival at each tree net's pin nearest the macro clock pin
    set taps {}
    foreach net $tree_nets {
        lassign [nearest_pin $net $pin_x $pin_y] iterm distance
        lappend taps [list $net [clock_arrival [sta::db_to_sta_pin $iterm] core_clk SS] $distance [[$iterm getInst] getLocation]]
    }

    # Place the pin buffer outside the halo, on the side of the clock pin
    set macro_box [$inst getBBox]
    set pin_buffer_x [expr {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x ?
        [$macro_box xMin] - 3 * $dbu : [$macro_box xMax] + 2 * $dbu}]
    $clock_iterm connect [lindex $taps 0 0]
    set pin_buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L \
        -load_pins [sta::db_to_sta_pin $clock_iterm] -buffer_name macro_clock_buffer -net_name macro_clock]]
    $pin_buffer setLocation $pin_buffer_x $pin_y
    set tap_buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L \
        -load_pins [sta::db_to_sta_pin [$pin_buffer findITerm A]] -buffer_name macro_clock_tap -net_name macro_clock]]

    # Rank the taps by the arrival that they would give, counting 1 ps for each 4 um of wire
    set offset 45.0
    set tried {}
    set tried_early {}
    set kept {}
    for {set try 0} {$try < 8} {incr try} {
        set best {}
        foreach tap $taps {
            lassign $tap net arrival distance location
            if {$net in $tried} continue
            set cost [expr {abs($arrival + $offset - $target) + $distance / 4.0}]
            if {$best eq {} || $cost < [lindex $best 1]} {
                set best [list $net $cost $arrival $location]
            }
        }
        if {$best eq {}} break
        lassign $best net cost arrival location
        lappend tried $net
        [$tap_buffer findITerm A] disconnect
        [$tap_buffer findITerm A] connect $net
        $tap_buffer setLocation {*}$location
        estimate_parasitics -placement
        set macro_arrival [clock_arrival [sta::db_to_sta_pin $clock_iterm] core_clk SS]
        set early [expr {$mean - $macro_arrival}]
        puts [format "Macro %s: tap %s, %.1f ps ahead of %d registers" [$inst getName] [$net getName] $early [llength $arrivals]]
        lappend tried_early [list $net [expr {abs($early - $target_early)}] $location]
        if {$kept eq {} || abs($early - $target_early) < abs([lindex $kept 1] - $target_early)} {
            set kept [list $net $early $location BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_L]
        }
        if {abs($early - $target_early) <= $early_tolerance} break
        set offset [expr {$macro_arrival - $arrival}]
    }

    # Size both buffers at the best taps if no tap fell into the window
    set sizes [kit_allowed {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}]
    if {abs($early - $target_early) > $early_tolerance} {
        set db [ord::get_db]
        foreach entry [lrange [lsort -real -index 1 $tried_early] 0 2] {
            lassign $entry net error location
            [$tap_buffer findITerm A] disconnect
            [$tap_buffer findITerm A] connect $net
            $tap_buffer setLocation {*}$location
            foreach tap_size $sizes {
                foreach pin_size [kit_allowed {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L}] {
                    $tap_buffer swapMaster [$db findMaster $tap_size]
                    $pin_buffer swapMaster [$db findMaster $pin_size]
                    estimate_parasitics -placement
                    set early [expr {$mean - [clock_arrival [sta::db_to_sta_pin $clock_iterm] core_clk SS]}]
                    if {abs($early - $target_early) < abs([lindex $kept 1] - $target_early)} {
                        set kept [list $net $early $location $tap_size $pin_size]
                    }
                }
            }
        }
        lassign $kept net early location tap_size pin_size
        [$tap_buffer findITerm A] disconnect
        [$tap_buffer findITerm A] connect $net
        $tap_buffer setLocation {*}$location
        $tap_buffer swapMaster [$db findMaster $tap_size]
        $pin_buffer swapMaster [$db findMaster $pin_size]
        estimate_parasitics -placement
        puts [format "Macro %s: tap %s through %s and %s, %.1f ps ahead" [$inst getName] [$net getName] $tap_size $pin_size $early]
    }
    set_dont_touch [list [sta::db_to_sta_inst $pin_buffer] [sta::db_to_sta_inst $tap_buffer]]
}

# Order each scan chain by clock leaf, so that few shift hops cross the tree
source flow/scan_reorder.tcl

# Time the port budgets from the built tree
set ::clock_tree_built 1
source flow/read_constraints.tcl
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair setup with a margin for the routes to come
repair_timing -setup -setup_margin 20

# Sort the failing hold ends by the clock gates of their registers
source flow/hold_classes.tcl

# Repair hold at both corners where it fails. A margin just under zero leaves alone the ends that meet
# hold narrowly, which a margin of zero would pad, since the final stage pads them once on extracted wires.
set hold_buffers [repair_hold -0.01]
detailed_placement
optimize_mirroring
check_placement -verbose

# Report the trees, the macro clocks and the timing at each corner
estimate_parasitics -placement
report_clock_figures $corners
report_macro_clocks $corners $neighbour_distance
puts "Hold buffers: $hold_buffers"
report_corner_timing $corners
report_cell_figures
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format summary > $build/reports/7_clock_tree.worst.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format summary > $build/reports/7_clock_tree.hold.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $build/reports/7_clock_tree.paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/7_clock_tree.electrical.rpt
report_design_area

write_db $build/7_clock_tree.odb
write_def $build/7_clock_tree.def
write_verilog -remove_cells TAPCELL_ASAP7_75t_L $build/7_clock_tree.v

set cells_legal 1
source flow/checks.tcl
