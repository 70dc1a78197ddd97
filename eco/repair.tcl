# Repair on the updated kit

set corners {SS FF}
source flow/settings.tcl
source eco/common.tcl
read_db $eco_build/1_swap.odb
set ::clock_tree_built 1
source flow/read_constraints.tcl
source flow/figures.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set db [ord::get_db]

# Time on the swapped layout's extraction with the updated rules
read_spef $eco_build/1_swap.spef
report_corner_timing $corners

# Open an incremental route and take out the fill, so that new and resized cells find room
global_route -start_incremental
remove_fillers
set snapshot [layout_snapshot]

# Give the buffer that drives a net with no other load than the given pin, or NULL
proc own_buffer {iterm} {
    set driver NULL
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
            set driver [$other getInst]
        } elseif {$other ne $iterm} {
            return NULL
        }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
        return NULL
    }
    return $driver
}

# Resize the two clock buffers of each macro clocked outside 33 to 47 ps ahead of the registers beside
# it, to the pair that comes nearest 40 ps. The window keeps 3 ps inside the clock plan's 30 to 50 ps
# for the wires that the last stage routes again. The swap takes BUFx2, the slowest pin buffer that
# the frozen layout used, to BUFx3, which clocks such a macro about 20 ps earlier.
set tap_sizes {BUFx3 BUFx4 BUFx6f BUFx8 BUFx12f}
set pin_sizes {BUFx3 BUFx4 BUFx8}
set target_early 40.0
set early_tolerance 7.0
set tap_reach 30.0
set_wire_rc -clock -layer M5

# List the nets of the tree ahead of the clock gates, without the macros' own clock nets
proc tree_nets {} {
    set block [ord::get_db_block]
    set found {}
    set nets [list [[$block findBTerm core_clk] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        lappend found $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isOutputSignal] && [string match clkbuf* [$inst getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

# Give the pin of a net nearest to a cell, with its distance in um
proc nearest_pin {net inst} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [$inst getLocation] x y
    set best {}
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $inst} continue
        lassign [[$iterm getInst] getLocation] other_x other_y
        set distance [expr {(abs($other_x - $x) + abs($other_y - $y)) / double($dbu)}]
        if {$best eq {} || $distance < [lindex $best 1]} {
            set best [list $iterm $distance]
        }
    }
    return $best
}

# Try every pair of sizes and keep the one nearest the aim, with the estimate's error against the
# extraction added
proc try_sizes {tap_buffer pin_buffer early_of offset kept net location} {
    global tap_sizes pin_sizes target_early
    set db [ord::get_db]
    foreach tap_size $tap_sizes {
        foreach pin_size $pin_sizes {
            $tap_buffer swapMaster [$db findMaster ${tap_size}_ASAP7_75t_L]
            $pin_buffer swapMaster [$db findMaster ${pin_size}_ASAP7_75t_L]
            set trial [expr {[{*}$early_of] + $offset}]
            if {$kept eq {} || abs($trial - $target_early) < abs([lindex $kept 2] - $target_early)} {
                set kept [list ${tap_size}_ASAP7_75t_L ${pin_size}_ASAP7_75t_L $trial $net $location]
            }
        }
    }
    return $kept
}

set tree [tree_nets]
set moved_taps 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set arrivals {}
    foreach pin [macro_neighbours $inst 15.0] {
        lappend arrivals [clock_arrival $pin core_clk SS]
    }
    set mean [lindex [spread $arrivals] 1]
    set clock_pin [sta::db_to_sta_pin [$inst findITerm clk]]
    set early_of [list apply {{mean pin} {expr {$mean - [clock_arrival $pin core_clk SS]}}} $mean $clock_pin]
    set early [{*}$early_of]
    if {abs($early - $target_early) <= $early_tolerance} continue
    set pin_buffer [own_buffer [$inst findITerm clk]]
    set tap_buffer NULL
    if {$pin_buffer ne "NULL"} {
        set tap_buffer [own_buffer [$pin_buffer findITerm A]]
    }
    if {$tap_buffer eq "NULL"} {
        puts [format "Error: macro %s is clocked %.1f ps ahead and has no clock buffers of its own" [$inst getName] $early]
        exit 1
    }
    $tap_buffer setDoNotTouch 0
    $pin_buffer setDoNotTouch 0
    set tap_input [$tap_buffer findITerm A]
    set first [list [[$tap_buffer getMaster] getName] [[$pin_buffer getMaster] getName] $early \
        [$tap_input getNet] [$tap_buffer getLocation]]

    # Size the buffers at the tap as it stands, on the extraction
    set kept [try_sizes $tap_buffer $pin_buffer $early_of 0.0 $first [$tap_input getNet] [$tap_buffer getLocation]]

    # Failing that, move the tap to a tree net that passes within reach of it, as the clock tree stage
    # placed it. Estimates of the moved wires are off the extraction by some picoseconds, so each trial
    # counts the difference that the two give for the tap as it stands.
    if {abs([lindex $kept 2] - $target_early) > $early_tolerance} {
        lassign $first tap_size pin_size
        $tap_buffer swapMaster [$db findMaster $tap_size]
        $pin_buffer swapMaster [$db findMaster $pin_size]
        estimate_parasitics -placement
        set offset [expr {$early - [{*}$early_of]}]
        puts [format "Macro %s: estimates read %.1f ps against the extraction" [$inst getName] $offset]
        set home [$tap_buffer getLocation]
        foreach net $tree {
            if {$net eq [lindex $first 3]} continue
            lassign [nearest_pin $net $tap_buffer] iterm distance
            if {$iterm eq {} || $distance > $tap_reach} continue
            $tap_input disconnect
            $tap_input connect $net
            set location [[$iterm getInst] getLocation]
            $tap_buffer setLocation {*}$location
            estimate_parasitics -placement
            set kept [try_sizes $tap_buffer $pin_buffer $early_of $offset $kept $net $location]
        }
        $tap_input disconnect
        $tap_input connect [lindex $kept 3]
        $tap_buffer setLocation {*}[lindex $kept 4]
        if {[lindex $kept 3] ne [lindex $first 3]} {
            incr moved_taps
        }
        read_spef $eco_build/1_swap.spef
    }
    lassign $kept tap_size pin_size trial net
    $tap_buffer swapMaster [$db findMaster $tap_size]
    $pin_buffer swapMaster [$db findMaster $pin_size]
    $tap_buffer setDoNotTouch 1
    $pin_buffer setDoNotTouch 1
    puts [format "Macro %s: %.1f ps ahead, %.1f ps through %s on %s and %s" [$inst getName] $early $trial \
        $tap_size [$net getName] $pin_size]
}
puts "Macro taps moved: $moved_taps"

# Repair slew, capacitance and fanout, then setup at the slow corner and hold at both. The setup
# margin covers the nets that the last stage routes again, and hold repair at a margin of zero pads
# the ends that meet hold narrowly, as the frozen final stage does.
repair_design
repair_timing -setup -setup_margin 10
set hold_buffers [repair_hold 0]
puts "Hold buffers: $hold_buffers"

# Legalize the new and changed cells alone, and route their nets again globally
legalize_changed $snapshot
global_connect
destroy_wires [touched_nets $snapshot]
global_route -end_incremental -congestion_report_file $eco_build/reports/2_repair.congestion.rpt

# Report on the extraction, with estimates on the nets that the repair changed
set banned_left [report_stage 2_repair]
if {$banned_left} {
    puts "Error: the repair brought back $banned_left banned instances"
    exit 1
}

write_db $eco_build/2_repair.odb
write_def $eco_build/2_repair.def
