# Scan chains stitched by location, one clock domain each
source [file join [file dirname [info script]] common.tcl]
load_stage 7_global_place

set block [ord::get_db_block]

# Clock port that reaches a clock pin, through buffers, inverters and clock gates
array set root_of {}
proc clock_root {net} {
    global root_of
    set start $net
    while {![info exists root_of([$net getName])]} {
        set ports [$net getBTerms]
        if {[llength $ports] > 0} {
            set root_of([$net getName]) [[lindex $ports 0] getName]
            break
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "clock net [$net getName] has no driver"
        }
        set input ""
        foreach iterm [$driver getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [[$iterm getMTerm] getName]
            if {$pin in {A CLK}} {
                set input $iterm
            }
        }
        if {$input eq "" || [$input getNet] eq "NULL"} {
            error "clock net [$net getName] starts at [$driver getName], which passes no clock"
        }
        set net [$input getNet]
    }
    set root_of([$start getName]) $root_of([$net getName])
}

# Scan flops by clock domain, at their global placement
set domains {clk {} ctl_clk {}}
foreach inst [$block getInsts] {
    if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} continue
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {![dict exists $domains $root]} {
        error "flop [$inst getName] is clocked from $root"
    }
    set box [$inst getBBox]
    dict lappend domains $root [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A chain runs west along the north half of its stripe and back east along the south half, so both its ends lie by the scan pins.
proc order_stripe {flops} {
    set by_y [lsort -integer -index 2 $flops]
    set half [expr {[llength $by_y] / 2}]
    set south [lsort -integer -increasing -index 1 [lrange $by_y 0 [expr {$half - 1}]]]
    set north [lsort -integer -decreasing -index 1 [lrange $by_y $half end]]
    return [lmap flop [concat $north $south] {lindex $flop 0}]
}

# A chain may not end on a synchronizer stage: the last flop trades places with the nearest one before it that is none.
proc keep_end_off_synchronizer {chain} {
    global synchronizer_pattern
    set last [expr {[llength $chain] - 1}]
    for {set i $last} {$i >= 0} {incr i -1} {
        if {![regexp -nocase $synchronizer_pattern [[lindex $chain $i] getName]]} break
    }
    if {$i < 0} {
        error "a chain holds only synchronizer stages"
    }
    if {$i < $last} {
        set end [lindex $chain $last]
        lset chain $last [lindex $chain $i]
        lset chain $i $end
    }
    return $chain
}

set core_flops [lsort -integer -index 2 [dict get $domains clk]]
set core_chains [expr {$scan_chains - 1}]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * [llength $core_flops] / $core_chains}]
    set last [expr {($chain + 1) * [llength $core_flops] / $core_chains - 1}]
    lappend chains [keep_end_off_synchronizer [order_stripe [lrange $core_flops $first $last]]]
}
lappend chains [keep_end_off_synchronizer [order_stripe [dict get $domains ctl_clk]]]

# Cells left with no reader once a port is taken off their net, such as the tie that held scan_out low
proc remove_unread {net} {
    set block [ord::get_db_block]
    if {[llength [$net getBTerms]] > 0} return
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        lappend drivers [$iterm getInst]
    }
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            remove_unread $input
        }
    }
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
        $iterm connect $net
    }
    return $net
}

# Stitching: scan_in, SI to QN along the chain, scan_out
set report [open $results/scan_chains.txt w]
set chain 0
foreach flops $chains {
    set input [$block findBTerm "scan_in\[$chain\]"]
    set output [$block findBTerm "scan_out\[$chain\]"]
    set net [$input getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $input connect $net
    }
    foreach flop $flops {
        [$flop findITerm SI] connect $net
        set net [output_net $flop]
    }
    set old [$output getNet]
    $output disconnect
    if {$old ne "NULL"} {
        remove_unread $old
    }
    $output connect $net
    set root [clock_root [[[lindex $flops 0] findITerm CLK] getNet]]
    puts $report "chain $chain $root [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]"
    incr chain
}
close $report

save_stage 8_scan_stitch
