# Floorplan and scan targets

set repo [file dirname [file dirname [file normalize [info script]]]]
source [file join $repo checks common.tcl]

# Read the kit and the placed design
set placed_def [setting PLACED_DEF ""]

run_check design {
  read_layout PLACED_DEF $placed_def
}

if {![last_check_passed]} {
  finish "floorplan check"
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [box_um [$block getDieArea]]
set core [box_um [$block getCoreArea]]
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
puts "die [lmap v $die {show $v}], core [lmap v $core {show $v}], row [show $row_height] um"

# Sort the macros by role
set expected_macros {fakeram_256x128 2 fakeram_256x64 2 fakeram7_64x256 4 fakeram7_64x21 1}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

proc macro_box {inst} {
  return [box_um [$inst getBBox]]
}

proc role_of {inst} {
  set master [[$inst getMaster] getName]
  set name [plain_name $inst]
  switch -glob -- $master {
    fakeram_256x* {
      if {[string match *bank0* $name]} {
        return bank0
      }
      if {[string match *bank1* $name]} {
        return bank1
      }
      return bank
    }
    fakeram7_64x256 {
      set box [macro_box $inst]
      set middle [expr {([lindex $::core 1] + [lindex $::core 3]) / 2.0}]
      if {([lindex $box 1] + [lindex $box 3]) / 2.0 > $middle} {
        return north_buffer
      }
      return south_buffer
    }
    fakeram7_64x21 {
      return flags
    }
  }
  return other
}

proc macros_of {role} {
  set found {}
  foreach inst $::macros {
    if {[role_of $inst] eq $role} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {
    expr {[lindex [macro_box $a] 0] < [lindex [macro_box $b] 0] ? -1 : 1}
  }}} $found]
}

# Starting utilization of the outline, 48% for release 1.0
set target_utilization [setting TARGET_UTILIZATION 48.0]

run_check utilization {
  set measured [utilization $block]
  dict with measured {}
  set aspect [expr {$width / $height}]
  set die_width [expr {[lindex $die 2] - [lindex $die 0]}]
  set die_height [expr {[lindex $die 3] - [lindex $die 1]}]
  set die_aspect [expr {$die_width / $die_height}]
  puts "  $cells cells [show $cell_area] um2, macros [show $macro_area] um2, core [show $width] x [show $height] um"
  puts "  utilization [format %.2f $percent]% ($target_utilization +/- 2), aspect [format %.4f $aspect] (1.25 +/- 1%)"
  puts "  die [show $die_width] x [show $die_height] um, aspect [format %.4f $die_aspect] (1.25 +/- 1%)"
  if {abs($percent - $target_utilization) > 2.0} {
    problem "utilization [format %.2f $percent]% lies outside [expr {$target_utilization - 2}]% to [expr {$target_utilization + 2}]%"
  }
  if {abs($aspect / 1.25 - 1.0) > 0.01} {
    problem "core aspect ratio [format %.4f $aspect] is not 1.25 within 1%"
  }
  if {abs($die_aspect / 1.25 - 1.0) > 0.01} {
    problem "die aspect ratio [format %.4f $die_aspect] is not 1.25 within 1%"
  }
}

