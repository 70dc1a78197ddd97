# Threshold voltage mix

set repo [file dirname [file dirname [file normalize [info script]]]]
source [file join $repo checks common.tcl]

set slvt_limit 25.0

# Read the kit and the design
set layout_def [setting LAYOUT_DEF ""]

run_check design {
  read_layout LAYOUT_DEF $layout_def
}

if {![last_check_passed]} {
  finish "Vt share check"
}

set block [ord::get_db_block]

# Count standard cells by Vt. Taps, fill and decap are left out, and clock tree buffers count like any
# other cell, because the limit is a share of the placed logic.
run_check slvt_share {
  set counts [dict create LVT 0 SLVT 0 RVT 0 SRAM 0]
  set left_out [dict create tap 0 fill 0 decap 0 macro 0]
  set slvt_masters {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind [cell_kind $master]
    if {$kind ne "cell"} {
      dict incr left_out $kind
      continue
    }
    set vt [cell_vt [$master getName]]
    if {$vt eq ""} {
      problem "[plain_name $inst] is a [$master getName], whose name gives no Vt"
      continue
    }
    dict incr counts $vt
    if {$vt eq "SLVT"} {
      dict incr slvt_masters [$master getName]
    }
  }
  set total 0
  dict for {vt count} $counts {
    incr total $count
  }
  puts "  left out: [join [lmap {kind count} $left_out {string cat "$count $kind"}] {, }]"
  if {$total == 0} {
    error "no standard cells in $layout_def"
  }
  dict for {vt count} $counts {
    puts [format "  %-4s %6d cells %6.2f%%" $vt $count [expr {100.0 * $count / $total}]]
  }
  set share [expr {100.0 * [dict get $counts SLVT] / $total}]
  puts [format "  SLVT share %.2f%% of %d cells (at most %.0f%%)" $share $total $slvt_limit]
  puts "  most used SLVT masters:"
  set ranked [lsort -integer -decreasing -stride 2 -index 1 $slvt_masters]
  foreach {name count} [lrange $ranked 0 19] {
    puts [format "    %6d %s" $count $name]
  }
  if {$share > $slvt_limit} {
    problem [format "SLVT is %.2f%% of the cells, above %.0f%%" $share $slvt_limit]
  }
}

finish "Vt share check"
