# Layout check procedures

set results {}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc um {dbu} {
  return [expr {$dbu / double($::dbu)}]
}

proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc show {value} {
  return [format %.3f $value]
}

# Run one check, and count an error inside it as a failure
proc run_check {name body} {
  puts "--- $name"
  set ::problems {}
  if {[catch {uplevel #0 $body} message]} {
    lappend ::problems "could not run: $message"
  }
  if {[llength $::problems] == 0} {
    puts "check $name: PASS"
    lappend ::results [list $name PASS]
  } else {
    foreach problem [lrange $::problems 0 19] {
      puts "  error: $problem"
    }
    if {[llength $::problems] > 20} {
      puts "  ... and [expr {[llength $::problems] - 20}] more"
    }
    puts "check $name: FAIL"
    lappend ::results [list $name FAIL]
  }
}

proc problem {text} {
  lappend ::problems $text
}

proc last_check_passed {} {
  return [expr {[lindex $::results end 1] eq "PASS"}]
}

proc finish {title} {
  set failed {}
  foreach result $::results {
    if {[lindex $result 1] ne "PASS"} {
      lappend failed [lindex $result 0]
    }
  }
  if {[llength $failed] == 0} {
    puts "$title: PASS ([llength $::results] checks)"
    exit 0
  }
  puts "$title: FAIL ([join $failed {, }])"
  exit 1
}

# Find the kit's views
set platform [setting PLATFORM_DIR [file join [setting FLOW_HOME /opt/orfs/flow] platforms asap7]]
set platform_lef [file join $platform lef]
set tech_lef [setting TECH_LEF [file join $platform_lef asap7_tech_1x_201209.lef]]
set cell_lefs [setting CELL_LEFS [lsort [glob -nocomplain [file join $platform_lef asap7sc7p5t_28_*_1x_*.lef]]]]
set macro_lefs [setting MACRO_LEFS [lmap macro {fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeram7_64x21} {
  file join $platform_lef $macro.lef
}]]

# Read the kit's LEFs and one DEF, named by an environment variable
proc read_layout {variable def} {
  if {$def eq ""} {
    error "$variable is not set"
  }
  foreach lef [concat [list $::tech_lef] $::cell_lefs $::macro_lefs] {
    if {![file readable $lef]} {
      error "cannot read $lef"
    }
  }
  if {![file readable $def]} {
    error "cannot read $def"
  }
  puts "reading [llength $::cell_lefs] cell LEFs, [llength $::macro_lefs] macro LEFs and $def"
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  read_def $def
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    error "no design in $def"
  }
  set ::dbu [$block getDbUnitsPerMicron]
}

# Sort a master into macro, tap, fill, decap or cell
proc cell_kind {master} {
  set name [$master getName]
  if {[$master isBlock]} {
    return macro
  }
  if {[string match TAPCELL* $name] || [$master getType] eq "CORE_WELLTAP"} {
    return tap
  }
  if {[string match DECAP* $name]} {
    return decap
  }
  if {[string match FILLER* $name] || [$master isFiller]} {
    return fill
  }
  return cell
}

# Give a standard cell's threshold voltage from its master name
proc cell_vt {name} {
  if {[regexp {_ASAP7_75t_(L|SL|R|SRAM)$} $name -> suffix]} {
    return [dict get {L LVT SL SLVT R RVT SRAM SRAM} $suffix]
  }
  return ""
}

# Measure the cells and macros over the core, leaving out fill and decap
proc utilization {block} {
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    switch [cell_kind $master] {
      macro {
        set macro_area [expr {$macro_area + $area}]
      }
      cell -
      tap {
        set cell_area [expr {$cell_area + $area}]
        incr cells
      }
    }
  }
  lassign [box_um [$block getCoreArea]] x0 y0 x1 y1
  set width [expr {$x1 - $x0}]
  set height [expr {$y1 - $y0}]
  return [dict create cells $cells cell_area $cell_area macro_area $macro_area width $width height $height \
    percent [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]
}
