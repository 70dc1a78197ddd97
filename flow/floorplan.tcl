# Floorplan

source flow/settings.tcl
read_verilog $build/1_synth.v
link_design $design
source flow/read_constraints.tcl

# Size the core at 1.25 to 1 in whole sites and rows, with a margin of whole sites and rows round it
set site_width 0.054
set row_height 0.27
set core_sites $::env(CORE_SITES)
set core_rows $::env(CORE_ROWS)
set margin_x [expr {24 * $site_width}]
set margin_y [expr {5 * $row_height}]
set die_width [expr {$core_sites * $site_width + 2 * $margin_x}]
set die_height [expr {$core_rows * $row_height + 2 * $margin_y}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
source $platform/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
puts "Core: $core_left $core_bottom $core_right $core_top"

# Snap a coordinate down onto the site or row grid of the core
proc snap_x {x} {
    expr {$::core_left + floor(($x - $::core_left) / $::site_width + 1e-6) * $::site_width}
}
proc snap_y {y} {
    expr {$::core_bottom + floor(($y - $::core_bottom) / $::row_height + 1e-6) * $::row_height}
}

# Find each macro by its place in the hierarchy
proc macro {path} {
    set inst [$::block findInst $path/u_macro]
    if {$inst eq "NULL"} {
        puts "Error: macro $path/u_macro is missing"
        exit 1
    }
    return $inst
}
proc width {path} {
    expr {double([[[macro $path] getMaster] getWidth]) / $::dbu}
}
proc height {path} {
    expr {double([[[macro $path] getMaster] getHeight]) / $::dbu}
}
set data_width [width u_delay_buffer/u_data0]
set data_height [height u_delay_buffer/u_data0]
set key_width [width u_lookup/u_bank0_key]
set key_height [height u_lookup/u_bank0_key]
set rest_height [height u_lookup/u_bank0_rest]
set flags_height [height u_delay_buffer/u_flags]

# Each macro goes to the site grid, and place_macro then moves it by under one M4 pitch so that its
# M4 pins lie on their tracks; the halo below covers that fraction of a row.

# Delay buffer, north-east pair: read pins face the channel and its mouth to the south
set pair_gap 20.0
set east_x [snap_x [expr {$core_right - $data_width}]]
set west_x [snap_x [expr {$east_x - $pair_gap - $data_width}]]
set north_y [snap_y [expr {$core_top - $data_height}]]
place_macro -macro_name [[macro u_delay_buffer/u_data0] getName] -location [list $west_x $north_y] -orientation MY
place_macro -macro_name [[macro u_delay_buffer/u_data1] getName] -location [list $east_x $north_y] -orientation R0

# Delay buffer, south-east pair: turned so that the read pins again lie at the channel mouth
place_macro -macro_name [[macro u_delay_buffer/u_data2] getName] -location [list $west_x $core_bottom] -orientation R180
place_macro -macro_name [[macro u_delay_buffer/u_data3] getName] -location [list $east_x $core_bottom] -orientation MX

# Beat flags beside the realigner, pins east
set flags_y [snap_y [expr {($core_bottom + $core_top - $flags_height) / 2}]]
place_macro -macro_name [[macro u_delay_buffer/u_flags] getName] -location [list $west_x $flags_y] -orientation MY

# Termination banks, a facing pair under the north edge with the lookup channel between them
set bank_gap 16.2
set bank_clearance 20.0
set bank1_x [snap_x [expr {$west_x - $bank_clearance - $key_width}]]
set bank0_x [snap_x [expr {$bank1_x - $bank_gap - $key_width}]]
set key_y [snap_y [expr {$core_top - $key_height}]]
set rest_y [snap_y [expr {$key_y - $rest_height}]]
place_macro -macro_name [[macro u_lookup/u_bank0_key] getName] -location [list $bank0_x $key_y] -orientation MY
place_macro -macro_name [[macro u_lookup/u_bank0_rest] getName] -location [list $bank0_x $rest_y] -orientation MY
place_macro -macro_name [[macro u_lookup/u_bank1_key] getName] -location [list $bank1_x $key_y] -orientation R0
place_macro -macro_name [[macro u_lookup/u_bank1_rest] getName] -location [list $bank1_x $rest_y] -orientation R0

# Fix the macros and keep cells off a halo round each, which also covers the slivers under a row
# or a site that the grid leaves at the core edge and between stacked banks
set halo 1.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set grow [expr {round($halo * $dbu)}]
    odb::dbBlockage_create $block [expr {max([$box xMin] - $grow, [$core xMin])}] \
        [expr {max([$box yMin] - $grow, [$core yMin])}] [expr {min([$box xMax] + $grow, [$core xMax])}] \
        [expr {min([$box yMax] + $grow, [$core yMax])}]
}

