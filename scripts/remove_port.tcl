# Copy of a flat netlist in which one port of the top becomes an inner wire
lassign $argv source port target

set input [open $source]
set output [open $target w]
set in_header 1
set listed 0
set declared 0
while {[gets $input line] >= 0} {
    if {$in_header} {
        if {[regexp "^(\\s*)(?:\\\\)?$port\\s*(,|\\);)\\s*$" $line -> indent end]} {
            incr listed
            if {$end eq ");"} {
                error "$port is the last port of the list"
            }
            continue
        }
        if {[regexp "^(\\s*)(?:input|output|inout)(\\s+\\\[\[^\\\]\]+\\\])?\\s+$port\\s*;" $line -> indent range]} {
            incr declared
            set line "${indent}wire$range $port;"
            set in_header 0
        }
    }
    puts $output $line
}
close $input
close $output

if {$listed != 1 || $declared != 1} {
    file delete $target
    puts "FAIL remove port: $port listed $listed times and declared $declared times in $source"
    exit 1
}
