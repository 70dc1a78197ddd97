# Metal-only change for MISS_TUNNEL

set corners {SS FF}
source flow/settings.tcl
source eco/common.tcl
set start_layout $::env(START_LAYOUT)
read_db $start_layout.odb
set ::clock_tree_built 1
source flow/read_constraints.tcl
source flow/figures.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
read_spef $start_layout.spef
file mkdir $build/reports

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc fail {message} {
    puts "Error: $message"
    exit 1
}

# Find instances, pins and nets by name and by what drives them
proc instance {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        fail "no instance $name"
    }
    return $inst
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        fail "[$inst getName]/$pin is not connected"
    }
    return [$iterm getNet]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    fail "net [$net getName] has no driving cell"
}

proc driver_cell {net} {
    [driver $net] getInst
}

proc expect_master {inst pattern} {
    set master [[$inst getMaster] getName]
    if {![string match $pattern $master]} {
        fail "[$inst getName] is $master, not $pattern"
    }
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# Trace the CTRL write of PARSE_EN. Its register loads through an OAI22 whose select pair is the CTRL write
# or the core reset (B1) and its inverse (A1), and whose A2 is an OR of the inverted write data bit and the reset.
set enable_flop [instance {u_parse_tables/control_enable$_DFFE_PP_}]
set enable_mux [driver_cell [pin_net $enable_flop D]]
expect_master $enable_mux OAI22x1_*
set load [pin_net $enable_mux B1]
set load_inverted [pin_net $enable_mux A1]
if {[pin_net $enable_mux B2] ne [pin_net $enable_flop QN]} {
    fail "PARSE_EN's register does not hold through its own output"
}
set enable_data [driver_cell [pin_net $enable_mux A2]]
expect_master $enable_data OR2x*
set write_data0 [pin_net [instance {u_reg_cdc/access_write_data[0]$_DFFE_PP_}] QN]
set core_reset {}
foreach pin {A B} {
    set net [pin_net $enable_data $pin]
    set source $net
    while {[string match BUF* [[[driver_cell $source] getMaster] getName]]} {
        set source [pin_net [driver_cell $source] A]
    }
    if {$source ne $write_data0} {
        set core_reset $net
    }
}
if {$core_reset eq ""} {
    fail "no reset input on [$enable_data getName]"
}
set write_data1_inverted [pin_net [instance {u_reg_cdc/access_write_data[1]$_DFFE_PP_}] QN]

# Trace the read of CTRL. Bit 1 of the read data loads (profile or entry bit 1) AND not write AND complete
# through an OA211, and the CTRL write's AO32 takes complete, the CTRL select and the write.
set read_flop [instance {u_parse_tables/parse_access_read_data[1]$_DFF_P_}]
set read_gate [driver_cell [pin_net $read_flop D]]
expect_master $read_gate OA211x2_*
set read_complete [pin_net $read_gate C]
set read_word_net [pin_net $read_gate A2]
set write_gate [driver_cell $load]
expect_master $write_gate AO32x1_*
set control_select {}
foreach pin {A1 A2 A3} {
    set net [pin_net $write_gate $pin]
    if {$net eq $read_complete} continue
    set source [driver_cell $net]
    if {[string match INV* [[$source getMaster] getName]] && [pin_net $source A] eq [pin_net $read_gate B]} continue
    lappend control_select $net
}
if {[llength $control_select] != 1} {
    fail "the CTRL select is not found on [$write_gate getName]"
}

# Trace the decision's tunnel type. Queue word bit 1 takes type bit 0 AND terminated through an AND2, and bit 2
# takes NOT (NOT type bit 1 OR NOT terminated) through an OR2 and an inverter. The packet register's bits 1 and
# 2 take the decision straight through an OAI22 whose A1 is NOT terminated OR a queued packet ahead (the bypass).
set queue_bit1 [driver_cell [pin_net [instance {u_realign/queue_entry[0].word[1]$_SDFF_PP0_}] D]]
expect_master $queue_bit1 AND2x*
set terminated [pin_net $queue_bit1 B]
set type0 [driver_cell [pin_net $queue_bit1 A]]
if {![string match INV* [[$type0 getMaster] getName]] || \
    [pin_net $type0 A] ne [pin_net [instance {u_lookup/compare_tunnel_type[0]$_DFF_P_}] QN]} {
    fail "[$queue_bit1 getName] does not take tunnel type bit 0"
}
set queue_bit2_inverter [driver_cell [pin_net [instance {u_realign/queue_entry[0].word[2]$_SDFF_PP0_}] D]]
expect_master $queue_bit2_inverter INVx*
set queue_bit2 [driver_cell [pin_net $queue_bit2_inverter A]]
expect_master $queue_bit2 OR2x*
set terminated_inverted [pin_net $queue_bit2 B]
set type1_inverted [pin_net [instance {u_lookup/compare_tunnel_type[1]$_DFF_P_}] QN]
if {[pin_net $queue_bit2 A] ne $type1_inverted} {
    fail "[$queue_bit2 getName] does not take tunnel type bit 1"
}
set packet_gates {}
foreach bit {1 2} {
    set gate [driver_cell [pin_net [instance "u_realign/packet_word\[$bit\]\$_DFF_P_"] D]]
    expect_master $gate OAI22x1_*
    lappend packet_gates $gate
}
set bypass_term [pin_net [lindex $packet_gates 0] A1]
if {[pin_net [lindex $packet_gates 1] A1] ne $bypass_term} {
    fail "the packet register's type bits take different bypass terms"
}
set queued_inverted [pin_net [lindex $packet_gates 0] B1]
set bypass_gate [driver_cell $bypass_term]
expect_master $bypass_gate OR2x*
set queued_inverter [driver_cell $queued_inverted]
expect_master $queued_inverter INVx*
if {[pin_net $bypass_gate A] ne $terminated_inverted || [pin_net $bypass_gate B] ne [pin_net $queued_inverter A]} {
    fail "the bypass term [$bypass_term getName] is not NOT terminated OR the inverse of [$queued_inverted getName]"
}
if {[pin_net [driver_cell $terminated] A] ne $terminated_inverted} {
    fail "[$terminated getName] is not the inverse of [$terminated_inverted getName]"
}
set lookup_inverted [pin_net [instance {u_lookup/compare_lookup$_SDFF_PP0_}] QN]
set lookup {}
foreach iterm [$lookup_inverted getITerms] {
    set inst [$iterm getInst]
    if {[string match INV* [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
        set lookup [pin_net $inst Y]
    }
}
if {$lookup eq ""} {
    fail "no inverter on the compare stage's lookup flag"
}

# Pick the nearest spare group with every needed kind still tied off
proc spare_groups {} {
    set groups {}
    foreach inst [$::block getInsts] {
        if {[regexp {^spare_(\d+)_flop$} [$inst getName] -> group]} {
            lappend groups $group
        }
    }
    lsort -integer $groups
}

proc spare_unused {group kind} {
    set inst [$::block findInst spare_${group}_$kind]
    if {$inst eq "NULL"} {
        return 0
    }
    if {$kind eq "flop"} {
        return [string match spare_*_tielo_net [[[$inst findITerm D] getNet] getName]]
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return 0
        }
    }
    return 1
}

proc nearest_group {kinds cells} {
    set x 0.0
    set y 0.0
    foreach inst $cells {
        lassign [centre $inst] cx cy
        set x [expr {$x + $cx / [llength $cells]}]
        set y [expr {$y + $cy / [llength $cells]}]
    }
    set best {}
    foreach group [spare_groups] {
        set usable 1
        foreach kind $kinds {
            if {![spare_unused $group $kind]} {
                set usable 0
            }
        }
        if {!$usable} continue
        lassign [centre [$::block findInst spare_${group}_flop]] gx gy
        set distance [expr {abs($gx - $x) + abs($gy - $y)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $group $distance]
        }
    }
    if {$best eq ""} {
        fail "no spare group has $kinds free"
    }
    puts [format "Spare group %d for %s: %.1f um from the centre of its connections at (%.1f, %.1f)" \
        [lindex $best 0] $kinds [lindex $best 1] $x $y]
    return [lindex $best 0]
}

set register_group [nearest_group {flop nor inv oai xor mux} [list $enable_flop $enable_mux $read_flop $read_gate $write_gate]]
set decision_group [nearest_group {aoi inv nand} [concat [list $queue_bit1 $queue_bit2 \
    [driver_cell $terminated] [driver_cell $lookup]] $packet_gates]]

# Keep the changed nets' global routes off the macros, so that their new wires lie where the die's signal
# wires are and each 10 um window that holds one is more likely to be drawn for DRC. Each macro's region grows
# by 1 um, which also closes the seam between the stacked banks. Only the nets that the edit changes are
# routed again, so the other nets keep their wires over the macros.
set keep_off 1.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set region [list [expr {[$box xMin] / double($dbu) - $keep_off}] [expr {[$box yMin] / double($dbu) - $keep_off}] \
        [expr {[$box xMax] / double($dbu) + $keep_off}] [expr {[$box yMax] / double($dbu) + $keep_off}]]
    foreach layer {M2 M3 M4 M5 M6 M7} {
        set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
    }
}

# Record every net's pins and every cell, and open an incremental global route, before the edit
set snapshot [layout_snapshot]
global_route -start_incremental

# Rewire one pin, freeing the spare's dont_touch for the edit
proc rewire {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        fail "[$inst getName] has no pin $pin"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        $iterm disconnect
    }
    $net setDoNotTouch 0
    $iterm connect $net
    lappend ::rewired [list [$inst getName] $pin [expr {$old eq "NULL" ? "-" : [$old getName]}] [$net getName]]
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} {
        fail "net $name exists already"
    }
    return $net
}

