# Scan flops in place of the plain flops
source [file join [file dirname [info script]] common.tcl]
load_stage 5_taps

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findBTerm scan_en]
set enable_net [$scan_enable getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block scan_en]
    $scan_enable connect $enable_net
}

# Each flop keeps its name, drive, threshold voltage and nets, and gains the shift enable. SI stays open until the chains are stitched.
set swapped 0
foreach inst [$block getInsts] {
    set old [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|SL)$} $old -> edge drive flavour]} {
        if {[regexp {^DFF} $old]} {
            error "flop [$inst getName] ($old) has no scan twin"
        }
        continue
    }
    set master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $master $name]
    foreach {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $enable_net
    incr swapped
}
global_connect
puts "scan flops: $swapped"

save_stage 6_scan_swap
