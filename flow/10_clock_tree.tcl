# Clock trees, register files on the register tree, timing repair
source [file join [file dirname [info script]] corners.tcl]

read_corner_libraries {slow fast typical}
read_db $results/9_detail_place.odb
read_constraints
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Register files off the clock
# The tree builder would give them a tree of their own, clocked well before the registers that they talk to.
set block [ord::get_db_block]
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} continue
        set port [[lindex [[$iterm getNet] getBTerms] 0] getName]
        lappend pins $iterm
        $iterm disconnect
    }
    if {[llength $pins] > 0} {
        lappend macro_clocks [list $inst $pins $port]
    }
}

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_slew $clock_max_slew -max_skew $clock_max_skew -sink_clustering_size $clock_cluster_size

# Clock arrival at a pin, midway between early and late
proc pin_arrival {pin corner} {
    sta::with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

proc new_clock_buffer {master name input x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    $buffer setLocation [dbu $x] [dbu $y]
    $buffer setPlacementStatus PLACED
    return $buffer
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "clock net [$net getName] has no driver"
}

proc iterm_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    list [um $x] [um $y]
}

# ctl_clk waits at its root for the tree of clk
# The two clocks exchange data every cycle, so their registers should see the same latency. Each stage of the chain
# goes between the port and the tree.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set clock_tree_built 1
set target [mean_clock_arrival clk slow]
set port_net [[$block findBTerm ctl_clk] getNet]
set root_load [lindex [lmap iterm [$port_net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}] 0]
lassign [iterm_xy $root_load] root_x root_y
set stages 0
while {[set latency [mean_clock_arrival ctl_clk slow]] < $target - $clock_balance_tolerance} {
    set loads [$port_net getITerms]
    set buffer [new_clock_buffer $clock_delay_buffer ctl_clk_delay_$stages $port_net $root_x $root_y]
    foreach iterm $loads {
        $iterm connect [[$buffer findITerm Y] getNet]
    }
    estimate_parasitics -placement
    incr stages
    if {$stages > 40} {
        error "ctl_clk stays at $latency ps against $target ps after $stages stages"
    }
}
set report [open $results/clock_balance.txt w]
puts $report [format "clk %.1f ctl_clk %.1f stages %d" $target $latency $stages]
close $report

# Leaf nets of the tree: upright, ungated, driving register clock pins
proc clock_leaves {port} {
    set leaves {}
    set front [list [list [[[ord::get_db_block] findBTerm $port] getNet] 0]]
    while {[llength $front] > 0} {
        set next {}
        foreach item $front {
            lassign $item net inverted
            set registers {}
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                    set output [$inst getFirstOutput]
                    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                        lappend next [list [$output getNet] [expr {$inverted ^ [regexp {INV} $master]}]]
                    }
                } elseif {[regexp {^(SDF|DFF)} $master]} {
                    lappend registers $iterm
                }
            }
            if {[llength $registers] > 0 && !$inverted} {
                lappend leaves [list $net [lindex $registers 0]]
            }
        }
        set front $next
    }
    return $leaves
}

# Each register file gets a buffer of its own beside the nearest leaf of the register tree.
# Its clock pins load a leaf buffer four times over, so they are not hung on the leaf itself. The buffer's size is
# the one whose arrival comes nearest to that of the leaf's registers at both corners.
array set leaves_of {}
set report [open $results/macro_clocks.txt w]
foreach item $macro_clocks {
    lassign $item inst pins port
    if {![info exists leaves_of($port)]} {
        set leaves_of($port) [clock_leaves $port]
        if {[llength $leaves_of($port)] == 0} {
            error "clock $port has no upright leaf net"
        }
    }
    lassign [iterm_xy [lindex $pins 0]] x y
    set best ""
    foreach leaf $leaves_of($port) {
        lassign $leaf net register
        lassign [iterm_xy [net_driver $net]] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
            set best_xy [list $leaf_x $leaf_y]
        }
    }
    lassign $best net register
    set parent [[[[net_driver $net] getInst] findITerm A] getNet]
    set buffer [new_clock_buffer [lindex $clock_buffers 0] [$inst getName]_clock $parent \
        [expr {([lindex $best_xy 0] + $x) / 2}] [expr {([lindex $best_xy 1] + $y) / 2}]]
    foreach pin $pins {
        $pin connect [[$buffer findITerm Y] getNet]
    }
    set register_pin [get_pins [[$register getInst] getName]/[[$register getMTerm] getName]]
    set macro_pin [get_pins [$inst getName]/[[[lindex $pins 0] getMTerm] getName]]
    set best_gap ""
    foreach master $clock_buffers {
        $buffer swapMaster [[ord::get_db] findMaster $master]
        estimate_parasitics -placement
        set gap 0.0
        foreach corner {slow fast} {
            set gap [expr {$gap + abs([pin_arrival $macro_pin $corner] - [pin_arrival $register_pin $corner])}]
        }
        if {$best_gap eq "" || $gap < $best_gap} {
            set best_gap $gap
            set best_master $master
        }
    }
    $buffer swapMaster [[ord::get_db] findMaster $best_master]
    puts $report [format "%s %s %s %.1f um, arrival off by %.1f ps over both corners" [$inst getName] $best_master [$net getName] $best_distance $best_gap]
}
close $report
detailed_placement

