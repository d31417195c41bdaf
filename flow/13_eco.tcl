# ECO on the routed design for the last setup, hold and slew misses
source [file join [file dirname [info script]] corners.tcl]
load_clocked_stage 12_detail_route
read_spef $results/12_detail_route.spef
report_stage 13_eco_before

# Worst over every clock and corner
proc worst_slack {delay} {
    set worst ""
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc misses {} {
    global eco_hold_margin
    expr {[worst_slack max] < 0 || [worst_slack min] < $eco_hold_margin || [sta::max_slew_violation_count] > 0
        || [sta::max_capacitance_violation_count] > 0}
}

# Pins of each net, with the master, place and orientation of their cells
proc net_signatures {} {
    set signatures [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

set block [ord::get_db_block]
set touched 0
if {[misses]} {
    set before [net_signatures]
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }

    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin 0
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $hold_repair_setup_margin

    # Only new and resized cells move
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters $name]} continue
        if {[dict get $masters $name] ne [[$inst getMaster] getName]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # Nets whose pins changed or moved are routed again
    dict for {name pins} [net_signatures] {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr touched
    }
    global_route -end_incremental
    detailed_route -output_drc $results/13_eco_drc.rpt -verbose 1
}
save_stage 13_eco

set report [open $results/13_eco_nets.txt w]
puts $report "rerouted_nets $touched"
close $report

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/$extraction_rules -allow_connection_faults
write_spef $results/13_eco.spef
read_spef $results/13_eco.spef
report_stage 13_eco [expr {$touched > 0 ? "$results/13_eco_drc.rpt" : "$results/12_detail_route_drc.rpt"}]
