# A swap list whose first entry names the wrong master for its cell, for the check of the threshold-voltage swaps
lassign $argv list_in folder

set in [open $list_in]
set lines [split [string trimright [read $in] \n] \n]
close $in
if {[llength $lines] == 0} {
    puts "FAIL case: $list_in is empty"
    exit 1
}

lassign [lindex $lines 0] name from to
set wrong [expr {$from eq $to ? "" : $to}]
set out [open $folder/swaps.txt w]
puts $out [list $name $wrong $from]
foreach line [lrange $lines 1 end] {
    puts $out $line
}
close $out

set expected [open $folder/expected w]
puts $expected "swap list: $name is not a $wrong"
close $expected
