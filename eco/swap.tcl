# Banned cell swap

set corners {SS FF}
source flow/settings.tcl
source eco/common.tcl
read_db $build/10_final.odb
set ::clock_tree_built 1
source flow/read_constraints.tcl
source flow/figures.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set db [ord::get_db]

# Time the frozen layout on the updated kit
time_on_extraction $eco_build/0_frozen.spef
report_stage 0_frozen

# Split a master's name into family, drive and threshold (NAND2xp33 is NAND2 at 0.33)
proc master_parts {name} {
    if {![regexp {^([A-Z][A-Z0-9]*?)x(p?[0-9]+(?:p[0-9]+)?)[A-Za-z]*_ASAP7_75t_([A-Z]+)$} $name -> family drive vt]} {
        return {}
    }
    return [list $family [expr {double([string map {p .} $drive])}] $vt]
}

# Give a library cell's signal pins with their directions and output functions
proc cell_function {cell} {
    set pins {}
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
        set port [$ports next]
        if {[$port is_pwr_gnd]} continue
        lappend pins [list [get_name $port] [sta::liberty_port_direction $port] [$port function]]
    }
    $ports finish
    return [lsort -index 0 $pins]
}

# Collect by family the cells that have a layout and that neither the updated Liberty nor the flow bars
set permitted {}
foreach cell [get_lib_cells */*] {
    set name [get_name $cell]
    if {[get_property $cell dont_use] || [$db findMaster $name] eq "NULL"} continue
    set parts [master_parts $name]
    if {![llength $parts]} continue
    dict set permitted [lindex $parts 0] $name [list {*}$parts [get_property $cell area] [cell_function $cell]]
}

# Choose for each banned master in the layout a permitted cell of the same family and function: the
# same threshold at the nearest drive above, else the nearest below, else the same drive in another
# threshold. SLVT XOR, XNOR and full adders have no permitted size in SLVT, so they go to LVT.
set replacement {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[dict exists $replacement $name] || [banned_family $name] eq ""} continue
    lassign [master_parts $name] family drive vt
    set function [cell_function [lindex [get_lib_cells */$name] 0]]
    set ranked {}
    if {[dict exists $permitted $family]} {
        dict for {candidate figures} [dict get $permitted $family] {
            lassign $figures - candidate_drive candidate_vt area candidate_function
            if {$candidate_function ne $function} continue
            lappend ranked [list $candidate [expr {$candidate_vt ne $vt}] [expr {$candidate_drive < $drive}] \
                [expr {abs($candidate_drive - $drive)}] $area]
        }
    }
    if {![llength $ranked]} {
        puts "Error: no permitted cell has the family and function of $name"
        exit 1
    }

    # Rank by threshold, then drive at or above, then distance in drive, then area
    set ranked [lsort -real -index 4 $ranked]
    set ranked [lsort -real -index 3 $ranked]
    set ranked [lsort -integer -index 2 $ranked]
    set ranked [lsort -integer -index 1 $ranked]
    dict set replacement $name [lindex $ranked 0 0]
}
puts "Replacements:"
dict for {name chosen} $replacement {
    puts [format "  %-24s -> %s" $name $chosen]
}

# Open an incremental route and take out the fill, so that the resized cells find room in the rows
global_route -start_incremental
remove_fillers
set snapshot [layout_snapshot]

# Swap every banned instance, the clock tree's and the hold buffers among them. The macro clock
# buffers are dont_touch, which holds for the swap too, so each is freed for it and held again.
puts "Banned instances before the swap:"
report_banned
set swapped 0
set swap_counts {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $replacement $name]} continue
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {![$inst swapMaster [$db findMaster [dict get $replacement $name]]]} {
        puts "Error: [$inst getName] cannot take [dict get $replacement $name]"
        exit 1
    }
    $inst setDoNotTouch $held
    incr swapped
    dict incr swap_counts "$name -> [dict get $replacement $name]"
}
puts "Swapped $swapped instances:"
dict for {change count} $swap_counts {
    puts [format "  %6d %s" $count $change]
}
puts "Banned instances after the swap:"
set banned_left [report_banned]
if {$banned_left} {
    puts "Error: $banned_left banned instances are left"
    exit 1
}

# Legalize the swapped cells alone, with every cell that kept its master locked
legalize_changed $snapshot

# Route the nets of the swapped cells again, within the fill as the frozen layout has it, and report
# the result on extracted wires. Extraction needs every net wired, and the swap takes the wires off a
# third of them, so they are routed here rather than left to the last stage.
set touched [touched_nets $snapshot]
destroy_wires $touched
global_route -end_incremental -congestion_report_file $eco_build/reports/1_swap.congestion.rpt
filler_placement $fill_cells
global_connect
set build $eco_build
route_and_report 1_swap
report_limits 1_swap
