# Port buffers, electrical repair and detailed placement
source [file join [file dirname [info script]] common.tcl]
load_stage 8_scan_stitch

set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

# Supply reaches every cell and macro
foreach net {VDD VSS} {
    if {![check_power_grid -net $net]} {
        error "supply net $net is not in one piece"
    }
}

# Cells, threshold voltages and utilization
set block [ord::get_db_block]
set cells 0
set slvt 0
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
set core [$block getCoreArea]
set report [open $results/placement.txt w]
puts $report "cells $cells"
puts $report [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
puts $report [format "utilization_pct %.1f" [expr {100 * $area / ([um [$core dx]] * [um [$core dy]])}]]
close $report

save_stage 9_detail_place
