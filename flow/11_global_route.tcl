# Global route, timing repair on the routes
source [file join [file dirname [info script]] corners.tcl]
load_clocked_stage 10_clock_tree

# Pin columns of the register files
# The pins are 24 nm squares on M4 with a supply stripe 24 nm behind them. Where an M5 track runs right over the
# column, the router drops a via on each pin and the stack breaks M4 and M5 spacing some 700 times a macro, so M5
# is blocked over the column and the pins are reached on M4 from the channel.
set block [ord::get_db_block]
set pin_layer [[ord::get_db_tech] findLayer $macro_pin_block_layer]
set margin [dbu $macro_pin_block_margin]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set x0 ""
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set box [$iterm getBBox]
        if {$x0 eq ""} {
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        }
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    if {$x0 eq ""} continue
    set x0 [expr {$x0 - $margin}]
    set x1 [expr {$x1 + $margin}]

    # A supply strap over the column blocks the track already, and a blockage on it would count as a short.
    set covered 0
    foreach net [$block getNets] {
        if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} continue
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {[$box getTechLayer] ne $pin_layer} continue
                if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                    set covered 1
                }
            }
        }
    }
    if {!$covered} {
        odb::dbObstruction_create $block $pin_layer $x0 $y0 $x1 $y1
    }
}

foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $results/11_global_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 11_global_route_before_repair

repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_repair_setup_margin
detailed_placement
check_placement -verbose

# Routed again in full after repair, for the parasitics of the repaired netlist
global_route -congestion_iterations 100

estimate_parasitics -global_routing
report_stage 11_global_route
save_stage 11_global_route
