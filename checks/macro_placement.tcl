# Macro placement against the frozen layout

set repo [file dirname [file dirname [file normalize [info script]]]]
source [file join $repo checks common.tcl]

set layout_def [setting LAYOUT_DEF ""]
set frozen_def [setting FROZEN_DEF ""]
set macro_table [setting MACRO_TABLE ""]

# Read the kit's LEFs, which tell macros from standard cells
run_check kit {
  foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
    if {![file readable $lef]} {
      error "cannot read $lef"
    }
  }
  if {[llength $cell_lefs] == 0} {
    error "no cell LEFs under $platform_lef"
  }
  puts "reading [llength $cell_lefs] cell LEFs and [llength $macro_lefs] macro LEFs"
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  set macro_masters {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master isBlock]} {
        lappend macro_masters [$master getName]
      }
    }
  }
  puts "  macro masters: [join [lsort $macro_masters] {, }]"
  if {[llength $macro_masters] == 0} {
    problem "the LEFs define no macro"
  }
}

if {![last_check_passed]} {
  finish "macro placement check"
}

# Collect the macros of a DEF's components, by name, with master, status, location and orientation.
# The DEF is read as text, because one database holds one design.
proc read_macros {variable def} {
  if {$def eq ""} {
    error "$variable is not set"
  }
  if {![file readable $def]} {
    error "cannot read $def"
  }
  set db [ord::get_db]
  set handle [open $def]
  set units ""
  set declared ""
  set components 0
  set macros {}
  set unknown {}
  set section ""
  set entry ""
  while {[gets $handle line] >= 0} {
    if {$section eq ""} {
      regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> units
      if {[regexp {^\s*COMPONENTS\s+(\d+)\s*;} $line -> declared]} {
        set section COMPONENTS
      }
      continue
    }
    if {[regexp {^\s*END\s+COMPONENTS} $line]} {
      set section END
      break
    }
    append entry " " $line
    if {![regexp {;\s*$} $line]} {
      continue
    }
    if {![regexp {^\s*-\s+(\S+)\s+(\S+)(.*);\s*$} $entry -> name master rest]} {
      close $handle
      error "cannot read the component entry '[string trim $entry]' in $def"
    }
    set entry ""
    incr components
    if {![info exists ::master_kind($master)]} {
      set found [$db findMaster $master]
      if {$found eq "NULL"} {
        set ::master_kind($master) unknown
      } else {
        set ::master_kind($master) [expr {[$found isBlock] ? "macro" : "cell"}]
      }
    }
    switch $::master_kind($master) {
      unknown {
        dict incr unknown $master
        continue
      }
      cell {
        continue
      }
    }
    set placement [list UNPLACED "" "" ""]
    if {[regexp {\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $rest -> status x y orient]} {
      set placement [list $status $x $y $orient]
    }
    dict set macros [string map {\\ ""} $name] [concat [list $master] $placement]
  }
  close $handle
  if {$section ne "END"} {
    error "$def has no complete COMPONENTS section"
  }
  if {$components != $declared} {
    error "$def declares $declared components and lists $components"
  }
  if {$units eq ""} {
    error "$def gives no distance units"
  }
  dict for {master count} $unknown {
    problem "$def has $count instances of $master, which no LEF defines"
  }
  puts "  [file tail $def]: $components components, [dict size $macros] macros, $units units per um"
  return [dict create units $units macros $macros]
}

# Read a placement table: instance, master, lower left x and y in um and DEF orientation on each line
proc read_table {table} {
  if {![file readable $table]} {
    error "cannot read $table"
  }
  set units 1000
  set macros {}
  set handle [open $table]
  set number 0
  while {[gets $handle line] >= 0} {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string match #* $line]} {
      continue
    }
    if {[llength $line] != 5 || ![string is double [lindex $line 2]] || ![string is double [lindex $line 3]]
        || [lindex $line 4] ni {N FN S FS}} {
      close $handle
      error "cannot read line $number of $table: '$line'"
    }
    lassign $line name master x y orient
    dict set macros $name [list $master FIXED [expr {round($x * $units)}] [expr {round($y * $units)}] $orient]
  }
  close $handle
  puts "  [file tail $table]: [dict size $macros] macros"
  return [dict create units $units macros $macros]
}

# The macros are held to the table where one is given, else to the frozen layout
run_check frozen_layout {
  if {$macro_table ne ""} {
    set frozen [read_table $macro_table]
    set reference $macro_table
  } else {
    set frozen [read_macros FROZEN_DEF $frozen_def]
    set reference $frozen_def
  }
  if {[dict size [dict get $frozen macros]] == 0} {
    problem "$reference has no macros to compare"
  }
}

run_check layout {
  set layout [read_macros LAYOUT_DEF $layout_def]
}

if {[lsearch -exact -index 1 $results FAIL] >= 0} {
  finish "macro placement check"
}

# Compare each macro's master, location and orientation with the frozen layout's
run_check macros {
  set units [dict get $layout units]
  if {$units != [dict get $frozen units]} {
    error "the layout has $units units per um and the frozen layout [dict get $frozen units], so locations cannot be compared"
  }
  set frozen_macros [dict get $frozen macros]
  set layout_macros [dict get $layout macros]
  dict for {name placed} $frozen_macros {
    lassign $placed master status x y orient
    if {![dict exists $layout_macros $name]} {
      problem "$name ($master) of the frozen layout is missing"
      continue
    }
    lassign [dict get $layout_macros $name] now_master now_status now_x now_y now_orient
    if {$now_status eq "UNPLACED"} {
      problem "$name is not placed"
      continue
    }
    puts [format "  %-36s %-16s %-5s ( %9.3f %9.3f ) %-2s" $name $now_master $now_status \
      [expr {double($now_x) / $units}] [expr {double($now_y) / $units}] $now_orient]
    if {$now_master ne $master} {
      problem "$name is a $now_master, was a $master"
    }
    if {$now_x != $x || $now_y != $y} {
      problem [format "%s is at ( %.3f %.3f ) um, was at ( %.3f %.3f )" $name \
        [expr {double($now_x) / $units}] [expr {double($now_y) / $units}] \
        [expr {double($x) / $units}] [expr {double($y) / $units}]]
    }
    if {$now_orient ne $orient} {
      problem "$name is oriented $now_orient, was $orient"
    }
  }
  dict for {name placed} $layout_macros {
    if {![dict exists $frozen_macros $name]} {
      problem "$name ([lindex $placed 0]) is not in the frozen layout"
    }
  }
  puts "  [dict size $layout_macros] macros against [dict size $frozen_macros] in the frozen layout"
}

finish "macro placement check"