# Scan input that a net reaches, through buffers
proc next_scan_input {net} {
    set front [list $net]
    set found {}
    while {[llength $front] > 0} {
        set next {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    lappend found $iterm
                } elseif {[regexp {^BUF} [[$inst getMaster] getName]]} {
                    lappend next [[$inst findITerm Y] getNet]
                }
            }
        }
        set front $next
    }
    return $found
}

proc remove_unread_buffer {net} {
    if {[llength [$net getBTerms]] > 0} return
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![regexp {^BUF} [[$inst getMaster] getName]]} return
        set input [[$inst findITerm A] getNet]
        odb::dbNet_destroy $net
        odb::dbInst_destroy $inst
        remove_unread_buffer $input
        return
    }
}

# Scan chains in order of clock leaves
# Neighbours on a chain that hang on different leaves see the skew and derates of the tree, and two thirds of the
# links needed hold buffers, three on average. Each chain now visits its flops leaf by leaf, in the order in which
# it first met the leaves, and keeps its first and last flop.
set report [open $results/scan_reorder.txt w]
for {set chain 0} {[set port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {incr chain} {
    set flops {}
    set net [$port getNet]
    while {[llength [set inputs [next_scan_input $net]]] == 1} {
        set flop [[lindex $inputs 0] getInst]
        lappend flops $flop
        set net [[$flop findITerm QN] getNet]
    }
    if {[llength $inputs] > 1 || [llength $flops] == 0} {
        error "scan chain $chain does not run from scan_in to scan_out"
    }

    set order {}
    set groups [dict create]
    foreach flop [lrange $flops 1 end-1] {
        set leaf [[[$flop findITerm CLK] getNet] getName]
        if {![dict exists $groups $leaf]} {
            lappend order $leaf
        }
        dict lappend groups $leaf $flop
    }
    set sorted [list [lindex $flops 0]]
    foreach leaf $order {
        lappend sorted {*}[dict get $groups $leaf]
    }
    if {[llength $flops] > 1} {
        lappend sorted [lindex $flops end]
    }

    set changes 0
    set before 0
    set after 0
    for {set i 1} {$i < [llength $sorted]} {incr i} {
        set flop [lindex $sorted $i]
        set previous [lindex $sorted [expr {$i - 1}]]
        if {[[[lindex $flops $i] findITerm CLK] getNet] ne [[[lindex $flops [expr {$i - 1}]] findITerm CLK] getNet]} {
            incr before
        }
        if {[[$flop findITerm CLK] getNet] ne [[$previous findITerm CLK] getNet]} {
            incr after
        }
        set input [$flop findITerm SI]
        set source [[$previous findITerm QN] getNet]
        set old [$input getNet]
        if {$old eq $source} continue
        $input disconnect
        $input connect $source
        remove_unread_buffer $old
        incr changes
    }
    puts $report "chain $chain flops [llength $sorted] leaf_changes $before -> $after rewired $changes"
}
close $report

# Port budgets follow the tree
read_clocked_constraints
estimate_parasitics -placement
report_clock_skew -digits 1 > $results/10_clock_tree_skew_before_repair.txt
report_stage 10_clock_tree_before_repair

# Setup at the slow corner, hold at the fast one
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_repair_setup_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew -digits 1 > $results/10_clock_tree_skew.txt
report_cts -out_file $results/10_clock_tree_cts.txt
report_stage 10_clock_tree
save_stage 10_clock_tree
