# Scan chain order by clock leaf

set block [ord::get_db_block]

# Give an instance's centre
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {from to} {
    expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# Follow a net through buffers and inverters to the scan inputs and scan output ports that it reaches
proc scan_loads {net {inverted 0}} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend found [list port $bterm $inverted]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" && [string match SDF* $master]} {
            lappend found [list flop $inst $inverted]
        } elseif {$pin eq "A" && [regexp {^(BUF|HB\d|INV|CKINV)} $master -> kind]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                set found [concat $found [scan_loads $output [expr {$inverted ^ [string match *INV $kind]}]]]
            }
        }
    }
    return $found
}

# Trace a chain from its scan_in port to its scan_out port
proc trace_chain {chain} {
    set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    while {1} {
        set found [scan_loads $net]
        if {[llength $found] != 1} {
            puts "Error: chain $chain reaches [llength $found] scan inputs or outputs after [llength $flops] registers"
            exit 1
        }
        lassign [lindex $found 0] kind target inverted
        if {$inverted} {
            puts "Error: chain $chain passes an inverter after [llength $flops] registers"
            exit 1
        }
        if {$kind eq "port"} {
            if {[$target getName] ne "scan_out\[$chain\]"} {
                puts "Error: chain $chain ends at [$target getName]"
                exit 1
            }
            return $flops
        }
        lappend flops $target
        set net [[$target findITerm QN] getNet]
        if {$net eq "NULL"} {
            puts "Error: chain $chain stops at [$target getName], whose output is open"
            exit 1
        }
    }
}

proc leaf {flop} {
    [$flop findITerm CLK] getNet
}

# Give the tree net ahead of a leaf's buffer or clock gate
proc feeder {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        foreach pin {A CLK} {
            set input [$inst findITerm $pin]
            if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                return [$input getNet]
            }
        }
    }
    return $net
}

proc centroid {flops} {
    set sum_x 0
    set sum_y 0
    foreach flop $flops {
        lassign [centre $flop] x y
        incr sum_x $x
        incr sum_y $y
    }
    list [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}]
}

proc leaf_changes {flops} {
    set changes 0
    foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
        if {[leaf $from] ne [leaf $to]} {
            incr changes
        }
    }
    return $changes
}

# Order stops between two fixed ends, nearest first, then by reversing stretches while the path shortens
proc short_path {start stops finish} {
    set path {}
    set here $start
    while {[llength $stops]} {
        set best 0
        set best_distance {}
        set index 0
        foreach stop $stops {
            set length [distance $here [lindex $stop 1]]
            if {$best_distance eq {} || $length < $best_distance} {
                set best $index
                set best_distance $length
            }
            incr index
        }
        lappend path [lindex $stops $best]
        set here [lindex $stops $best 1]
        set stops [lreplace $stops $best $best]
    }
    set points [list $start]
    foreach stop $path {
        lappend points [lindex $stop 1]
    }
    lappend points $finish
    set count [llength $path]
    set improved 1
    while {$improved} {
        set improved 0
        for {set first 1} {$first < $count} {incr first} {
            for {set last [expr {$first + 1}]} {$last <= $count} {incr last} {
                set before [expr {[distance [lindex $points $first-1] [lindex $points $first]] +
                    [distance [lindex $points $last] [lindex $points $last+1]]}]
                set after [expr {[distance [lindex $points $first-1] [lindex $points $last]] +
                    [distance [lindex $points $first] [lindex $points $last+1]]}]
                if {$after < $before} {
                    set points [lreplace $points $first $last {*}[lreverse [lrange $points $first $last]]]
                    set path [lreplace $path $first-1 $last-1 {*}[lreverse [lrange $path $first-1 $last-1]]]
                    set improved 1
                }
            }
        }
    }
    return $path
}

# Order registers of one leaf nearest first from a point
proc nearest_order {here flops} {
    set order {}
    while {[llength $flops]} {
        set best 0
        set best_distance {}
        set index 0
        foreach flop $flops {
            set length [distance $here [centre $flop]]
            if {$best_distance eq {} || $length < $best_distance} {
                set best $index
                set best_distance $length
            }
            incr index
        }
        set here [centre [lindex $flops $best]]
        lappend order [lindex $flops $best]
        set flops [lreplace $flops $best $best]
    }
    return $order
}

