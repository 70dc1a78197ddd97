# Scan chains

source flow/settings.tcl
read_db $build/4_global_place.odb
source flow/read_constraints.tcl

set block [ord::get_db_block]

# Add the spare cells where the build asks for them, ahead of the chains that take their flops
if {[info exists ::env(SPARE_CELLS)] && $::env(SPARE_CELLS)} {
    source flow/spare_cells.tcl
}

set chain_count 16
set core_chains 15

# Gather each clock's scan flops, with their places
proc scan_flops {clock} {
    set flops {}
    foreach cell [all_registers -clock $clock -cells -edge_triggered] {
        set inst [$::block findInst [get_full_name $cell]]
        if {[string match SDF* [[$inst getMaster] getName]]} {
            set box [$inst getBBox]
            lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    return $flops
}
set core_flops [scan_flops core_clk]
set register_flops [scan_flops reg_clk]
puts "Scan flops: [llength $core_flops] on core_clk, [llength $register_flops] on reg_clk"

# Cut the core flops into vertical strips of equal count, one chain a strip. Each chain climbs the
# west half of its strip and comes down the east half, so both ends lie near the south pins.
proc strip_order {flops} {
    set by_x [lsort -integer -index 1 $flops]
    set half [expr {[llength $by_x] / 2}]
    set up [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
    concat $up $down
}
set chains {}
set by_x [lsort -integer -index 1 $core_flops]
set total [llength $by_x]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $total / $core_chains}]
    set last [expr {($chain + 1) * $total / $core_chains - 1}]
    lappend chains [strip_order [lrange $by_x $first $last]]
}
lappend chains [strip_order $register_flops]

# Keep a synchronizer's first stage off the end of a chain, where the shift-out path would start from it
proc end_off_first_stage {chain} {
    for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
        if {![string match */first_stage* [[lindex $chain $index 0] getName]]} break
    }
    set last [lindex $chain $index]
    concat [lreplace $chain $index $index] [list $last]
}

# Net driven by a flop's output, made if the output was open
proc output_net {inst} {
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_scan"]
        $output connect $net
    }
    return $net
}

# Stitch each chain from its scan_in port to its scan_out port. The output still carries the tie cell
# of the RTL's constant, behind the port buffer, and the chain's end takes the tie's place; a tie that
# serves no other output goes.
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set flops [end_off_first_stage [lindex $chains $chain]]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach flop $flops {
        set inst [lindex $flop 0]
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $net
        set net [output_net $inst]
    }
    set load [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$load getNet]
    while {[string match BUF* [[[[driver $tie_net] getInst] getMaster] getName]]} {
        set load [[[driver $tie_net] getInst] findITerm A]
        set tie_net [$load getNet]
    }
    set tie [[driver $tie_net] getInst]
    if {![string match TIELO* [[$tie getMaster] getName]]} {
        puts "Error: scan_out\[$chain\] is driven by [$tie getName], not by a tie cell"
        exit 1
    }
    $load disconnect
    $load connect $net
    if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
    }
    puts "Chain $chain: [llength $flops] flops"
}

# Buffer each scan port beside its pin, as the other ports were buffered before placement
foreach port [get_ports {scan_in[*] scan_out[*]}] {
    set location [[$block findBTerm [get_full_name $port]] getBBox]
    set x [expr {double([$location xMin] + [$location xMax]) / 2 / [$block getDbUnitsPerMicron]}]
    set y [expr {double([$location yMin] + [$location yMax]) / 2 / [$block getDbUnitsPerMicron]}]
    if {[get_property $port direction] eq "input"} {
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets -of_objects $port] -location [list $x $y] \
            -buffer_name scan_input_buffer -net_name scan_input
    } else {
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $port -location [list $x $y] \
            -buffer_name scan_output_buffer -net_name scan_output
    }
}

write_db $build/5_scan_chains.odb
write_def $build/5_scan_chains.def
