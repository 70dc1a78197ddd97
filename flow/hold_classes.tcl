# Hold endpoints by clock gate

set hold_corner FF
set early_derate 0.95
set late_derate 1.05
if {![info exists class_report]} {
    set class_report $build/reports/7_clock_tree.hold_classes.rpt
}

# List the drivers of a clock net from the clock port down, through tree buffers and clock gates
proc clock_drivers {net} {
    global clock_driver_lists
    if {[info exists clock_driver_lists($net)]} {
        return $clock_driver_lists($net)
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            set input [$inst findITerm A]
            if {$input eq "NULL"} {
                set input [$inst findITerm CLK]
            }
            set drivers [concat [clock_drivers [$input getNet]] [list $iterm]]
        }
    }
    set clock_driver_lists($net) $drivers
    return $drivers
}

# Give the early and late arrival of a clock's rising edge at a pin
proc clock_window {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {[regexp {\((core_clk|reg_clk) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        return [list $early $late]
    }
    return {0 0}
}

# Find an instance's clock pin
proc clock_iterm {inst} {
    foreach name {CLK clk} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    return NULL
}

# Name the clock gate among a register's clock drivers, as the netlist had it before the split
proc gate_name {drivers} {
    foreach iterm $drivers {
        set inst [$iterm getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            regsub {_cluster[0-9]+$} [string map {\\ {}} [$inst getName]] {} name
            return [string map {/u_icg {}} $name]
        }
    }
    return ungated
}

# Average a list of numbers
proc mean {values} {
    if {![llength $values]} {
        return 0.0
    }
    expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}
}

# Show that the timer removes the pessimism of the common clock path
set crpr_line "Common path pessimism removal: sta_crpr_enabled $::sta_crpr_enabled, sta_crpr_mode $::sta_crpr_mode"
puts $crpr_line

# Collect the failing hold ends, the worst path of each
set hold_ends [find_timing_paths -path_delay min -scene $hold_corner -slack_max 0 -group_path_count 100000 \
    -endpoint_path_count 1]
puts "Classifying [llength $hold_ends] failing hold ends at $hold_corner"

# Measure each end's clock paths from their common point
set records {}
set crpr_mismatch 0.0
foreach path_end $hold_ends {
    set end_pin [$path_end pin]
    set start_pin [[[$path_end path] start_path] pin]
    set slack [sta::time_sta_ui [$path_end slack]]
    set crpr [expr {-[sta::time_sta_ui [$path_end check_crpr]]}]
    set hold_time [sta::time_sta_ui [$path_end margin]]
    set capture_arrival [sta::time_sta_ui [$path_end target_clk_arrival]]
    set uncertainty [expr {[sta::time_sta_ui [$path_end data_required_time]] - $capture_arrival + $crpr - $hold_time}]
    set data_arrival [sta::time_sta_ui [$path_end data_arrival_time]]

    if {[get_property $end_pin is_port]} {
        set capture_drivers {}
        set capture_gate "output port"
        set end_kind port
    } else {
        set end_iterm [sta::sta_to_db_pin $end_pin]
        set end_inst [$end_iterm getInst]
        set capture_drivers [clock_drivers [[clock_iterm $end_inst] getNet]]
        set capture_gate [gate_name $capture_drivers]
        set end_kind [expr {[[$end_inst getMaster] isBlock] ? "macro" : [[$end_iterm getMTerm] getName]}]
    }

    # Take an input's launch from the first point of its path, the reference register's clock arrival and
    # the port's own delay. The timer gives a port delay no pessimism credit.
    if {[get_property $start_pin is_port]} {
        set launch_gate "input port"
        set launch_drivers {}
        set launch_arrival [sta::time_sta_ui [[lindex [$path_end points] 0] arrival]]
        set start_kind port
    } else {
        set start_inst [[sta::sta_to_db_pin $start_pin] getInst]
        set launch_iterm [clock_iterm $start_inst]
        set launch_drivers [clock_drivers [$launch_iterm getNet]]
        set launch_gate [gate_name $launch_drivers]
        set launch_arrival [lindex [clock_window [sta::db_to_sta_pin $launch_iterm] $hold_corner] 0]
        set start_kind [expr {[[$start_inst getMaster] isBlock] ? "macro" : "register"}]
    }

    # Find the last driver that both clock paths pass
    set common {}
    foreach launch_driver $launch_drivers capture_driver $capture_drivers {
        if {$launch_driver eq {} || $launch_driver ne $capture_driver} break
        set common $launch_driver
    }
    if {$common eq {}} {
        set common_early 0.0
        set common_late 0.0
    } else {
        lassign [clock_window [sta::db_to_sta_pin $common] $hold_corner] common_early common_late
    }
    set launch_divergent [expr {$launch_arrival - $common_early}]
    set capture_divergent [expr {$capture_arrival - $common_late}]
    set derate_share [expr {$launch_divergent * (1 - $early_derate) / $early_derate +
        $capture_divergent * ($late_derate - 1) / $late_derate}]
    set crpr_mismatch [expr {max($crpr_mismatch, abs($crpr - ($common_late - $common_early)))}]

    # Sort the end into its class
    if {$start_kind eq "port"} {
        set class "input port to register"
    } elseif {$end_kind eq "port"} {
        set class "register to output port"
    } elseif {$end_kind eq "macro"} {
        set class "register to macro"
    } elseif {$start_kind eq "macro"} {
        set class "macro to register"
    } elseif {$launch_gate eq $capture_gate} {
        set class [expr {$launch_gate eq "ungated" ? "ungated to ungated" : "same gate"}]
    } elseif {$launch_gate eq "ungated"} {
        set class "ungated to gated"
    } elseif {$capture_gate eq "ungated"} {
        set class "gated to ungated"
    } else {
        set class "different gates"
    }
    if {$end_kind eq "SI"} {
        append class ", scan"
    }
    lappend records [dict create class $class pair "$launch_gate > $capture_gate" slack $slack \
        launch $launch_divergent capture $capture_divergent derate $derate_share uncertainty $uncertainty \
        crpr $crpr data [expr {$data_arrival - $launch_arrival}] hold $hold_time]
}

# Sum up a group of records as one table row
proc class_row {label group} {
    set slacks [lmap record $group {dict get $record slack}]
    set row [format "%-56s %5d %7.1f %7.1f" $label [llength $group] [mean $slacks] [tcl::mathfunc::min {*}$slacks]]
    foreach key {launch capture derate uncertainty crpr data hold} width {7 7 7 11 7 7 7} {
        append row [format " %*.1f" $width [mean [lmap record $group {dict get $record $key}]]]
    }
    return $row
}

# Write the table by class and by gate pair
set report [open $class_report w]
puts $report "Failing hold ends at $hold_corner before repair, by the clock gates of launch and capture"
puts $report $crpr_line
puts $report [format "Largest difference between a path's pessimism credit and its common point's late and early arrival: %.3f ps" \
    $crpr_mismatch]
puts $report ""
set header [format "%-56s %5s %7s %7s %7s %7s %7s %11s %7s %7s %7s" Class Ends Mean Worst Launch Capture Derate \
    Uncertainty CPPR Data Hold]
puts $report $header
puts $report [string repeat - [string length $header]]
foreach key {class pair} title {{} {Largest gate pairs (launch > capture)}} limit {100 12} {
    if {$title ne {}} {
        puts $report ""
        puts $report $title
    }
    set groups [dict create]
    foreach record $records {
        dict lappend groups [dict get $record $key] $record
    }
    set ranked [lsort -integer -decreasing -index 1 [lmap {name group} $groups {list $name [llength $group]}]]
    foreach entry [lrange $ranked 0 $limit-1] {
        puts $report [class_row [lindex $entry 0] [dict get $groups [lindex $entry 0]]]
    }
}
if {[llength $records]} {
    puts $report [string repeat - [string length $header]]
    puts $report [class_row "All" $records]
}
puts $report ""
puts $report "Columns, in ps and as means: slack, launch and capture clock latency below the common point, the"
puts $report "derate's share of these two, uncertainty, pessimism credit, data path from the launch clock pin,"
puts $report "library hold time. Slack is Data - (Capture - Launch) - Uncertainty - Hold, since the credit"
puts $report "cancels the derates on the common path."
close $report
puts "Hold classes written to $class_report"
