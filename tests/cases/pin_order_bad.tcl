# Copy of the pin order document with two neighbouring rows of the south edge swapped, and the pins of a DEF
# with two media input bits swapped in place
lassign $argv document_in document_out def_in def_out

set file [open $document_in]
set lines [split [read -nonewline $file] \n]
close $file
set first [lsearch -glob $lines {``media_in_data\[1\]``*}]
if {$first < 1} {
    puts "no row of media_in_data\[1\] in $document_in"
    exit 1
}
set lines [lreplace $lines $first-1 $first [lindex $lines $first] [lindex $lines $first-1]]
set file [open $document_out w]
puts $file [join $lines \n]
close $file

# The DEF is copied up to the end of its pins, which is all the pin order reads
set in [open $def_in]
set out [open $def_out w]
set lines {}
while {[gets $in line] >= 0} {
    lappend lines $line
    if {[string trim $line] eq "END PINS"} break
}
close $in
set places {}
foreach bit {5 6} {
    set start [lsearch -glob $lines "*- media_in_data\\\[$bit\\\] *"]
    set place [lsearch -start $start -regexp $lines {\+ (PLACED|FIXED) }]
    lappend places $place
}
lassign $places place5 place6
set line5 [lindex $lines $place5]
set lines [lreplace $lines $place5 $place5 [lindex $lines $place6]]
set lines [lreplace $lines $place6 $place6 $line5]
puts $out [join $lines \n]
close $out
