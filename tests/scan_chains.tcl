# Scan chains of a netlist

if {[llength $argv] != 2} {
    puts "usage: tclsh scan_chains.tcl NETLIST PLUSARGS"
    exit 2
}
lassign $argv netlist plusargs
set chain_count 16

# Read the netlist's instances and their pin connections
if {[catch {open $netlist} file]} {
    puts "FAIL: cannot read $netlist"
    exit 1
}
set text [read $file]
close $file
set cells [dict create]
set pins [dict create]
set loads [dict create]
set drivers [dict create]
set outputs {Y QN GCLK CON SN L H rd_out}
foreach statement [split $text ";"] {
    if {![regexp {^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)\s*$} $statement -> cell inst body]} continue
    if {$cell in {module input output wire inout}} continue
    dict set cells $inst $cell
    foreach {-> pin net} [regexp -all -inline {\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*([^()]*?)\s*\)} $body] {
        if {$net eq ""} continue
        dict set pins $inst $pin $net
        if {$pin in $outputs} {
            dict set drivers $net [list $inst $pin]
        } else {
            dict lappend loads $net [list $inst $pin]
        }
    }
}
puts "read [dict size $cells] instances from $netlist"

# Count the scan flops
set scan_flops {}
dict for {inst cell} $cells {
    if {[string match SDF* $cell]} {
        lappend scan_flops $inst
    }
}
puts "scan flops: [llength $scan_flops]"

# Follow a net through buffers and inverters to the scan inputs and scan outputs it reaches
proc reached {net inverted} {
    global loads cells
    set found {}
    if {[regexp {^scan_out\[(\d+)\]$} $net -> index]} {
        lappend found [list port $index $inverted]
    }
    if {![dict exists $loads $net]} {
        return $found
    }
    foreach load [dict get $loads $net] {
        lassign $load inst pin
        set cell [dict get $cells $inst]
        if {$pin eq "SI" && [string match SDF* $cell]} {
            lappend found [list flop $inst $inverted]
        } elseif {$pin eq "A" && [regexp {^(BUF|HB\d|INV|CKINV)} $cell -> kind]} {
            if {[dict exists $::pins $inst Y]} {
                set found [concat $found [reached [dict get $::pins $inst Y] [expr {$inverted ^ [string match *INV $kind]}]]]
            }
        }
    }
    return $found
}

# Find the clock port behind a flop's clock pin
proc clock_root {net} {
    global drivers cells pins
    while {[dict exists $drivers $net]} {
        lassign [dict get $drivers $net] inst pin
        set cell [dict get $cells $inst]
        if {[string match ICG* $cell]} {
            set net [dict get $pins $inst CLK]
        } elseif {[regexp {^(BUF|HB\d)} $cell]} {
            set net [dict get $pins $inst A]
        } else {
            return "$net (from $cell)"
        }
    }
    return $net
}

# Walk each chain from its scan input to its scan output
set failures 0
set total 0
set on_chain [dict create]
set arguments {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net "scan_in\[$chain\]"
    set inverted 0
    set length 0
    set inversions 0
    set clocks {}
    set first ""
    set last ""
    set ended 0
    while {1} {
        set found [reached $net $inverted]
        if {[llength $found] != 1} {
            puts "chain $chain: ERROR, after $length flops net $net reaches [llength $found] scan inputs or outputs"
            incr failures
            break
        }
        lassign [lindex $found 0] kind target inverted
        if {$kind eq "port"} {
            if {$target != $chain} {
                puts "chain $chain: ERROR, ends at scan_out\[$target\]"
                incr failures
            }
            set ended 1
            break
        }
        if {[dict exists $on_chain $target]} {
            puts "chain $chain: ERROR, $target is met twice"
            incr failures
            break
        }
        dict set on_chain $target $chain
        incr length
        if {$first eq ""} {
            set first $target
        }
        set last $target
        dict set clocks [clock_root [dict get $pins $target CLK]] 1
        set inverted [expr {!$inverted}]
        set net [dict get $pins $target QN]
    }
    if {!$ended} continue
    incr total $length
    set clock_names [dict keys $clocks]
    puts [format "chain %2d: %4d flops, output %s, clock %s, first %s, last %s" $chain $length \
        [expr {$inverted ? "inverted" : "not inverted"}] [join $clock_names ", "] $first $last]
    set expected_clock [expr {$chain < 15 ? "core_clk" : "reg_clk"}]
    if {$clock_names ne [list $expected_clock]} {
        puts "chain $chain: ERROR, clocked by [join $clock_names ", "], expected $expected_clock"
        incr failures
    }
    lappend arguments "+chain_length$chain=$length" "+chain_inverted$chain=$inverted"
}

# Check that every scan flop lies on exactly one chain
if {$total != [llength $scan_flops]} {
    puts "ERROR: the chains hold $total of [llength $scan_flops] scan flops"
    incr failures
}

if {$failures} {
    puts "scan chain trace: FAIL ($failures errors)"
    exit 1
}
set file [open $plusargs w]
puts $file [join $arguments "\n"]
close $file
puts "scan chain trace: PASS, $total flops on $chain_count chains, lengths in $plusargs"
