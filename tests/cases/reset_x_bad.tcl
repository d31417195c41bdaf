# Copy of the RTL in which the write response valid of the AXI4-Lite slave has lost its reset
lassign $argv source target

file delete -force $target
file mkdir $target
foreach path [glob -directory $source *.sv] {
    file copy $path $target
}

set path $target/pce_ctl_regs.sv
set file [open $path]
set lines [split [read $file] \n]
close $file

# The first assignment of bvalid_q after the first reset test is its reset value
set reset [lsearch -regexp $lines {if \(!reset_n\) begin}]
set line [lsearch -start $reset -regexp $lines {^\s*bvalid_q <= 1'b0;}]
if {$reset < 0 || $line < 0 || [lsearch -start $reset -regexp [lrange $lines 0 $line] {end else}] >= 0} {
    error "no reset of bvalid_q found in $path"
}
set lines [lreplace $lines $line $line]

set file [open $path w]
puts -nonewline $file [join $lines \n]
close $file

set file [open $target/expected w]
puts $file axil_bvalid
close $file
