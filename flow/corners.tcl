# Corners, loading and reports of the stages from the clock tree on
source [file join [file dirname [info script]] common.tcl]

# Slow for setup, fast for hold, typical for the clock slew
proc read_corner_libraries {corners} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
        read_lef $lef
    }
    define_corners {*}$corners
    set files [dict create slow $::env(LIB_FILES) fast $::env(FAST_LIB_FILES) typical $::env(TYPICAL_LIB_FILES)]
    foreach corner $corners {
        foreach lib [dict get $files $corner] {
            read_liberty -corner $corner $lib
        }
    }
    set_dont_use $::env(DONT_USE_CELLS)
}

# Port budgets count from the registers' mean clock arrival once the tree stands.
# The shift controls, which the layout steps leave free, are moved onto the tree in the same way, or every register fails hold on them.
proc read_clocked_constraints {} {
    global clock_wire_layer
    set ::clock_tree_built 1
    read_constraints
    set controls [get_ports {scan_en test_mode}]
    set reference [at_mean_arrival clk]
    set_input_delay {*}$reference -max 200 $controls
    set_input_delay {*}$reference -min 0 $controls
    set_wire_rc -clock -layer $clock_wire_layer
}

proc load_clocked_stage {name {corners {slow fast}}} {
    global signal_layers clock_layers
    read_corner_libraries $corners
    read_db $::results/$name.odb
    read_clocked_constraints
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Markers in a report of the router
proc count_markers {file} {
    set count 0
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {[string match "violation type:*" $line]} {
            incr count
        }
    }
    close $channel
    return $count
}

# Setup and hold by clock and corner, limits and size
proc report_stage {name {drc_file ""}} {
    set report [open $::results/${name}_summary.txt w]
    if {$drc_file ne ""} {
        puts $report "router_markers [count_markers $drc_file]"
    }
    foreach corner [lmap scene [sta::scenes] {$scene name}] {
        foreach clock {clk ctl_clk} {
            foreach delay {max min} {
                set worst ""
                set total 0.0
                set failing 0
                foreach path [find_timing_paths -path_group $clock -path_delay $delay -corner $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
                    set slack [get_property $path slack]
                    if {$worst eq "" || $slack < $worst} {
                        set worst $slack
                    }
                    set total [expr {$total + $slack}]
                    incr failing
                }
                if {$worst eq ""} {
                    set worst [get_property [lindex [find_timing_paths -path_group $clock -path_delay $delay -corner $corner -group_path_count 1] 0] slack]
                }
                set kind [expr {$delay eq "max" ? "setup" : "hold"}]
                puts $report [format "%s %s %s wns_ps %.1f tns_ps %.1f failing %d" $corner $clock $kind $worst $total $failing]
            }
        }
    }
    puts $report "slew_violations [sta::max_slew_violation_count]"
    puts $report "capacitance_violations [sta::max_capacitance_violation_count]"
    puts $report "fanout_violations [sta::max_fanout_violation_count]"

    set block [ord::get_db_block]
    set cells 0
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} continue
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
        incr cells
    }
    set core [$block getCoreArea]
    puts $report "cells $cells"
    puts $report [format "utilization_pct %.1f" [expr {100 * $area / ([um [$core dx]] * [um [$core dy]])}]]
    close $report
}
