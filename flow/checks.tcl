# Checks after placement

set failures 0
proc fail {message} {
    puts "Error: $message"
    incr ::failures
}

# Fail on a constraint query that found nothing
puts "Checking that every constraint names something"
foreach query $unmatched_queries {
    fail "constraint query matches nothing: $query"
}

# Fail on an exception that covers no path
puts "Checking that every timing exception covers a path"
foreach exception $timing_exceptions {
    lassign $exception command arguments
    set points {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        if {$word in {-from -to -through}} {
            lappend points $word [lindex $arguments [incr index]]
        }
    }
    if {[catch {find_timing_paths {*}$points -path_delay max -group_path_count 1} paths] || ![llength $paths]} {
        fail "exception covers no path: $command $arguments"
    }
}

# Fail on unconstrained endpoints, unclocked registers and ports without a delay
puts "Checking for unconstrained endpoints"
with_output_to_variable setup_report { check_setup -verbose }

# Drop the input ports that drive nothing. Once the port delays count from a register clock pin, the
# timer of the layout tool lists these as unconstrained endpoints, and OpenROAD's own timer does not.
set unloaded {}
foreach port [all_inputs] {
    set net [[ord::get_db_block] findNet [get_full_name $port]]
    if {$net ne "NULL" && ![llength [$net getITerms]]} {
        lappend unloaded [get_full_name $port]
    }
}
set groups {}
foreach line [split $setup_report "\n"] {
    if {[string match "  *" $line]} {
        lset groups end 1 [concat [lindex $groups end 1] [list [string trim $line]]]
    } elseif {[string trim $line] ne ""} {
        lappend groups [list $line {}]
    }
}
set kept_lines {}
foreach group $groups {
    lassign $group heading names
    set left {}
    foreach name $names {
        if {$name ni $unloaded} {
            lappend left "  $name"
        }
    }
    if {![llength $names] || [llength $left]} {
        lappend kept_lines $heading {*}$left
    }
}
set setup_report [join $kept_lines "\n"]
if {[string trim $setup_report] ne ""} {
    puts $setup_report
    fail "the timing setup is incomplete"
}

# Hold each macro to the plan: orientation, site grid, pins on their tracks, core and overlaps, and
# block every gap too narrow for a row of 14 um, which would get no tap
puts "Checking macro placement"
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_step [expr {round(0.054 * $dbu)}]
set pin_tracks [lsort -integer -unique [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]]
set least_gap [expr {round(14.0 * $dbu)}]
set planned_orientation {
    u_lookup/u_bank0_key MY    u_lookup/u_bank0_rest MY
    u_lookup/u_bank1_key R0    u_lookup/u_bank1_rest R0
    u_delay_buffer/u_data0 MY  u_delay_buffer/u_data1 R0
    u_delay_buffer/u_data2 R180  u_delay_buffer/u_data3 MX
    u_delay_buffer/u_flags MY
}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {[llength $macros] != [dict size $planned_orientation]} {
    fail "found [llength $macros] macros, the plan has [dict size $planned_orientation]"
}
dict for {path orientation} $planned_orientation {
    set inst [$block findInst $path/u_macro]
    if {$inst eq "NULL"} {
        fail "macro $path/u_macro is missing"
        continue
    }
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $path is not fixed"
    }
    if {[$inst getOrient] ne $orientation} {
        fail "macro $path is [$inst getOrient], the plan has $orientation"
    }
    if {([$box xMin] - [$core xMin]) % $site_step} {
        fail "macro $path is off the site grid"
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set pin [$iterm getBBox]
        if {[lsearch -sorted -integer $pin_tracks [expr {([$pin yMin] + [$pin yMax]) / 2}]] < 0} {
            fail "macro $path has pin [[$iterm getMTerm] getName] off the M4 tracks"
            break
        }
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $path lies outside the core"
    }
}

# A point lies under a placement blockage
proc blocked {x y} {
    foreach blockage [$::block getBlockages] {
        set box [$blockage getBBox]
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
            return 1
        }
    }
    return 0
}

# A gap narrower across than the least row width must lie under blockages, judged at its corners and centre
proc check_gap {what across x1 y1 x2 y2} {
    if {$x2 - $x1 <= 0 || $y2 - $y1 <= 0} return
    if {($across eq "x" ? $x2 - $x1 : $y2 - $y1) >= $::least_gap} return
    foreach {x y} [list $x1 $y1 $x2 $y1 $x1 $y2 $x2 $y2 [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]] {
        if {![blocked $x $y]} {
            fail "$what leaves an open gap under 14 um at ([expr {double($x) / $::dbu}], [expr {double($y) / $::dbu}])"
            return
        }
    }
}

foreach inst $macros {
    set a [$inst getBBox]
    set name [$inst getName]
    check_gap "$name and the west edge" x [$core xMin] [$a yMin] [$a xMin] [$a yMax]
    check_gap "$name and the east edge" x [$a xMax] [$a yMin] [$core xMax] [$a yMax]
    check_gap "$name and the south edge" y [$a xMin] [$core yMin] [$a xMax] [$a yMin]
    check_gap "$name and the north edge" y [$a xMin] [$a yMax] [$a xMax] [$core yMax]
    foreach other $macros {
        if {$other eq $inst} continue
        set b [$other getBBox]
        set x1 [expr {max([$a xMin], [$b xMin])}]
        set x2 [expr {min([$a xMax], [$b xMax])}]
        set y1 [expr {max([$a yMin], [$b yMin])}]
        set y2 [expr {min([$a yMax], [$b yMax])}]
        if {$x1 < $x2 && $y1 < $y2} {
            fail "macros $name and [$other getName] overlap"
        } elseif {$y1 < $y2 && [$a xMax] <= [$b xMin]} {
            check_gap "$name and [$other getName]" x [$a xMax] $y1 [$b xMin] $y2
        } elseif {$x1 < $x2 && [$a yMax] <= [$b yMin]} {
            check_gap "$name and [$other getName]" y $x1 [$a yMax] $x2 [$b yMin]
        }
    }
}

# Fail on any supply pin without its net, then on a grid that leaves a cell or macro unfed; before
# legalization cells sit off the rails, so only the grid itself is judged then
puts "Checking supply connections"
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            if {[incr open_supplies] <= 10} {
                fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
            }
        }
    }
}
if {$open_supplies > 10} {
    fail "[expr {$open_supplies - 10}] more supply pins are open"
}
set grid_stage [expr {$cells_legal ? {} : {-floorplanning}}]
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$grid_stage} message]} {
        fail "power grid of $net: $message"
    }
}

if {$failures} {
    puts "Error: $failures checks failed after placement"
    exit 1
}
puts "Checks after placement passed"