run_check macro_orientation {
  set counts {}
  foreach inst $macros {
    dict incr counts [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
      problem "[plain_name $inst] is not placed"
    }
    if {[$inst getOrient] ni {R0 MY MX R180}} {
      problem "[plain_name $inst] is turned ([$inst getOrient]), but its M4 pins cannot turn"
    }
  }
  dict for {master count} $expected_macros {
    set have [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
    if {$have != $count} {
      problem "$have instances of $master, expected $count"
    }
  }
  set plan {
    bank0 {MY MY}
    bank1 {R0 R0}
    north_buffer {MY R0}
    south_buffer {R180 MX}
  }
  dict for {role orientations} $plan {
    set group [macros_of $role]
    if {[llength $group] != 2} {
      problem "found [llength $group] macros for $role, expected 2"
      continue
    }
    foreach inst $group orientation $orientations {
      puts "  $role [plain_name $inst] [$inst getOrient] at [lmap v [macro_box $inst] {show $v}]"
      if {$role in {north_buffer south_buffer} && [$inst getOrient] ne $orientation} {
        problem "[plain_name $inst] in the $role pair is [$inst getOrient], expected $orientation"
      }
      if {$role in {bank0 bank1} && [$inst getOrient] ne [lindex $orientations 0]} {
        problem "[plain_name $inst] of $role is [$inst getOrient], expected [lindex $orientations 0]"
      }
    }
  }
  foreach inst [macros_of flags] {
    puts "  flags [plain_name $inst] [$inst getOrient] at [lmap v [macro_box $inst] {show $v}]"
  }
  foreach inst [macros_of bank] {
    problem "[plain_name $inst] belongs to neither bank0 nor bank1"
  }
}

# Subtract rectangle b from each rectangle in a list
proc subtract {pieces b} {
  lassign $b bx0 by0 bx1 by1
  set left {}
  foreach piece $pieces {
    lassign $piece x0 y0 x1 y1
    if {$bx1 <= $x0 || $bx0 >= $x1 || $by1 <= $y0 || $by0 >= $y1} {
      lappend left $piece
      continue
    }
    if {$by0 > $y0} {
      lappend left [list $x0 $y0 $x1 $by0]
    }
    if {$by1 < $y1} {
      lappend left [list $x0 $by1 $x1 $y1]
    }
    set my0 [expr {max($y0, $by0)}]
    set my1 [expr {min($y1, $by1)}]
    if {$bx0 > $x0} {
      lappend left [list $x0 $my0 $bx0 $my1]
    }
    if {$bx1 < $x1} {
      lappend left [list $bx1 $my0 $x1 $my1]
    }
  }
  return $left
}

run_check keepouts {
  set minimum_gap 14.0
  set blockages {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      lappend blockages [box_um [$blockage getBBox]]
    }
  }
  puts "  [llength $blockages] hard placement blockages"
  lassign $core cx0 cy0 cx1 cy1

  # Check every macro against the core and the other macros
  foreach inst $macros {
    lassign [macro_box $inst] x0 y0 x1 y1
    if {$x0 < $cx0 - 1e-6 || $y0 < $cy0 - 1e-6 || $x1 > $cx1 + 1e-6 || $y1 > $cy1 + 1e-6} {
      problem "[plain_name $inst] lies outside the core"
    }
    set sides [list \
      west [expr {$x0 - $cx0}] [list $cx0 $y0 $x0 $y1] \
      east [expr {$cx1 - $x1}] [list $x1 $y0 $cx1 $y1] \
      south [expr {$y0 - $cy0}] [list $x0 $cy0 $x1 $y0] \
      north [expr {$cy1 - $y1}] [list $x0 $y1 $x1 $cy1]]
    set gaps {}
    foreach {side distance region} $sides {
      dict set gaps $side [list $distance $region core]
    }
    foreach other $macros {
      if {$other eq $inst} {
        continue
      }
      lassign [macro_box $other] ox0 oy0 ox1 oy1
      set overlap_y [expr {min($y1, $oy1) - max($y0, $oy0)}]
      set overlap_x [expr {min($x1, $ox1) - max($x0, $ox0)}]
      if {$overlap_x > 1e-6 && $overlap_y > 1e-6} {
        problem "[plain_name $inst] overlaps [plain_name $other]"
        continue
      }
      set candidates {}
      if {$overlap_y > 1e-6 && $ox0 >= $x1} {
        lappend candidates east [expr {$ox0 - $x1}] [list $x1 [expr {max($y0, $oy0)}] $ox0 [expr {min($y1, $oy1)}]]
      }
      if {$overlap_y > 1e-6 && $ox1 <= $x0} {
        lappend candidates west [expr {$x0 - $ox1}] [list $ox1 [expr {max($y0, $oy0)}] $x0 [expr {min($y1, $oy1)}]]
      }
      if {$overlap_x > 1e-6 && $oy0 >= $y1} {
        lappend candidates north [expr {$oy0 - $y1}] [list [expr {max($x0, $ox0)}] $y1 [expr {min($x1, $ox1)}] $oy0]
      }
      if {$overlap_x > 1e-6 && $oy1 <= $y0} {
        lappend candidates south [expr {$y0 - $oy1}] [list [expr {max($x0, $ox0)}] $oy1 [expr {min($x1, $ox1)}] $y0]
      }
      foreach {side distance region} $candidates {
        if {$distance < [lindex [dict get $gaps $side] 0]} {
          dict set gaps $side [list $distance $region [plain_name $other]]
        }
      }
    }

    # A gap under one row holds no row, so it needs no blockage
    dict for {side gap} $gaps {
      lassign $gap distance region neighbour
      if {$distance < $row_height || $distance >= $minimum_gap} {
        continue
      }
      set open [list $region]
      foreach blockage $blockages {
        set open [subtract $open $blockage]
      }
      set uncovered {}
      foreach piece $open {
        lassign $piece px0 py0 px1 py1
        if {$px1 - $px0 >= 0.054 && $py1 - $py0 >= $row_height} {
          lappend uncovered $piece
        }
      }
      if {[llength $uncovered] > 0} {
        problem "[show $distance] um $side of [plain_name $inst] to $neighbour is under $minimum_gap um and not blocked"
      } else {
        puts "  [show $distance] um $side of [plain_name $inst] to $neighbour is blocked"
      }
    }
  }

  # Keep the banks clear of the north-east buffer pair
  set bank_east -1e9
  foreach inst [concat [macros_of bank0] [macros_of bank1]] {
    set bank_east [expr {max($bank_east, [lindex [macro_box $inst] 2])}]
  }
  set buffer_west 1e9
  foreach inst [macros_of north_buffer] {
    set buffer_west [expr {min($buffer_west, [lindex [macro_box $inst] 0])}]
  }
  if {$bank_east < -1e8 || $buffer_west > 1e8} {
    problem "cannot find the banks and the north-east pair"
  } else {
    set clearance [expr {$buffer_west - $bank_east}]
    puts "  banks end [show $clearance] um west of the north-east pair"
    if {$clearance < $minimum_gap} {
      problem "the banks end [show $clearance] um west of the north-east pair, under $minimum_gap um"
    }
  }
}