proc spare {group kind} {
    set inst [$::block findInst spare_${group}_$kind]
    $inst setDoNotTouch 0
    lappend ::used_spares $inst
    return $inst
}

set rewired {}
set used_spares {}

# MISS_TUNNEL's register. The spare flop holds the bit itself, as the RTL's register does, and its QN is
# the inverse. The NOR2 forms the write data bit with the reset as its controlling input, the inverter turns
# it, and the OAI22 selects it or the held value with PARSE_EN's own load terms: D = NOT (NOT load OR NOT
# data) AND (load OR QN)), the data when loading and the held bit otherwise. The XOR2 with one input high
# gives the bit itself, since the group's inverter is taken.
set flop [spare $register_group flop]
set nor [spare $register_group nor]
set data_inverter [spare $register_group inv]
set oai [spare $register_group oai]
set xor [spare $register_group xor]
set tie_high [pin_net [$block findInst spare_${register_group}_tiehi] H]
set miss_tunnel_inverted [pin_net $flop QN]
set miss_tunnel_data [new_net miss_tunnel_data]
set miss_tunnel_data_inverted [new_net miss_tunnel_data_inverted]
set miss_tunnel_next [new_net miss_tunnel_next]
set miss_tunnel [new_net miss_tunnel]
rewire $nor A $write_data1_inverted
rewire $nor B $core_reset
rewire $nor Y $miss_tunnel_data
rewire $data_inverter A $miss_tunnel_data
rewire $data_inverter Y $miss_tunnel_data_inverted
rewire $oai A1 $load_inverted
rewire $oai A2 $miss_tunnel_data_inverted
rewire $oai B1 $load
rewire $oai B2 $miss_tunnel_inverted
rewire $oai Y $miss_tunnel_next
rewire $flop D $miss_tunnel_next
rewire $xor A $miss_tunnel_inverted
rewire $xor B $tie_high
rewire $xor Y $miss_tunnel

