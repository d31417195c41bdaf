# Registers whose threshold-voltage swap would break hold at the fast corner
# Only a register can lose hold by a swap, through its own hold time: any other cell that the swap takes is on data
# paths, which it only slows. Each register is tried alone from the filled layout, which is the worst case, since
# the swap at the slow corner only slows the data paths further.
set vt_corner fast
source [file join [file dirname [info script]] vt_timing.tcl]

set before [timing_figures]
puts "before the swap, fast corner: $before"

set registers {^(DFF|SDF|DHL|DLL|ASYNC)}
set blocked {}
set tried 0
foreach {flavour to_flavours} {L R SL {L R}} {
    foreach to_flavour $to_flavours {
        foreach candidate [candidates $flavour $to_flavour $registers] {
            lassign $candidate name from to
            set inst [get_cells $name]
            lassign [cell_slack $inst] setup_before hold_before
            replace_cell $inst $to
            lassign [cell_slack $inst] setup hold
            replace_cell $inst $from
            incr tried
            if {$hold < $guard_hold && $hold < $hold_before} {
                lappend blocked [list $name $to_flavour]
            }
        }
    }
}
puts "registers tried $tried, blocked by hold [llength $blocked]"

set list [open $results/15_vt_hold.txt w]
foreach entry $blocked {
    puts $list $entry
}
close $list

set report [open $results/15_vt_hold_summary.txt w]
puts $report "guard_hold_ps $guard_hold"
puts $report "registers_tried $tried"
puts $report "registers_blocked [llength $blocked]"
dict for {name figure} $before {
    puts $report [format "%s_ps %.1f" $name $figure]
}
close $report