run_check pin_edges {
  lassign $die dx0 dy0 dx1 dy1
  set north_buffer_bottom 1e9
  foreach inst [macros_of north_buffer] {
    set north_buffer_bottom [expr {min($north_buffer_bottom, [lindex [macro_box $inst] 1])}]
  }
  set south_buffer_top -1e9
  foreach inst [macros_of south_buffer] {
    set south_buffer_top [expr {max($south_buffer_top, [lindex [macro_box $inst] 3])}]
  }
  set bank_west 1e9
  foreach inst [concat [macros_of bank0] [macros_of bank1]] {
    set bank_west [expr {min($bank_west, [lindex [macro_box $inst] 0])}]
  }
  set positions {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [plain_name $bterm]
    set pins [$bterm getBPins]
    if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
      problem "$name is not placed"
      continue
    }
    lassign [box_um [$bterm getBBox]] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2.0}]
    set y [expr {($y0 + $y1) / 2.0}]
    if {abs($x0 - $dx0) < 1e-6} {
      set edge west
    } elseif {abs($x1 - $dx1) < 1e-6} {
      set edge east
    } elseif {abs($y1 - $dy1) < 1e-6} {
      set edge north
    } elseif {abs($y0 - $dy0) < 1e-6} {
      set edge south
    } else {
      problem "$name is on no edge of the die"
      continue
    }
    dict lappend positions $edge [expr {$edge in {west east} ? $y : $x}]
    switch -glob -- $name {
      mac_* {
        set wanted west
      }
      cls_* {
        set wanted east
        if {$edge eq "east" && ($y < $south_buffer_top || $y > $north_buffer_bottom)} {
          problem "$name at y [show $y] is outside the middle of the east edge, [show $south_buffer_top] to [show $north_buffer_bottom]"
        }
      }
      reg_* {
        set wanted north
        if {$edge eq "north" && $x > $bank_west} {
          problem "$name at x [show $x] is not west of the banks ([show $bank_west])"
        }
      }
      scan_* -
      core_clk -
      core_rst_n {
        set wanted south
      }
      default {
        set wanted none
      }
    }
    if {$edge ne $wanted} {
      problem "$name is on the $edge edge, expected $wanted"
    }
  }
  foreach edge {west east north south} {
    if {![dict exists $positions $edge]} {
      puts "  $edge: no pins"
      continue
    }
    set sorted [lsort -real [dict get $positions $edge]]
    set pitch 1e9
    foreach a [lrange $sorted 0 end-1] b [lrange $sorted 1 end] {
      set pitch [expr {min($pitch, $b - $a)}]
    }
    set span [expr {[lindex $sorted end] - [lindex $sorted 0]}]
    puts "  $edge: [llength $sorted] pins over [show $span] um, closest pitch [show $pitch] um"
  }
}

