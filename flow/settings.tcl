# Views and settings shared by every stage

set platform $::env(PLATFORM_DIR)
set design psaltery_tte
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeram7_64x21}

# Read the technology, cells and macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
}

# Read the corners that the stage names, by default the slow one alone, LVT ahead of SLVT. The macros
# have typical views only, and each corner reads the same one.
if {![info exists corners]} {
    set corners SS
}
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
foreach corner $corners {
    set corner_option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach vt {LVT SLVT} {
        read_liberty {*}$corner_option $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
        read_liberty {*}$corner_option $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        read_liberty {*}$corner_option $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty {*}$corner_option $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty {*}$corner_option $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    }

    # Read the boundary driver named by the constraints
    read_liberty {*}$corner_option $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz

    foreach master $macro_masters {
        read_liberty {*}$corner_option $platform/lib/NLDM/$master.lib
    }
}

# Note the cells that the kit's own Liberty bars, such as those that the kit update bans, because the
# clock buffer sizing of the macros names its masters
set kit_barred {}
foreach cell [get_lib_cells */*] {
    if {[get_property $cell dont_use]} {
        lappend kit_barred [get_name $cell]
    }
}

# Keep the masters of a list that the kit does not bar
proc kit_allowed {masters} {
    lmap master $masters {
        if {$master in $::kit_barred} continue
        set master
    }
}

# Bar cells without a scan twin, the platform's weak cells and the boundary library
set_dont_use {*_ASAP7_75t_R DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* *x1p*_ASAP7* *xp*_ASAP7*}

# List the fill cells of each threshold, which match the implant of the cells beside them
set fill_cells {}
foreach vt {L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}

# Read the wire values, and give M8 and M9 the extraction rules' resistance
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
