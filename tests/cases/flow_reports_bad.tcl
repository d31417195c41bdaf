# Copies of the flow's logs and reports with one fault of each kind that fails the flow in CI
lassign $argv source target

file delete -force $target
file mkdir $target
set expected {}

proc copy_lines {name} {
    global source
    set file [open $source/$name]
    set lines [split [string trimright [read $file] \n] \n]
    close $file
    return $lines
}

proc write_lines {name lines} {
    global target
    set file [open $target/$name w]
    puts $file [join $lines \n]
    close $file
}

# Stands in for the placed layout, older than the reports that follow
close [open $target/9_detail_place.def w]
after 1100

foreach name {1_floorplan.log 2_macros.log 4_grid.log 5_taps.log 6_scan_swap.log 7_global_place.log 8_scan_stitch.log
              report_timing.log floorplan.txt timing_shift_check_setup.txt} {
    write_lines $name [copy_lines $name]
}

# A constraint on a port that does not exist
write_lines 3_pins.log [concat [copy_lines 3_pins.log] {{[WARNING STA-0366] port 'media_in_dat[0]' not found.}}]
lappend expected constraints/3_pins.log

# Two outputs without an output delay
write_lines timing_func_check_setup.txt {{Warning: There are 2 unconstrained endpoints.} {  cpl_data[3]} {  cpl_data[4]}}
lappend expected unconstrained/func

# A macro turned upside down
set macros [copy_lines macros.txt]
lset macros 0 [regsub {\s(R0|MY)\s} [lindex $macros 0] { R180 }]
write_lines macros.txt $macros
lappend expected macros

# A grid check that no longer finds the ground net in one piece
write_lines 9_detail_place.log [lsearch -all -inline -not -regexp [copy_lines 9_detail_place.log] {All shapes on net VSS}]
lappend expected supply/VSS

write_lines expected $expected