# Follow a net through buffers and inverters to its loads
proc is_buffer {inst} {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_net {inst pin} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq $pin} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Collect the scan inputs and ports that a net reaches through buffers
proc scan_loads {net} {
  set loads {}
  set ports {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    if {$current eq "NULL"} {
      continue
    }
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports [plain_name $bterm]
      }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend loads $inst
      } elseif {[is_buffer $inst]} {
        lappend pending [output_net $inst]
      }
    }
  }
  return [list $loads $ports]
}

# Find the port behind a net, back through buffers and clock gates
proc source_port {net} {
  if {$net eq "NULL"} {
    return none
  }
  set key [$net getName]
  if {![info exists ::source_of($key)]} {
    set ::source_of($key) [trace_source $net]
  }
  return $::source_of($key)
}

proc trace_source {net} {
  for {set hops 0} {$hops < 64 && $net ne "NULL"} {incr hops} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [plain_name $bterm]
      }
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set next [input_net $inst CLK]
      } elseif {[is_buffer $inst]} {
        set next [input_net $inst A]
      }
    }
    set net $next
  }
  return none
}

run_check scan_chains {
  set flops {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF|ASYNC_DFF)} $master]} {
      lappend flops $inst
      if {![string match SDF* $master]} {
        problem "[plain_name $inst] is a $master, not a scan flop"
      }
    } elseif {[regexp {^(DHL|DLL)} $master]} {
      problem "[plain_name $inst] is a latch ($master)"
    }
  }
  puts "  [llength $flops] flops"
  if {[llength $flops] == 0} {
    problem "the design has no flops"
  }

  # Trace each chain from its scan input to its scan output
  set chain_of {}
  for {set chain 0} {$chain < 16} {incr chain} {
    set clock [expr {$chain < 15 ? "core_clk" : "reg_clk"}]
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} {
      problem "there is no port scan_in\[$chain\]"
      continue
    }
    set net [$port getNet]
    set length 0
    set last ""
    while 1 {
      lassign [scan_loads $net] loads ports
      set end "scan_out\[$chain\]"
      if {[llength $loads] == 0 && $end in $ports} {
        break
      }
      if {[llength $loads] != 1} {
        if {[llength $loads] == 0} {
          problem "chain $chain stops after $length flops: it reaches no scan input and not $end"
        } else {
          problem "chain $chain branches after $length flops into [llength $loads] scan inputs"
        }
        set last ""
        break
      }
      set flop [lindex $loads 0]
      set name [plain_name $flop]
      if {[dict exists $chain_of $name]} {
        problem "$name is on chain [dict get $chain_of $name] and again on chain $chain"
        set last ""
        break
      }
      dict set chain_of $name $chain
      set flop_clock [source_port [input_net $flop CLK]]
      if {$flop_clock ne $clock} {
        problem "$name on chain $chain is clocked from $flop_clock, expected $clock"
      }
      if {[source_port [input_net $flop SE]] ne "scan_en"} {
        problem "$name on chain $chain has no scan_en on its scan enable"
      }
      set last $name
      incr length
      set net [output_net $flop]
    }
    if {$last ne "" && [string match *first_stage* $last]} {
      problem "chain $chain ends on the synchronizer stage $last"
    }
    if {$last ne ""} {
      puts "  chain $chain: $length flops on $clock"
    }
  }
  set missing 0
  foreach flop $flops {
    if {![dict exists $chain_of [plain_name $flop]]} {
      incr missing
    }
  }
  if {$missing > 0} {
    problem "$missing of [llength $flops] flops are on no chain"
  }
}

