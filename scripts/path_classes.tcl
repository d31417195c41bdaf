# Failing endpoints of a routed layout by path class, func mode, one corner
set side $::env(CLASSES_SIDE)
set corner $::env(CLASSES_CORNER)
set report [open $::env(CLASSES_OUT) w]
set failed 0

proc note {text} {
    global report
    puts $report $text
    puts $text
}

proc fail {text} {
    global failed
    incr failed
    note "FAIL $text"
}

# Inputs
set inputs [list $::env(CLASSES_LAYOUT) $::env(CLASSES_SPEF) $::env(CLASSES_SDC) {*}$::env(CLASSES_LIBS)]
foreach file $inputs {
    if {![file readable $file]} {
        fail "input: $file is missing"
    }
}
if {$failed > 0} {
    close $report
    exit 1
}

foreach lib $::env(CLASSES_LIBS) {
    read_liberty $lib
}
# A DEF needs the LEF views, which a database holds
if {[file extension $::env(CLASSES_LAYOUT)] eq ".def"} {
    foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
        read_lef $lef
    }
    read_def $::env(CLASSES_LAYOUT)
} else {
    read_db $::env(CLASSES_LAYOUT)
}
read_spef $::env(CLASSES_SPEF)

# As sign-off times it: budgets from the mean clock arrival, parasitics read again after the SDC
set ::clock_tree_built 1
source $::env(CLASSES_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $::env(CLASSES_SPEF)

# Units by instance name
set units {
    {^g_dec_lane\[(\d+)\]\.} "decode lane"
    {^g_enc_lane\[(\d+)\]\.} "encode lane"
    {^g_lane_port\[(\d+)\]\.} "page port"
    {^g_page_bank\[(\d+)\]\.} "page bank"
    {^g_ct_bank\[(\d+)\]\.} "count-table bank"
    {^u_xbar\.} "page crossbar"
    {^u_ct_xbar\.} "count-table crossbar"
    {^u_dict\.} "dictionary unit"
    {^u_packer\.} "packer"
    {^u_media_rx\.} "media receive"
    {^u_media_tx\.} "media transmit"
    {^u_page_ctl\.} "page control"
    {^u_schedule\.} "lane schedule"
    {^u_ctl_regs\.} "control registers"
    {^u_core_reset\.} "core reset"
    {^u_ctl_reset\.} "control reset"
}

proc unit_of {name} {
    global units
    foreach {pattern label} $units {
        if {[regexp $pattern $name]} {
            return $label
        }
    }
    return "top level"
}

proc interface_of {port} {
    foreach prefix {media desc cpl wnotify axil scan} {
        if {[string match ${prefix}_* $port]} {
            return $prefix
        }
    }
    return $port
}

# Class of a path from its two ends and clocks
proc class_of {start finish start_clock end_clock} {
    set start_port [expr {[llength [get_ports -quiet $start]] == 1}]
    set end_port [expr {[llength [get_ports -quiet $finish]] == 1}]
    if {$start_port} {
        return "interface [interface_of $start] input"
    }
    if {$end_port} {
        return "interface [interface_of $finish] output"
    }
    if {$start_clock ne $end_clock} {
        return "crossing $start_clock to $end_clock"
    }
    if {$start_clock eq "ctl_clk"} {
        return "ctl_clk register to register"
    }
    regsub {/[^/]+$} $start "" start_cell
    regsub {/[^/]+$} $finish "" end_cell
    set from [unit_of $start_cell]
    set to [unit_of $end_cell]
    if {[lsearch -exact {"page crossbar" "page bank"} $from] >= 0 || [lsearch -exact {"page crossbar" "page bank"} $to] >= 0} {
        return "lane-to-bank read and write, $from to $to"
    }
    if {[string match count-table* $from] || [string match count-table* $to]} {
        return "count table, $from to $to"
    }
    return "unit to unit, $from to $to"
}

set delay [expr {$side eq "setup" ? "max" : "min"}]
set ends [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0 -sort_by_slack]
note "Failing $side endpoints at $corner, func mode, by class"
note "layout $::env(CLASSES_LAYOUT), parasitics $::env(CLASSES_SPEF), constraints $::env(CLASSES_SDC)"
note "[llength $ends] endpoints with negative or zero slack"

set classes [dict create]
foreach end $ends {
    if {[catch {
        set start [get_full_name [get_property $end startpoint]]
        set finish [get_full_name [get_property $end endpoint]]
        set start_clock [get_property [get_property $end startpoint_clock] full_name]
        set end_clock [get_property [get_property $end endpoint_clock] full_name]
        set slack [expr {[get_property $end slack]}]
        set class [class_of $start $finish $start_clock $end_clock]
    } message]} {
        fail "classes: a path could not be read ($message)"
        continue
    }
    if {![dict exists $classes $class]} {
        dict set classes $class [list 0 $slack $start $finish 0.0]
    }
    lassign [dict get $classes $class] count worst worst_start worst_end total
    incr count
    set total [expr {$total + $slack}]
    if {$slack < $worst} {
        set worst $slack
        set worst_start $start
        set worst_end $finish
    }
    dict set classes $class [list $count $worst $worst_start $worst_end $total]
}

# Worst first
set rows {}
dict for {class values} $classes {
    lappend rows [list $class {*}$values]
}
note ""
note [format "%-72s %8s %10s %12s  %s" class endpoints "worst ps" "total ps" "worst path"]
foreach row [lsort -real -index 2 $rows] {
    lassign $row class count worst start finish total
    note [format "%-72s %8d %10.1f %12.1f  %s -> %s" $class $count $worst $total $start $finish]
}
if {[llength $ends] > 0 && [dict size $classes] == 0} {
    fail "classes: [llength $ends] endpoints and no class"
}
note "[dict size $classes] classes, $failed failed"
close $report
exit [expr {$failed > 0}]
