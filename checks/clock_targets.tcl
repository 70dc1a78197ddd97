# Clock tree targets

set repo [file dirname [file dirname [file normalize [info script]]]]
source [file join $repo checks common.tcl]

# Clock plan targets at SS, in ps
set clock_targets {
  core_clk {insertion 300.0 skew 40.0}
  reg_clk {insertion 200.0 skew 30.0}
}
set macro_early_least 30.0
set macro_early_most 50.0
set neighbour_distance 15.0

# Read the slow libraries, the kit and the clock tree's layout
set clock_tree_def [setting CLOCK_TREE_DEF ""]
set sdc [file normalize [setting SDC [file join $repo constraints func.sdc]]]
set spef [setting CLOCK_SPEF ""]
if {$spef ne ""} {
  set spef [file normalize $spef]
}

run_check design {
  set liberty_dir [file join $platform lib NLDM]
  set libraries {}
  foreach vt {LVT SLVT RVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
      set found [glob -nocomplain [file join $liberty_dir asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]]
      if {[llength $found] != 1} {
        error "found [llength $found] SS libraries for $group $vt in $liberty_dir"
      }
      lappend libraries [lindex $found 0]
    }
  }
  foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeram7_64x21} {
    lappend libraries [file join $liberty_dir $macro.lib]
  }
  foreach library $libraries {
    if {![file readable $library]} {
      error "cannot read $library"
    }
  }
  suppress_message STA 1212
  foreach library $libraries {
    read_liberty $library
  }
  read_layout CLOCK_TREE_DEF $clock_tree_def
}

if {![last_check_passed]} {
  finish "clock tree check"
}

set block [ord::get_db_block]

# Read the functional constraints as they stand after the clock tree, and estimate the clock wires
# with M5's values, as the clock tree stage does
run_check constraints {
  if {![file readable $sdc]} {
    error "cannot read $sdc"
  }
  set ::clock_tree_built 1
  cd $repo
  read_sdc $sdc
  foreach clock [dict keys $clock_targets] {
    if {[llength [get_clocks -quiet $clock]] == 0} {
      problem "$sdc defines no clock $clock"
    }
  }
  set_propagated_clock [all_clocks]
  if {$spef ne ""} {
    puts "  parasitics from $spef"
    read_spef $spef
  } else {
    puts "  parasitics estimated from placement, clock wires on M5"
    source [file join $platform setRC.tcl]
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
}

if {![last_check_passed]} {
  finish "clock tree check"
}

# Give a clock pin's rising arrival, midway between the early and late arrivals that the derates
# spread apart
proc clock_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# List the register clock pins of a clock, without macros and clock gates
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

# Measure insertion delay and skew over the registers. report_clock_skew is not used, because its
# figure includes the clock gates' enable checks and the clock uncertainty.
foreach {clock target} $clock_targets {
  run_check $clock {
    set pins [register_clock_pins $clock]
    if {[llength $pins] == 0} {
      error "no registers on $clock"
    }
    set root_net [[$block findBTerm $clock] getNet]
    set on_root 0
    set arrivals {}
    foreach pin $pins {
      if {[[sta::sta_to_db_pin $pin] getNet] eq $root_net} {
        incr on_root
      }
      set arrival [clock_arrival $pin]
      if {$arrival eq ""} {
        problem "[get_full_name $pin] has no arrival of $clock"
        continue
      }
      lappend arrivals [list [get_full_name $pin] $arrival]
      set arrival_of([get_full_name $pin]) $arrival
    }
    if {$on_root > [llength $pins] / 2} {
      problem "$on_root of [llength $pins] registers hang on the $clock port's net, so the tree is not built"
    }
    set arrivals [lsort -real -index 1 $arrivals]
    set sum 0.0
    foreach entry $arrivals {
      set sum [expr {$sum + [lindex $entry 1]}]
    }
    set least [lindex $arrivals 0 1]
    set most [lindex $arrivals end 1]
    set skew [expr {$most - $least}]
    puts [format "  %d registers, insertion %.1f to %.1f ps, mean %.1f, skew %.1f ps" \
      [llength $arrivals] $least $most [expr {$sum / [llength $arrivals]}] $skew]
    puts [format "  targets: insertion at most %.0f ps, skew at most %.0f ps" \
      [dict get $target insertion] [dict get $target skew]]
    puts [format "  earliest %s (%.1f), latest %s (%.1f)" {*}[lindex $arrivals 0] {*}[lindex $arrivals end]]
    if {$most > [dict get $target insertion]} {
      problem [format "insertion delay of %s reaches %.1f ps at %s, above %.0f ps" \
        $clock $most [lindex $arrivals end 0] [dict get $target insertion]]
    }
    if {$skew > [dict get $target skew]} {
      problem [format "skew of %s is %.1f ps, from %s to %s, above %.0f ps" \
        $clock $skew [lindex $arrivals 0 0] [lindex $arrivals end 0] [dict get $target skew]]
    }
  }
}

# Hold each macro clock pin early against the core_clk registers beside the macro
run_check macro_clocks {
  set reach [expr {round($neighbour_distance * $dbu)}]
  set registers {}
  set macro_pins {}
  foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set name [get_full_name $pin]
    if {[[$inst getMaster] isBlock]} {
      lappend macro_pins [list $inst $pin]
    } elseif {[info exists arrival_of($name)]} {
      lappend registers [list [$inst getBBox] $arrival_of($name)]
    }
  }
  set clocked {}
  foreach entry $macro_pins {
    lassign $entry inst pin
    set name [plain_name $inst]
    lappend clocked $name
    set arrival [clock_arrival $pin]
    if {$arrival eq ""} {
      problem "$name has no arrival of core_clk"
      continue
    }
    set box [$inst getBBox]
    set sum 0.0
    set count 0
    foreach register $registers {
      lassign $register other register_arrival
      if {[$other xMax] > [$box xMin] - $reach && [$other xMin] < [$box xMax] + $reach &&
          [$other yMax] > [$box yMin] - $reach && [$other yMin] < [$box yMax] + $reach} {
        set sum [expr {$sum + $register_arrival}]
        incr count
      }
    }
    if {$count == 0} {
      problem "$name has no core_clk registers within $neighbour_distance um"
      continue
    }
    set mean [expr {$sum / $count}]
    set early [expr {$mean - $arrival}]
    puts [format "  %-36s %.1f ps against %.1f ps over %4d registers, %.1f ps early" $name $arrival $mean $count $early]
    if {$early < $macro_early_least || $early > $macro_early_most} {
      problem [format "%s is clocked %.1f ps early, outside %.0f to %.0f ps" $name $early $macro_early_least $macro_early_most]
    }
  }

  # Name the macros that core_clk does not reach
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [plain_name $inst] ni $clocked} {
      problem "[plain_name $inst] is not clocked by core_clk"
    }
  }
  if {[llength $clocked] != 9} {
    problem "core_clk clocks [llength $clocked] macros, expected 9"
  }
}

finish "clock tree check"