# Spread a list of ports evenly along one die edge, between two coordinates along it
proc place_edge {ports edge from to} {
    set count [llength $ports]
    set step [expr {($to - $from) / $count}]
    set index 0
    foreach port $ports {
        set along [expr {$from + ($index + 0.5) * $step}]
        switch $edge {
            west  { set layer M4; set location [list 0 $along] }
            east  { set layer M4; set location [list $::die_width $along] }
            south { set layer M5; set location [list $along 0] }
            north { set layer M5; set location [list $along $::die_height] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

# Order a stream's ports by byte lane, each lane's data beside its keep bit, with the controls in the middle
proc stream_ports {prefix controls} {
    set ports {}
    for {set lane 0} {$lane < 64} {incr lane} {
        if {$lane == 32} {
            lappend ports {*}$controls
        }
        for {set bit 0} {$bit < 8} {incr bit} {
            lappend ports "${prefix}_tdata\[[expr {8 * $lane + $bit}]\]"
        }
        lappend ports "${prefix}_tkeep\[$lane\]"
    }
    return $ports
}

# MAC stream over the whole west edge
place_edge [stream_ports mac {mac_tvalid mac_tready mac_tlast mac_tuser}] west $core_bottom $core_top

# Classifier stream on the east edge between the delay buffer pairs
set cls_controls {cls_tvalid cls_tready cls_tlast}
for {set bit 0} {$bit < 32} {incr bit} {
    lappend cls_controls "cls_tuser\[$bit\]"
}
place_edge [stream_ports cls $cls_controls] east [expr {$core_bottom + $data_height + 2}] [expr {$north_y - 2}]

# Register port on the north edge west of the banks, with its clock and reset. The register reset goes
# here because both of its synchronizers belong to the register block and the core half of the crossing.
set reg_ports {reg_clk reg_rst_n reg_req reg_we}
for {set bit 0} {$bit < 16} {incr bit} {
    lappend reg_ports "reg_addr\[$bit\]"
}
for {set bit 0} {$bit < 32} {incr bit} {
    lappend reg_ports "reg_wdata\[$bit\]"
}
lappend reg_ports reg_ack
for {set bit 0} {$bit < 32} {incr bit} {
    lappend reg_ports "reg_rdata\[$bit\]"
}
place_edge $reg_ports north [expr {$core_left + 4}] [expr {$bank0_x - 4}]

# Clock, core reset and scan at the south centre. The core reset enters beside the clock, since both come
# from the chip's clock and reset controller and fan out over the whole core. Each chain's input lies
# beside its output, the chains in the west-to-east order of their strips, the register clock's first.
set south_ports {scan_in[15] scan_out[15]}
for {set chain 0} {$chain < 15} {incr chain} {
    if {$chain == 7} {
        lappend south_ports scan_en core_rst_n core_clk
    }
    lappend south_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set middle [expr {$die_width / 2}]
place_edge $south_ports south [expr {$middle - 20}] [expr {$middle + 20}]

# Put taps into every row, cut round the macro halos
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo -halo_width_y $halo

source flow/power_grid.tcl

write_db $build/2_floorplan.odb
write_def $build/2_floorplan.def