run_check routing_layers {
  set flow_dir [setting FLOW_DIR [file join $repo flow]]
  set limits [setting LIMITS [file join $repo signoff psaltery_tte.limits.toml]]

  # Collect the layer ranges that the flow's scripts and the environment set
  set ranges {}
  foreach script [lsort [glob -nocomplain [file join $flow_dir *.tcl]]] {
    set handle [open $script]
    set text [string map [list "\\\n" " "] [read $handle]]
    close $handle
    foreach line [split $text "\n"] {
      if {[regexp {^\s*#} $line] || ![regexp {set_routing_layers} $line]} {
        continue
      }
      foreach kind {signal clock} {
        if {[regexp -- "-$kind\\s+(\\w+)-(\\w+)" $line -> low high]} {
          lappend ranges [list "[file tail $script] -$kind" $low $high]
        }
      }
    }
  }
  foreach {kind low high} {signal MIN_ROUTING_LAYER MAX_ROUTING_LAYER clock MIN_CLK_ROUTING_LAYER MAX_CLK_ROUTING_LAYER} {
    if {[setting $low ""] ne "" || [setting $high ""] ne ""} {
      lappend ranges [list "environment -$kind" [setting $low M2] [setting $high M7]]
    }
  }
  if {[llength $ranges] == 0} {
    error "no set_routing_layers in $flow_dir and no routing layers in the environment"
  }
  set top_limit ""
  if {[file readable $limits]} {
    set handle [open $limits]
    regexp {top_layer\s*=\s*"(\w+)"} [read $handle] -> top_limit
    close $handle
  }
  if {$top_limit ne "M7"} {
    problem "the limits give top_layer '$top_limit', expected M7"
  }
  set lowest [[$tech findLayer M2] getRoutingLevel]
  set highest [[$tech findLayer M7] getRoutingLevel]
  foreach range $ranges {
    lassign $range source low high
    puts "  $source: $low to $high"
    set low_layer [$tech findLayer $low]
    set high_layer [$tech findLayer $high]
    if {$low_layer eq "NULL" || $high_layer eq "NULL"} {
      problem "$source names a layer that the technology lacks"
    } elseif {[string match *-signal $source]} {
      if {$low ne "M2" || $high ne "M7"} {
        problem "$source routes signals on $low to $high, expected M2 to M7"
      }
    } elseif {[$low_layer getRoutingLevel] < $lowest || [$high_layer getRoutingLevel] > $highest} {
      problem "$source routes the clock on $low to $high, outside M2 to M7"
    }
  }

  # Hold pins and any signal wiring to the same layers
  set pins 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set level [[$box getTechLayer] getRoutingLevel]
        incr pins
        if {$level < $lowest || $level > $highest} {
          problem "[plain_name $bterm] has a pin on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  set handle [open $placed_def]
  set section ""
  set wires 0
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*(NETS|SPECIALNETS|END)\s} "$line " -> word]} {
      set section [expr {$word eq "END" ? "" : $word}]
      continue
    }
    if {$section ne "NETS"} {
      continue
    }
    foreach {-> name} [regexp -all -inline {(?:ROUTED|FIXED|COVER|NEW)\s+(\w+)} $line] {
      set layer_object [$tech findLayer $name]
      incr wires
      if {$layer_object ne "NULL" && ([$layer_object getRoutingLevel] < $lowest || [$layer_object getRoutingLevel] > $highest)} {
        problem "a signal wire lies on $name: [string trim $line]"
      }
    }
  }
  close $handle
  puts "  $pins pin shapes and $wires signal wire segments checked"
}

finish "floorplan check"
