# Cells banned by the kit update

set repo [file dirname [file dirname [file normalize [info script]]]]
source [file join $repo checks common.tcl]

# Name the banned cells by pattern, from the list that builds the kit update's copy of the kit
source [file join $repo eco banned_families.tcl]
set banned_patterns [read_banned_families [file join $repo eco banned_cells.txt]]

# Read the kit and the design
set layout_def [setting LAYOUT_DEF ""]

run_check design {
  read_layout LAYOUT_DEF $layout_def
}

if {![last_check_passed]} {
  finish "banned cell count"
}

set block [ord::get_db_block]

# List the kit's masters that the update bans
run_check banned_list {
  set banned {}
  set kit_cells 0
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set name [$master getName]
      if {[cell_kind $master] ne "cell"} {
        continue
      }
      incr kit_cells
      foreach {rule patterns} $banned_patterns {
        foreach pattern $patterns {
          if {[string match $pattern $name]} {
            dict set banned $name $rule
          }
        }
      }
    }
  }
  foreach {rule patterns} $banned_patterns {
    set names [lsort [dict keys [dict filter $banned value $rule]]]
    puts "  $rule ([llength $names]): [join $names { }]"
    if {[llength $names] == 0} {
      problem "no master in the kit matches $rule ($patterns)"
    }
  }
  puts "  [dict size $banned] of $kit_cells standard cell masters are banned"
}

if {![last_check_passed]} {
  finish "banned cell count"
}

# Count the banned instances by master. The frozen layout gives a figure only, while BANNED_MAX holds
# the ECO layout to a limit, which is zero.
set banned_limit [setting BANNED_MAX ""]

run_check banned_count {
  if {$banned_limit ne "" && (![string is integer -strict $banned_limit] || $banned_limit < 0)} {
    error "BANNED_MAX is '$banned_limit', not a count"
  }
  set counts {}
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[cell_kind $master] ne "cell"} {
      continue
    }
    set name [$master getName]
    if {[cell_vt $name] eq ""} {
      problem "[plain_name $inst] is a $name, whose name gives no Vt"
      continue
    }
    incr cells
    if {[dict exists $banned $name]} {
      dict incr counts $name
    }
  }
  if {$cells == 0} {
    error "no standard cells in $layout_def"
  }
  set total 0
  foreach {name count} [lsort -integer -decreasing -stride 2 -index 1 $counts] {
    puts [format "  %6d %-24s %s" $count $name [dict get $banned $name]]
    incr total $count
  }
  puts [format "  banned instances: %d of %d cells (%.2f%%)" $total $cells [expr {100.0 * $total / $cells}]]
  if {$banned_limit ne ""} {
    puts "  limit: at most $banned_limit banned instances"
    if {$total > $banned_limit} {
      problem "the banned instance count of $total is above the limit of $banned_limit"
    }
  }
}

finish "banned cell count"
