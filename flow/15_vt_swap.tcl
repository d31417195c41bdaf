# Threshold-voltage swaps of the routed design for leakage, chosen on setup at the slow corner
# Cells change master only between footprint-equal twins of another flavour, so no placement or wire changes. We
# take LVT to RVT, and SLVT back to LVT, wherever the slack allows it, one cell at a time from the most slack down.
# The clock tree and its gates keep their flavour, so that latency and skew stay as they were. The session at the fast
# corner has already listed the registers whose swap would break hold there. The list goes to the check in the open
# timer, which sign-off's timing agrees with, before the layout takes it.
set vt_corner slow
source [file join [file dirname [info script]] vt_timing.tcl]

set before [timing_figures]
puts "before the swap: $before"

set hold_blocked [dict create]
set list [open $results/15_vt_hold.txt]
while {[gets $list line] >= 0} {
    if {[llength $line] == 2} {
        dict set hold_blocked $line 1
    }
}
close $list

# A swap stands if every path through the cell keeps the setup guard, and its hold slack either stays above the
# hold guard or does not fall
set swaps {}
proc swap_pass {flavour} {
    global guard_setup guard_hold swaps hold_blocked
    set kept 0
    set undone 0
    set tried 0
    foreach candidate [candidates $flavour] {
        lassign $candidate name from to slack
        if {[incr tried] % 10000 == 0} {
            puts "swap pass $flavour: $tried tried, $kept swapped, at [format %.1f $slack] ps"
        }
        if {[dict exists $hold_blocked [list $name [regsub {.*_} $to ""]]]} {
            incr undone
            continue
        }
        set inst [get_cells $name]
        lassign [cell_slack $inst] setup_before hold_before
        replace_cell $inst $to
        lassign [cell_slack $inst] setup hold
        if {$setup < $guard_setup || ($hold < $guard_hold && $hold < $hold_before)} {
            replace_cell $inst $from
            incr undone
        } else {
            set first $from
            if {[dict exists $swaps $name]} {
                set first [lindex [dict get $swaps $name] 0]
            }
            dict set swaps $name [list $first $to]
            incr kept
        }
    }
    puts "swap pass $flavour: $kept swapped, $undone undone"
}

swap_pass SL
swap_pass L

set after [timing_figures]

# Swaps by master and flavour, and timing before and after
set report [open $results/15_vt_swap.txt w]
puts $report "guard_setup_ps $guard_setup"
puts $report "guard_hold_ps $guard_hold"
puts $report "swapped [dict size $swaps]"
dict for {name figure} $before {
    puts $report [format "%s_ps %.1f %.1f" $name $figure [dict get $after $name]]
}
set by_master [dict create]
dict for {name change} $swaps {
    dict incr by_master [join $change " "]
}
foreach {change count} [lsort -stride 2 -index 1 -integer -decreasing $by_master] {
    puts $report "master $change $count"
}
close $report

set list [open $results/15_vt_swap_cells.txt w]
dict for {name change} $swaps {
    puts $list "$name [join $change " "]"
}
close $list

