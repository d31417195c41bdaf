# The checked threshold-voltage swaps, taken into the routed database, which becomes the final one
set vt_corner slow
source [file join [file dirname [info script]] vt_timing.tcl]

set swapped 0
set list [open $results/15_vt_checked.txt]
while {[gets $list line] >= 0} {
    lassign $line name from to
    set inst [get_cells -quiet $name]
    if {$inst eq "" || [get_property [get_lib_cells -of_objects $inst] name] ne $from} {
        error "swap list: $name is not a $from in $start_stage"
    }
    replace_cell $inst $to
    incr swapped
}
close $list
puts "swaps taken: $swapped"

save_stage final
detailed_route -check_only -output_drc $results/final_drc.rpt
report_stage final $results/final_drc.rpt
