# Utilization of the routed layout

set repo [file dirname [file dirname [file normalize [info script]]]]
source [file join $repo checks common.tcl]

# Read the kit and the final routed design
set routed_def [setting ROUTED_DEF ""]

run_check design {
  read_layout ROUTED_DEF $routed_def
}

if {![last_check_passed]} {
  finish "end utilization check"
}

set block [ord::get_db_block]

# Refuse a layout without routes, so that a placed DEF cannot stand in for the routed one
run_check routed {
  set signal_nets 0
  set routed_nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    incr signal_nets
    if {[$net getWire] ne "NULL"} {
      incr routed_nets
    }
  }
  puts "  $routed_nets of $signal_nets signal nets with two or more pins carry wires"
  if {$routed_nets == 0} {
    problem "$routed_def has no routed signal wires"
  }
}

# Report the figure, since the specification sets a limit only at the start
run_check utilization {
  set measured [utilization $block]
  dict with measured {}
  set left_out {}
  foreach inst [$block getInsts] {
    set kind [cell_kind [$inst getMaster]]
    if {$kind in {fill decap}} {
      dict incr left_out $kind
    }
  }
  set fill [expr {[dict exists $left_out fill] ? [dict get $left_out fill] : 0}]
  set decap [expr {[dict exists $left_out decap] ? [dict get $left_out decap] : 0}]
  puts "  $cells cells and taps [show $cell_area] um2, macros [show $macro_area] um2, core [show $width] x [show $height] um"
  puts "  left out: $fill fill and $decap decap cells"
  puts "  utilization at the end [format %.2f $percent]%"
  if {$cells == 0 || $macro_area <= 0.0} {
    problem "found $cells cells and [show $macro_area] um2 of macros in $routed_def"
  }
}

finish "end utilization check"
