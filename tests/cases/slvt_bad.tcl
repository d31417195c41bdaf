# Placed DEF with every second LVT cell turned into its SLVT twin, which puts SLVT near half the cells
lassign $argv source target

set input [open $source]
set output [open $target w]
set in_components 0
set count 0
while {[gets $input line] >= 0} {
    if {[regexp {^\s*COMPONENTS\s} $line]} {
        set in_components 1
    } elseif {[regexp {^\s*END\s+COMPONENTS} $line]} {
        set in_components 0
    } elseif {$in_components && [regexp {^(\s*-\s+\S+\s+\S+)_ASAP7_75t_L(\s.*)$} $line -> head tail] && ![regexp {TAPCELL} $head]} {
        if {[incr count] % 2 == 0} {
            set line "${head}_ASAP7_75t_SL$tail"
        }
    }
    puts $output $line
}
close $input
close $output