# Give the flop the name of the register that it now is, beside PARSE_EN's, so that the equivalence proof
# pairs it by name. Names are not in the base layers.
set register_name [string map {control_enable control_miss_tunnel} [$enable_flop getName]]
set spare_name [$flop getName]
if {![$flop rename $register_name]} {
    fail "$spare_name cannot take the name $register_name"
}
set cells [lindex $snapshot 1]
dict set cells $register_name [dict get $cells $spare_name]
dict unset cells $spare_name
lset snapshot 1 $cells
set renamed [open $build/reports/renamed_cells.txt w]
puts $renamed "$spare_name $register_name"
close $renamed
puts "Spare flop $spare_name is now $register_name"

# Read-back of CTRL[1]: an AO22 adds the CTRL select AND MISS_TUNNEL to the read word's bit 1
set mux [spare $register_group mux]
set read_word_bit1 [new_net miss_tunnel_read_word]
rewire $mux A1 [lindex $control_select 0]
rewire $mux A2 $miss_tunnel
rewire $mux B1 $read_word_net
rewire $mux B2 $tie_high
rewire $mux Y $read_word_bit1
rewire $read_gate A2 $read_word_bit1

# The decision's select: report = terminated OR (looked up AND MISS_TUNNEL). The AOI22's A2 stays on its tie.
set aoi [spare $decision_group aoi]
set inv [spare $decision_group inv]
set nand [spare $decision_group nand]
set report_inverted [new_net miss_tunnel_report_inverted]
set report [new_net miss_tunnel_report]
set bypass_report [new_net miss_tunnel_bypass]
rewire $aoi A1 $terminated
rewire $aoi B1 $lookup
rewire $aoi B2 $miss_tunnel
rewire $aoi Y $report_inverted
rewire $inv A $report_inverted
rewire $inv Y $report
rewire $nand A $report
rewire $nand B $queued_inverted
rewire $nand Y $bypass_report
rewire $queue_bit1 B $report
rewire $queue_bit2 B $report_inverted
foreach gate $packet_gates {
    rewire $gate A1 $bypass_report
}

