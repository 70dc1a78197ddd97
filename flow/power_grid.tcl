# Power grid

# Join every supply pin to its net
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the beat flags macro
set grid_block [ord::get_db_block]
set flags_macro ""
foreach inst [$grid_block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_64x21"} {
        set flags_macro $inst
    }
}
if {$flags_macro eq ""} {
    puts "Error: no fakeram7_64x21 instance for the power grid"
    exit 1
}

# Centre one M8 pair on the flags macro, so that the M7 pair over it reaches both nets. The macro
# draws about 5 mA (its Liberty power and the specified 0.5 mW) on 5.5 by 11.2 um, the densest load in the block.
set grid_dbu [$grid_block getDbUnitsPerMicron]
set flags_box [$flags_macro getBBox]
set flags_centre [expr {([$flags_box yMin] + [$flags_box yMax]) / 2.0 / $grid_dbu}]
set grid_bottom [expr {double([[$grid_block getCoreArea] yMin]) / $grid_dbu}]
set upper_pitch $::env(GRID_UPPER_PITCH)
set m8_offset [expr {fmod($flags_centre - 1.6 - $grid_bottom, $upper_pitch)}]

# Cell rails, M5 and M6 straps, M7 straps between signal tracks, and an M8 and M9 mesh with the block pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $upper_pitch -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch $upper_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the M6 to M7 and M8 to M9 cuts wider than the generator's default, which breaks the kit's via spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Cross each macro's M4 supply pins with its own M5 straps
define_pdn_grid -name macros -macro -cells {fakeram_256x128 fakeram_256x64 fakeram7_64x256} \
    -orient {R0 MY MX R180} -halo {1.0 1.0 1.0 1.0} -voltage_domains CORE
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

# Feed the flags macro from M8 straight down. Its M5 straps stand twice as dense as on the other macros,
# and an M7 pair over it joins the core M6 straps to the M8 pair above.
define_pdn_grid -name flags -macro -cells {fakeram7_64x21} \
    -orient {R0 MY MX R180} -halo {1.0 1.0 1.0 1.0} -voltage_domains CORE
add_pdn_stripe -grid flags -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.5
add_pdn_stripe -grid flags -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 1.9
add_pdn_connect -grid flags -layers {M4 M5}
add_pdn_connect -grid flags -layers {M5 M6}
add_pdn_connect -grid flags -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid flags -layers {M7 M8}

pdngen