# Locate the driver of a net, or its port
proc net_source {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [centre [$iterm getInst]]
        }
    }
    set box [[lindex [$net getBTerms] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Remove a net left without loads, with a buffer that drove only it
proc remove_if_unused {net} {
    if {[llength [$net getBTerms]]} return
    set driver NULL
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} return
        set driver $iterm
    }
    set input_net NULL
    if {$driver ne "NULL" && [regexp {^(BUF|HB\d)} [[[$driver getInst] getMaster] getName]]} {
        set input_net [[[$driver getInst] findITerm A] getNet]
        odb::dbInst_destroy [$driver getInst]
        incr ::removed_buffers
    }
    odb::dbNet_destroy $net
    incr ::removed_nets
    if {$input_net ne "NULL"} {
        remove_if_unused $input_net
    }
}

# Reorder and restitch each chain. A shift hop between registers on different leaves of the tree sees
# their non-common clock path with its derates, which hold repair pads, so each chain runs leaf by leaf.
# It keeps its registers, its ports and its last register, which is never a synchronizer's first stage.
set removed_buffers 0
set removed_nets 0
set changes_before 0
set changes_after 0
for {set chain 0} {$chain < 16} {incr chain} {
    set flops [trace_chain $chain]
    set last [lindex $flops end]
    set head_net [[[lindex $flops 0] findITerm SI] getNet]

    # Group the registers ahead of the last by leaf, and the leaves by the tree net that feeds them
    set groups [dict create]
    foreach flop [lrange $flops 0 end-1] {
        dict lappend groups [leaf $flop] $flop
    }
    set final_leaf [leaf $last]
    set final_family [feeder $final_leaf]
    set families [dict create $final_family {}]
    dict for {net members} $groups {
        if {$net ne $final_leaf} {
            dict lappend families [feeder $net] [list $members [centroid $members]]
        }
    }
    set final_group [expr {[dict exists $groups $final_leaf] ? [dict get $groups $final_leaf] : {}}]
    set finish [centroid [concat [list $last] $final_group {*}[lmap stop [dict get $families $final_family] {lindex $stop 0}]]]

    # Visit the families, then their leaves, from the scan input to the last register's leaf
    set stops {}
    dict for {net leaves} $families {
        if {$net ne $final_family} {
            lappend stops [list $leaves [centroid [concat {*}[lmap stop $leaves {lindex $stop 0}]]]]
        }
    }
    set here [net_source $head_net]
    set order {}
    set family_path [short_path $here $stops $finish]
    lappend family_path [list [dict get $families $final_family] $finish]
    foreach family $family_path next [lrange $family_path 1 end] {
        set family_finish [expr {$next eq {} ? [centre $last] : [lindex $next 1]}]
        foreach stop [short_path $here [lindex $family 0] $family_finish] {
            set order [concat $order [nearest_order $here [lindex $stop 0]]]
            set here [centre [lindex $order end]]
        }
    }
    set order [concat $order [nearest_order $here $final_group] [list $last]]

    # Connect each scan input to the output before it
    set old_nets {}
    set net $head_net
    foreach flop $order {
        set scan_input [$flop findITerm SI]
        set old_net [$scan_input getNet]
        if {$old_net ne $net} {
            $scan_input disconnect
            $scan_input connect $net
            lappend old_nets $old_net
        }
        set net [[$flop findITerm QN] getNet]
    }
    foreach old_net [lsort -unique $old_nets] {
        remove_if_unused $old_net
    }
    set before [leaf_changes $flops]
    set after [leaf_changes $order]
    incr changes_before $before
    incr changes_after $after
    puts "Chain $chain: [llength $order] flops on [llength [lsort -unique [lmap flop $order {leaf $flop}]]] clock leaves under [dict size $families] tree nets, $after leaf changes where there were $before"
}
puts "Scan leaf changes: $changes_after where there were $changes_before, $removed_buffers buffers and $removed_nets nets removed"
