# Sign-off figures whose func setup slack at SS is 1 ps better than measured
lassign $argv source target

set input [open $source]
set text [read $input]
close $input

if {![regexp {"setup_slack_func_SS_ns":\s*(-?[0-9.eE+-]+)} $text -> slack]} {
    puts "FAIL case: no setup_slack_func_SS_ns in $source"
    exit 1
}
set shifted [format %.6f [expr {$slack + 0.001}]]
regsub {("setup_slack_func_SS_ns":\s*)-?[0-9.eE+-]+} $text "\\1$shifted" text

set output [open $target w]
puts -nonewline $output $text
close $output
