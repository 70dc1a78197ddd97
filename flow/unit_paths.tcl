# Worst setup paths by unit

source flow/settings.tcl
set stage [expr {[info exists ::env(UNIT_PATHS_STAGE)] ? $::env(UNIT_PATHS_STAGE) : "6_detail_place"}]
read_db $build/$stage.odb
source flow/read_constraints.tcl
set_routing_layers -signal M2-M7
estimate_parasitics -placement

# Name the unit of a pin: the top instance, and the level inside the walker
proc unit_of {name} {
    set parts [split $name /]
    if {[llength $parts] < 2} {
        return "ports"
    }
    if {[lindex $parts 0] eq "u_walker" && [string match u_level* [lindex $parts 1]]} {
        return [join [lrange $parts 0 1] /]
    }
    return [lindex $parts 0]
}

# Take the worst path to each endpoint within reach of the worst, and keep the worst of each unit
set paths [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -slack_max 100]
set worst {}
set failing {}
foreach path $paths {
    set endpoint [get_full_name [$path pin]]
    set startpoint [get_full_name [$path startpoint]]
    set unit [unit_of $endpoint]
    set slack [expr {[$path slack] * 1e12}]
    if {$slack < 0} {
        dict incr failing $unit
    }
    if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
        dict set worst $unit [list $slack $startpoint $endpoint]
    }
}

# Print the units from the worst
puts "Worst setup slack by unit at $stage, endpoints within 100 ps of failing"
puts [format "%-20s %9s %8s  %s" unit "slack ps" failing "worst path"]
set order [lsort -real -index 1 [lmap {unit entry} $worst {list $unit [lindex $entry 0]}]]
foreach item $order {
    set unit [lindex $item 0]
    lassign [dict get $worst $unit] slack startpoint endpoint
    set count [expr {[dict exists $failing $unit] ? [dict get $failing $unit] : 0}]
    puts [format "%-20s %9.1f %8d  %s -> %s" $unit $slack $count $startpoint $endpoint]
}

# Report the path from the classifier's ready input, which has 380 ps inside the block
puts "Path from cls_tready"
report_checks -path_delay max -from [get_ports cls_tready] -fields {slew cap fanout} -digits 1