# Keep the used spares and the tie nets out of later sizing, as before
foreach inst $used_spares {
    $inst setDoNotTouch 1
}
foreach net [$block getNets] {
    if {[string match spare_*_net [$net getName]]} {
        $net setDoNotTouch 1
    }
}
puts "Rewired pins:"
foreach row $rewired {
    puts [format "  %-40s %-3s %-32s -> %s" {*}$row]
}

# Check that no old net is left without a driver or without a load
foreach row $rewired {
    set old [$block findNet [lindex $row 2]]
    if {$old eq "NULL"} continue
    set loads 0
    foreach iterm [$old getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {!$loads && ![llength [$old getBTerms]]} {
        fail "net [$old getName] drives nothing after the edit"
    }
}

# Route the changed nets alone
set changed [touched_nets $snapshot]
set names [lsort [lmap net $changed {$net getName}]]
set list [open $build/reports/changed_nets.txt w]
puts $list [join $names \n]
close $list
puts "Changed nets: [llength $names]"

# Take the wires off the nets that lost a pin, since their old wires still reach it. A net that only gained
# pins keeps its wires, and the router joins the new pins to them, so its other wires stay as released.
set before [lindex $snapshot 0]
set cut {}
foreach net $changed {
    set name [$net getName]
    if {![dict exists $before $name]} continue
    set pins [lmap iterm [$net getITerms] {$iterm getId}]
    foreach pin [lindex [dict get $before $name] 0] {
        if {$pin ni $pins} {
            lappend cut $net
            break
        }
    }
}
puts "Nets that lost a pin: [lsort [lmap net $cut {$net getName}]]"
destroy_wires $cut
global_route -end_incremental -congestion_report_file $build/reports/11_metal_eco.congestion.rpt
route_and_report 11_metal_eco

# Check the edit
set moved 0
foreach inst [$block getInsts] {
    if {![unchanged_cell $snapshot $inst]} {
        incr moved
    }
}
if {$moved || [llength [$block getInsts]] != [dict size [lindex $snapshot 1]]} {
    fail "$moved cells were moved, resized or added"
}
set left [llength [unwired_nets]]
if {$left} {
    fail "$left nets are left without wires"
}

# Report the paths through each net that the edit made or rewired, setup at SS and hold at FF
set path_report $build/reports/11_metal_eco.new_paths.rpt
file delete $path_report
puts "New paths, worst setup at SS and hold at FF through each changed net (ps):"
foreach name $names {
    if {[string match spare_*_tie*_net $name]} continue
    set net [get_nets $name]
    set row [list $name]
    foreach {delay corner} {max SS min FF} {
        set paths [find_timing_paths -through $net -path_delay $delay -corner $corner -group_path_count 1]
        if {![llength $paths]} {
            lappend row unconstrained {}
            continue
        }
        set path [lindex $paths 0]
        lappend row [format %.1f [get_property $path slack]] [get_full_name [get_property $path endpoint]]
        sta::redirect_file_append_begin $path_report
        report_checks -through $net -path_delay $delay -corner $corner -format full_clock_expanded
        sta::redirect_file_end
    }
    puts [format "  %-30s setup %8s to %-52s hold %8s to %s" {*}$row]
}
