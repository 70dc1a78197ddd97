# Hand-off views read back

set corners {SS TT FF}
set modes {func shift}

# Read the kit, and note the Liberty files of each corner for the scenes of the second mode
rename ::read_liberty ::recorded_read_liberty
proc ::read_liberty {args} {
    dict lappend ::library_files [lindex $args [lsearch $args -corner]+1] [lindex $args end]
    uplevel 1 [list ::recorded_read_liberty {*}$args]
}
source flow/settings.tcl
rename ::read_liberty {}
rename ::recorded_read_liberty ::read_liberty

set views $::env(HANDOFF_DIR)
set failures 0
proc fail {message} {
    puts "Error: $message"
    incr ::failures
}

# Run the command that reads a view, and note a failure under the view's name
proc read_view {name args} {
    if {[catch {uplevel 1 $args} message]} {
        fail "$name does not read: $message"
        return 0
    }
    return 1
}

# Give the sorted names of a list of ports or pins
proc sorted_names {objects} {
    lsort [lmap object $objects {get_full_name $object}]
}

# Read the timing models, each as its own corner
foreach corner $corners {
    puts "Reading ${design}_$corner.lib"
    read_view ${design}_$corner.lib read_liberty -corner $corner $views/${design}_$corner.lib
}

# Read the abstract with the kit's technology
puts "Reading $design.lef"
read_view $design.lef read_lef $views/$design.lef
set abstract [[ord::get_db] findMaster $design]
if {$abstract eq "NULL"} {
    fail "$design.lef holds no macro $design"
}

# Read the netlist and link it
puts "Reading $design.v"
if {![read_view $design.v read_verilog $views/$design.v] || ![read_view $design.v link_design $design]} {
    puts "Read-back: FAIL, no netlist"
    exit 1
}
set ports [sorted_names [get_ports *]]
puts "Netlist: [llength [get_cells *]] cells, [llength $ports] ports"

# Check that every cell of the netlist has a library view
set unlinked 0
foreach cell [get_cells *] {
    if {[get_property $cell is_hierarchical] || [$cell liberty_cell] eq "NULL"} {
        incr unlinked
    }
}
if {$unlinked} {
    fail "$unlinked cells of the netlist have no library view"
}

# Check the abstract's pins against the netlist's ports, and its supply pins
if {$abstract ne "NULL"} {
    set signal_pins {}
    set supply_pins {}
    foreach terminal [$abstract getMTerms] {
        if {[$terminal getSigType] in {POWER GROUND}} {
            lappend supply_pins [$terminal getName]:[$terminal getSigType]
        } else {
            lappend signal_pins [$terminal getName]
        }
    }
    if {[lsort $signal_pins] ne $ports} {
        fail "$design.lef has [llength $signal_pins] signal pins, which differ from the netlist's [llength $ports] ports"
    }
    if {[lsort $supply_pins] ne {VDD:POWER VSS:GROUND}} {
        fail "$design.lef has the supply pins {$supply_pins} in place of VDD and VSS"
    }
    puts [format "Abstract: %.3f by %.3f um, %d signal pins, supply pins %s" \
        [ord::dbu_to_microns [$abstract getWidth]] [ord::dbu_to_microns [$abstract getHeight]] \
        [llength $signal_pins] [lsort $supply_pins]]
}

# Check each timing model's pins against the netlist's ports
foreach corner $corners {
    set model [get_lib_cells -quiet ${design}_$corner/$design]
    if {![llength $model]} {
        fail "${design}_$corner.lib holds no cell $design"
        continue
    }
    set model_ports {}
    set iterator [$model liberty_port_iterator]
    while {[$iterator has_next]} {
        set port [$iterator next]
        if {![$port is_bus] && ![$port is_bundle] && ![$port is_pwr_gnd]} {
            lappend model_ports [$port name]
        }
    }
    $iterator finish
    if {[lsort $model_ports] ne $ports} {
        fail "${design}_$corner.lib has [llength $model_ports] pins, which differ from the netlist's [llength $ports] ports"
    }
    puts "Timing model $corner: [llength $model_ports] pins"
}

# Read each corner's parasitics, for the scenes of each mode
foreach corner $corners {
    puts "Reading ${design}_$corner.spef"
    read_view ${design}_$corner.spef read_spef -corner $corner $views/${design}_$corner.spef
    read_view ${design}_$corner.spef read_spef -name parasitics_$corner $views/${design}_$corner.spef
}

# Check that every driver with a load has parasitics. Outputs that drive nothing, such as unused adder
# carries and macro read bits, have no wire and stay out of the file.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set bare_drivers 0
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        fail "driver $name without parasitics is no pin of the netlist"
        continue
    }
    set net [$pin net]
    if {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
        fail "driver $name has a load and no parasitics"
        incr bare_drivers
    }
}
puts "Found [regexp -all -line {^\s+\S} $annotation] drivers without parasitics, $bare_drivers of them with a load"

# Note every query of the constraints that finds nothing
set unmatched_queries {}
namespace eval ::recorded {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::recorded::$command
    proc ::$command {args} [string map [list COMMAND $command] {
        set found [uplevel 1 [list ::recorded::COMMAND {*}$args]]
        if {![llength $found]} {
            lappend ::unmatched_queries "COMMAND $args"
        }
        return $found
    }]
}

# Check that each mode's constraints stand alone, then read them
foreach mode $modes {
    set path $views/${design}_$mode.sdc
    set file [open $path]
    set text [read $file]
    close $file
    set commands 0
    foreach line [split [string map [list "\\\n" " "] $text] \n] {
        if {[regexp {^\s*(#|$)} $line]} continue
        incr commands
        set bare $line
        while {[regsub -all {\{[^{}]*\}} $bare {} bare]} {}
        if {[regexp {^\s*source\M} $line]} {
            fail "${design}_$mode.sdc sources a file: $line"
        } elseif {[regexp {\$} $bare]} {
            fail "${design}_$mode.sdc uses a variable: $line"
        } elseif {[regexp {\.tcl\M|mean_arrival|clock_arrival} $line]} {
            fail "${design}_$mode.sdc names a helper: $line"
        }
    }
    puts "Reading ${design}_$mode.sdc, $commands commands"
    set unmatched_queries {}
    read_view ${design}_$mode.sdc read_sdc -mode $mode $path
    foreach query $unmatched_queries {
        fail "${design}_$mode.sdc: query matches nothing: $query"
    }
}

# Give the second mode a scene at each corner
# The first mode took over the corners' scenes when its constraints were read.
foreach corner $corners {
    define_scene shift_$corner -mode shift -liberty [dict get $library_files $corner] -spef parasitics_$corner
}

# Time each corner of each mode on the views
foreach mode $modes {
    foreach corner $corners {
        set scene [sta::find_scene [expr {$mode eq "func" ? $corner : "${mode}_$corner"}]]
        puts [format "Mode %s, corner %s: setup WNS %.1f ps, hold WNS %.1f ps" $mode $corner \
            [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
    }
}

if {$failures} {
    puts "Read-back: FAIL, $failures errors"
    exit 1
}
puts "Read-back: PASS"
