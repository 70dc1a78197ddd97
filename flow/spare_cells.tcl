# Spare cells

# A later metal-only fix can only use cells that the base layers already hold. Each group carries the
# gates of a small patch, all LVT, a scan flop and the tie cells that hold every gate input. The AO22 serves
# as a multiplexer with the group's inverter on its select, since the kit has no MUX2.
set spare_gates {
    nand NAND2x2 TIEHIx1
    nor NOR2x2 TIELOx1
    inv INVx2 TIELOx1
    aoi AOI22x1 TIEHIx1
    oai OAI22x1 TIEHIx1
    xor XOR2x2 TIELOx1
    mux AO22x2 TIELOx1
    buf BUFx4 TIELOx1
}
set spare_pitch 22.0

set spare_block [ord::get_db_block]
set spare_db [ord::get_db]
set spare_dbu [$spare_block getDbUnitsPerMicron]
set spare_core [$spare_block getCoreArea]
set spare_clock [[$spare_block findBTerm core_clk] getNet]
set spare_enable [[$spare_block findBTerm scan_en] getNet]

# Keep each group's span clear of the macros and their halos
proc spare_site_free {x0 y0 x1 y1} {
    foreach blockage [$::spare_block getBlockages] {
        set box [$blockage getBBox]
        if {$x1 > [$box xMin] && $x0 < [$box xMax] && $y1 > [$box yMin] && $y0 < [$box yMax]} {
            return 0
        }
    }
    return 1
}

# Make a net for one group's tie cell
proc spare_tie {group master} {
    set name spare_${group}_[string tolower [string range $master 0 4]]
    set inst [odb::dbInst_create $::spare_block [$::spare_db findMaster ${master}_ASAP7_75t_L] $name]
    set net [odb::dbNet_create $::spare_block ${name}_net]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $net
        }
    }
    return [list $inst $net]
}

# Place the groups on a grid over the core, skipping the points that a macro covers
set group 0
set spare_cells {}
set group_width [expr {round(6.5 * $spare_dbu)}]
set row_height [expr {round(0.27 * $spare_dbu)}]
set step [expr {round($spare_pitch * $spare_dbu)}]
for {set y [expr {[$spare_core yMin] + $step / 2}]} {$y + $row_height <= [$spare_core yMax]} {incr y $step} {
    for {set x [expr {[$spare_core xMin] + $step / 2}]} {$x + $group_width <= [$spare_core xMax]} {incr x $step} {
        if {![spare_site_free $x $y [expr {$x + $group_width}] [expr {$y + $row_height}]]} {
            continue
        }

        # Create the ties, the gates with every input tied, and the flop with its data input tied low
        set ties [dict create]
        foreach master {TIEHIx1 TIELOx1} {
            dict set ties $master [spare_tie $group $master]
        }
        set members [list [lindex [dict get $ties TIEHIx1] 0] [lindex [dict get $ties TIELOx1] 0]]
        foreach {kind master tie} $spare_gates {
            set inst [odb::dbInst_create $spare_block [$spare_db findMaster ${master}_ASAP7_75t_L] spare_${group}_$kind]
            set tie_net [lindex [dict get $ties $tie] 1]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $tie_net
                }
            }
            lappend members $inst
        }
        set flop [odb::dbInst_create $spare_block [$spare_db findMaster SDFHx2_ASAP7_75t_L] spare_${group}_flop]
        [$flop findITerm D] connect [lindex [dict get $ties TIELOx1] 1]
        [$flop findITerm CLK] connect $spare_clock
        [$flop findITerm SE] connect $spare_enable
        set flop_output [odb::dbNet_create $spare_block spare_${group}_flop_scan]
        [$flop findITerm QN] connect $flop_output
        [$flop findITerm SI] connect $flop_output
        lappend members $flop

        # Line the group up in the row at the grid point, for detailed placement to legalize
        set left $x
        foreach inst $members {
            $inst setLocation $left $y
            $inst setPlacementStatus PLACED
            incr left [[$inst getMaster] getWidth]
        }
        lappend spare_cells {*}$members
        incr group
    }
}

# Keep repair and sizing off the spare gates and their ties. The flops stay free, since the clock tree
# builder refuses a register it may not touch.
foreach inst $spare_cells {
    if {![string match *_flop [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$spare_block getNets] {
    if {[string match spare_*_net [$net getName]]} {
        $net setDoNotTouch 1
    }
}
global_connect
puts "Spare cells: $group groups of [expr {[llength $spare_cells] / max($group, 1)}] cells, [llength $spare_cells] in all"
