# Cell census of a layout

set platform $::env(PLATFORM_DIR)
foreach lef [concat $platform/lef/asap7_tech_1x_201209.lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] \
        [glob $platform/lef/fakeram*.lef]] {
    read_lef $lef
}
read_def $::env(CENSUS_DEF)
set block [ord::get_db_block]

# Sort each instance into the kind that put it there
proc cell_kind {name master} {
    if {[string match spare_* $name]} {
        return "spare cells"
    }
    if {[regexp {^(FILLER|DECAP)} $master]} {
        return fill
    }
    if {[string match TAPCELL* $master]} {
        return taps
    }
    if {[regexp {^(SDF|DFF|DHL|DLL)} $master]} {
        return registers
    }
    if {[string match ICG* $master]} {
        return "clock gates"
    }
    if {[regexp {^(clkbuf|clkload|macro_clock)} $name]} {
        return "clock tree buffers"
    }
    if {[string match hold* $name]} {
        return "hold buffers"
    }
    if {[regexp {^(input|output)[0-9]} $name]} {
        return "port buffers"
    }
    if {[regexp {^(rebuffer|split|wire|max_length|load_slew|gain)[0-9]} $name]} {
        return "repair buffers"
    }
    return logic
}

# Count each kind, and the cells that the sign-off count holds
set kinds {registers "clock gates" logic "port buffers" "repair buffers" "clock tree buffers" "hold buffers" "spare cells" taps fill}
foreach kind $kinds {
    set count($kind) 0
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    incr count([cell_kind [$inst getName] [$master getName]])
}
set cells 0
foreach kind $kinds {
    if {$kind ne "fill"} {
        incr cells $count($kind)
    }
    puts [format "%-20s %7d" $kind $count($kind)]
}
puts [format "%-20s %7d" "cells without fill" $cells]
