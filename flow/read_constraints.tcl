# Constraints, read with a record of what they name

# Note each query that finds nothing and each timing exception, for the checks after placement
set unmatched_queries {}
set timing_exceptions {}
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
foreach command {set_false_path set_max_delay set_multicycle_path} {
    rename ::$command ::recorded::$command
    proc ::$command {args} [string map [list COMMAND $command] {
        lappend ::timing_exceptions [list COMMAND $args]
        uplevel 1 [list ::recorded::COMMAND {*}$args]
    }]
}

read_sdc constraints/func.sdc

# Give the queries and exceptions back their own commands
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells set_false_path set_max_delay set_multicycle_path} {
    rename ::$command {}
    rename ::recorded::$command ::$command
}
