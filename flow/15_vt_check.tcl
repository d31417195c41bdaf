# Check and repair of the threshold-voltage swaps in the open timer, one corner a session
# The router's timer differs from sign-off's on the port paths and the control clock, so the swaps are judged
# again here, set up as sign-off times the layout. A swap on a path that breaks a guard is undone, and each round
# looks again, until none breaks one.
set corner $::env(VT_CORNER)
set results $::env(RESULTS_DIR)
set start $results/14_final

# Guards in ps, from the settings of the level
source [file join [file dirname [info script]] settings.tcl]
if {[info exists ::env(LEVEL_SETTINGS)] && $::env(LEVEL_SETTINGS) ne ""} {
    source $::env(LEVEL_SETTINGS)
}
set guard_setup $vt_check_setup
set class_margin $vt_check_class_margin
set guard_hold $vt_check_hold

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_def $start.def

# Parasitics of the filled layout, extracted by the session at the slow corner, which runs first
if {$corner eq "slow"} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $start.open.spef
}
read_spef $start.open.spef

# Port budgets count from the registers' mean clock arrival, measured once the tree is declared built. Sign-off
# reads the parasitics again after the constraints, because the arrivals leave reduced net models behind.
set ::clock_tree_built 1
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $start.open.spef

proc worst_slack {delay args} {
    set ends [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack {*}$args]
    if {[llength $ends] == 0} {
        return ""
    }
    get_property [lindex $ends 0] slack
}

# Interfaces by direction, the control clock and the crossings
set core [all_registers -clock clk]
set control [all_registers -clock ctl_clk]
set classes [dict create \
    ctl_clk [list -from $control -to $control] \
    clk_to_ctl_clk [list -from $core -to $control] \
    ctl_clk_to_clk [list -from $control -to $core]]
foreach prefix {media_in media_out desc cpl wnotify axil} {
    foreach direction {input output} {
        set ports [get_ports -quiet -filter "direction == $direction" ${prefix}_*]
        if {[llength $ports] > 0} {
            dict set classes ${prefix}_$direction [list [expr {$direction eq "input" ? "-from" : "-to"}] $ports]
        }
    }
}

proc figures {} {
    global classes
    set figures [dict create setup [worst_slack max] hold [worst_slack min]]
    dict for {name selection} $classes {
        dict set figures $name [worst_slack max {*}$selection]
    }
    return $figures
}
set before [figures]

# Drivers of the pins that break a slew or capacitance limit, where the driver was swapped; an RVT cell drives more
# weakly than its LVT twin. The constraints set no fanout limit, and counting against Liberty's crashes the timer.
proc electrical_violations {} {
    expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}
}
proc swapped_at_electrical {} {
    global swaps
    set names [dict create]
    with_output_to_variable report [list report_check_types -max_slew -max_capacitance -violators]
    foreach line [split $report \n] {
        if {![regexp {^\s*(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} continue
        set pin [get_pins -quiet $name]
        if {$pin eq ""} continue
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            set cell [get_full_name [get_cells -of_objects $driver]]
            if {[dict exists $swaps $cell]} {
                dict set names $cell 1
            }
        }
    }
    dict keys $names
}
set electrical_before [electrical_violations]

# The swaps of the list
set swaps [dict create]
set list [open $::env(VT_SWAPS_IN)]
while {[gets $list line] >= 0} {
    lassign $line name from to
    set inst [get_cells -quiet $name]
    if {$inst eq "" || [get_property [get_lib_cells -of_objects $inst] name] ne $from} {
        error "swap list: $name is not a $from in $start.def"
    }
    replace_cell $inst $to
    dict set swaps $name [list $from $to]
}
close $list
set swapped [dict size $swaps]

proc undo {names} {
    global swaps
    foreach name $names {
        replace_cell [get_cells $name] [lindex [dict get $swaps $name] 0]
        dict unset swaps $name
    }
}

# Swapped cells of the worst path to each endpoint below a bound
proc swapped_on {bound delay args} {
    global swaps
    set names [dict create]
    set paths 0
    foreach end [find_timing_paths -path_delay $delay -slack_max $bound -group_path_count 100000 -endpoint_path_count 1 {*}$args] {
        incr paths
        foreach point [get_property $end points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port]} continue
            set name [get_full_name [get_cells -of_objects $pin]]
            if {[dict exists $swaps $name]} {
                dict set names $name 1
            }
        }
    }
    list $paths [dict keys $names]
}

# Hold endpoints below a bound whose capturing register was swapped; swaps on the data path only add delay
proc swapped_at_hold_ends {bound} {
    global swaps
    set names [dict create]
    set paths 0
    foreach end [find_timing_paths -path_delay min -slack_max $bound -group_path_count 100000 -endpoint_path_count 1] {
        incr paths
        set name [get_full_name [get_cells -of_objects [get_property $end endpoint]]]
        if {[dict exists $swaps $name]} {
            dict set names $name 1
        }
    }
    list $paths [dict keys $names]
}

set undone 0
for {set round 1} {1} {incr round} {
    if {$round > 20} {
        error "swaps still break a guard after 20 rounds"
    }
    set names {}
    if {$corner eq "slow"} {
        lassign [swapped_on $guard_setup max] paths found
        lappend names {*}$found
        dict for {name selection} $classes {
            set floor [expr {[dict get $before $name] - $class_margin}]
            lassign [swapped_on $floor max {*}$selection] paths found
            lappend names {*}$found
        }
    }
    set hold_floor [expr {min($guard_hold, [dict get $before hold])}]
    lassign [swapped_at_hold_ends $hold_floor] paths found
    lappend names {*}$found
    if {[electrical_violations] > $electrical_before} {
        lappend names {*}[swapped_at_electrical]
    }
    set names [lsort -unique $names]
    puts "round $round: [llength $names] swaps undone"
    if {[llength $names] == 0} {
        break
    }
    undo $names
    incr undone [llength $names]
}
set after [figures]

# Every guard must hold now, or the swap cannot be taken
set failed {}
if {$corner eq "slow"} {
    if {[dict get $after setup] < min($guard_setup, [dict get $before setup])} {
        lappend failed "setup [dict get $after setup]"
    }
    dict for {name selection} $classes {
        if {[dict get $after $name] < [dict get $before $name] - $class_margin} {
            lappend failed "$name [dict get $after $name]"
        }
    }
}
if {[dict get $after hold] < min($guard_hold, [dict get $before hold])} {
    lappend failed "hold [dict get $after hold]"
}
if {[electrical_violations] > $electrical_before} {
    lappend failed "[electrical_violations] slew or capacitance violations, $electrical_before before"
}

set report [open $results/15_vt_check_$corner.txt w]
puts $report "corner $corner"
puts $report "guard_setup_ps $guard_setup"
puts $report "class_margin_ps $class_margin"
puts $report "guard_hold_ps $guard_hold"
puts $report "swaps_in $swapped"
puts $report "swaps_undone $undone"
puts $report "swaps_out [dict size $swaps]"
puts $report "electrical_violations $electrical_before [electrical_violations]"
dict for {name figure} $before {
    puts $report [format "%s_ps %.1f %.1f" $name $figure [dict get $after $name]]
}
close $report

set list [open $::env(VT_SWAPS_OUT) w]
dict for {name change} $swaps {
    puts $list "$name [join $change " "]"
}
close $list

if {[llength $failed] > 0} {
    error "guards broken after the repair: [join $failed {, }]"
}
