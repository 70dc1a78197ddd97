# Scan flop swap

source flow/settings.tcl
read_db $build/2_floorplan.odb

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Replace every flop by the scan flop of the same drive and threshold. The kit's scan flops have only
# QN, as the plain ones do, so each register keeps its polarity and its name. Each scan input loops
# back from its own flop until the chains are stitched, so that no endpoint is left open meanwhile.
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|SL)$} [$master getName] -> edge drive vt]} continue
    set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    set output [dict get $nets QN]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block "${name}_scan"]
        [$scan_inst findITerm QN] connect $output
    }
    [$scan_inst findITerm SI] connect $output
    incr swapped
}
puts "Swapped $swapped flops for scan flops"

# Count any flop left without a scan twin
set plain 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match SDF* [$master getName]] && ![string match ICG* [$master getName]]} {
        puts "Error: [$inst getName] ([$master getName]) has no scan twin"
        incr plain
    }
}
if {$plain} {
    exit 1
}

global_connect
write_db $build/3_scan_swap.odb
write_def $build/3_scan_swap.def
