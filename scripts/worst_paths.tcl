# Worst paths of a sign-off run at one corner, each with its unit and main stages
package require json

set corner $::env(PATHS_CORNER)
set side $::env(PATHS_SIDE)
set report [open $::env(PATHS_OUT) w]
set failed 0
set items 0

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

proc finish {} {
    global report failed items
    note "$items paths reported, $failed failed"
    close $report
    exit [expr {$failed > 0}]
}

# Inputs of the run
set inputs [list $::env(PATHS_LAYOUT) $::env(PATHS_SPEF) $::env(PATHS_SDC) $::env(PATHS_FIGURES) {*}$::env(PATHS_LIBS)]
foreach file $inputs {
    if {![file readable $file]} {
        fail "input: $file is missing"
    }
}
if {$failed > 0} {
    finish
}

foreach lib $::env(PATHS_LIBS) {
    read_liberty $lib
}
read_db $::env(PATHS_LAYOUT)
read_spef $::env(PATHS_SPEF)

# Port budgets in the SDC count from the mean clock arrival at the registers, which it measures only once the tree
# is declared built. Sign-off times the layout this way, and reads the parasitics again after the SDC, because the
# arrivals it asked for leave reduced net models behind.
set ::clock_tree_built 1
source $::env(PATHS_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $::env(PATHS_SPEF)

note "Worst $side paths at $corner, func mode"
note "layout $::env(PATHS_LAYOUT), parasitics $::env(PATHS_SPEF), constraints $::env(PATHS_SDC)"
note "times in ps; a stage is the wire into a pin or the cell arc out of it"

# Units by instance name
set units {
    {^g_dec_lane\[(\d+)\]\.} "decode lane %s"
    {^g_enc_lane\[(\d+)\]\.} "encode lane %s"
    {^g_lane_port\[(\d+)\]\.} "page port of lane %s"
    {^g_page_bank\[(\d+)\]\.} "page bank %s"
    {^g_ct_bank\[(\d+)\]\.} "count-table bank %s"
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
        if {[regexp $pattern $name -> index]} {
            return [format $label $index]
        }
    }
    if {[llength [get_ports -quiet $name]] == 1} {
        return "port"
    }
    return "top level"
}

proc ps {value} {
    format %.1f $value
}

# The report of one path, read line by line. Every line must be understood, or the summary could be wrong.
proc parse_path {text} {
    set path [dict create lines {} start "" end ""]
    set body 0
    foreach line [split $text \n] {
        if {[regexp {^Startpoint: (\S+)} $line -> name]} {
            dict set path start $name
        } elseif {[regexp {^Endpoint: (\S+)} $line -> name]} {
            dict set path end $name
        } elseif {[regexp {^-+$} [string trim $line]]} {
            set body 1
        } elseif {!$body || [string trim $line] eq ""} {
            continue
        } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\((.+)\)$} $line -> delay time pin cell]} {
            dict lappend path lines [list pin $delay $time $pin $cell]
        } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(?:[\^v]\s+)?(.+)$} $line -> delay time what]} {
            dict lappend path lines [list step $delay $time [string trim $what] ""]
        } elseif {[regexp {^\s*(-?[\d.]+)\s+(data arrival time|data required time|slack \(\w+\))$} $line -> time what]} {
            dict lappend path lines [list total 0 $time $what ""]
        } else {
            error "unparsed line in the path report: $line"
        }
    }
    return $path
}

proc instance_of {pin} {
    if {[regexp {^(.*)/[^/]+$} $pin -> instance]} {
        return $instance
    }
    return $pin
}

# Launch, data and capture of a parsed path
proc summarise {path} {
    set start [dict get $path start]
    set lines [dict get $path lines]
    set launch_edge ""
    set capture_edge ""
    set phase launch
    set clock_at ""
    set input_delay ""
    set previous ""
    set cells {}
    set wires {}
    set capture {}
    foreach line $lines {
        lassign $line kind delay time what cell
        if {$kind eq "step" && [regexp {^clock (\S+) \((rise|fall) edge\)$} $what -> clock]} {
            if {$launch_edge eq ""} {
                set launch_edge [list $clock $time]
            } else {
                set capture_edge [list $clock $time]
                set phase capture
                set capture_clock ""
            }
            continue
        }
        switch $phase {
            launch {
                if {$kind eq "pin" && ($what eq $start || [instance_of $what] eq $start) && [instance_of $what] ne $what} {
                    set clock_at $time
                    set phase data
                    set previous [instance_of $what]
                } elseif {$kind eq "step" && $what eq "input external delay"} {
                    set input_delay $delay
                    set phase data
                } elseif {$kind eq "pin"} {
                    set clock_at $time
                }
            }
            data {
                if {$kind eq "total"} {
                    set arrival $time
                    set phase after
                } elseif {$kind eq "pin"} {
                    set instance [instance_of $what]
                    if {$instance eq $previous && $instance ne $what} {
                        lappend cells [list $delay $instance [regsub {_ASAP7_75t_\w+$} $cell ""]]
                    } else {
                        lappend wires [list $delay $what]
                    }
                    set previous $instance
                }
            }
            capture {
                if {$kind eq "pin"} {
                    set capture_clock $time
                } elseif {$kind eq "step"} {
                    lappend capture [list $what $delay]
                } elseif {$kind eq "total" && $what eq "data required time"} {
                    set required $time
                    set phase slack
                }
            }
            slack {
                if {$kind eq "total" && [string match "slack *" $what]} {
                    set slack $time
                    set phase done
                }
            }
        }
    }
    if {$phase ne "done" || $launch_edge eq "" || ![info exists arrival]} {
        error "path report of $start has no complete launch, data and capture"
    }
    set data_start [expr {$input_delay ne "" ? $clock_at + $input_delay : $clock_at}]
    dict create launch_edge $launch_edge capture_edge $capture_edge clock_at $clock_at input_delay $input_delay \
        data_start $data_start arrival $arrival cells $cells wires $wires capture $capture \
        capture_clock $capture_clock required $required slack $slack
}

proc sum {pairs} {
    set total 0.0
    foreach pair $pairs {
        set total [expr {$total + [lindex $pair 0]}]
    }
    return $total
}

proc describe {title summary} {
    global items
    incr items
    dict with summary {}
    note ""
    note "$title: slack [format %+.1f $slack]"
    note "  start    $start ([unit_of [instance_of $start]], $start_clock)"
    note "  end      $finish ([unit_of [instance_of $finish]], $end_clock)"

    lassign [dict get $summary launch_edge] clock edge
    if {[dict get $summary input_delay] ne ""} {
        note "  launch   $clock edge [ps $edge], mean clock arrival [ps [dict get $summary clock_at]],\
            input delay [ps [dict get $summary input_delay]], at the pin [ps [dict get $summary data_start]]"
    } else {
        note "  launch   $clock edge [ps $edge], clock at the start register [ps [dict get $summary clock_at]]"
    }

    set cells [lsort -real -decreasing -index 0 [dict get $summary cells]]
    set wires [lsort -real -decreasing -index 0 [dict get $summary wires]]
    set data [expr {[dict get $summary arrival] - [dict get $summary data_start]}]
    set largest {}
    foreach cell [lrange $cells 0 2] {
        lassign $cell delay instance master
        lappend largest "$instance $master [ps $delay]"
    }
    note "  data     [ps $data] to arrival [ps [dict get $summary arrival]], in cell arcs [ps [sum $cells]] ([llength $cells])\
        and wires [ps [sum $wires]]"
    if {[llength $largest] > 0} {
        note "           largest cells [join $largest {, }]"
    }
    if {[llength $wires] > 0} {
        note "           longest wire [ps [lindex $wires 0 0]] into [lindex $wires 0 1]"
    }

    lassign [dict get $summary capture_edge] clock edge
    set parts {}
    foreach step [dict get $summary capture] {
        lassign $step what delay
        if {$what ne "clock source latency"} {
            lappend parts "$what [ps $delay]"
        }
    }
    note "  capture  $clock edge [ps $edge], clock at the end [ps [dict get $summary capture_clock]],\
        [join $parts {, }], required [ps [dict get $summary required]]"
}

# Worst path of a search, reported again on its own for the stages; nothing found is a failure
proc worst {title delay args} {
    set ends [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack {*}$args]
    if {[llength $ends] == 0} {
        fail "$title: no path"
        return {}
    }
    # A report frees the paths that the search found, so everything is read from them first.
    set end [lindex $ends 0]
    set from [get_property $end startpoint]
    set to [get_property $end endpoint]
    set found [dict create slack [get_property $end slack] start [get_full_name $from] finish [get_full_name $to] \
        start_clock [get_property [get_property $end startpoint_clock] full_name] \
        end_clock [get_property [get_property $end endpoint_clock] full_name]]
    with_output_to_variable text [list report_checks -path_delay $delay -from $from -to $to \
        -format full_clock_expanded -fields {input_pin} -digits 1]
    if {[catch {set summary [summarise [parse_path $text]]} message]} {
        fail "$title: $message"
        return {}
    }
    if {abs([dict get $summary slack] - [dict get $found slack]) > 0.1} {
        fail "$title: the report of the path gives slack [dict get $summary slack], the search [ps [dict get $found slack]]"
        return {}
    }
    set summary [dict merge $summary $found]
    describe $title $summary
    return $summary
}

# Worst path against the sign-off figure of the same corner
set figures [dict get [json::json2dict [read [set file [open $::env(PATHS_FIGURES)]]]] figures]
close $file
set key "${side}_slack_func_${corner}_ns"
set title "func $side at $corner, worst of all"
set found [worst $title [expr {$side eq "setup" ? "max" : "min"}]]
if {![dict exists $figures $key]} {
    fail "$title: sign-off gives no $key in $::env(PATHS_FIGURES)"
} elseif {$found ne ""} {
    set own [dict get $found slack]
    set signoff [expr {[dict get $figures $key] * 1000.0}]
    if {abs($own - $signoff) < 0.1} {
        note "  sign-off [format %+.1f $signoff] ($key), equal to 0.1 ps"
    } else {
        fail "$title: slack [ps $own] differs from sign-off's [ps $signoff] ($key) by more than 0.1 ps"
    }
}

# Paths from a group of input ports that the make target names, as a title and the ports
proc port_group {delay} {
    global corner
    if {![info exists ::env(PATHS_PORT_GROUP)] || $::env(PATHS_PORT_GROUP) eq ""} {
        return
    }
    set title [lindex $::env(PATHS_PORT_GROUP) 0]
    set ports [get_ports -quiet [lrange $::env(PATHS_PORT_GROUP) 1 end]]
    set kind [expr {$delay eq "max" ? "setup" : "hold"}]
    if {[llength $ports] != [llength [lrange $::env(PATHS_PORT_GROUP) 1 end]]} {
        fail "$title: [llength $ports] of [llength [lrange $::env(PATHS_PORT_GROUP) 1 end]] ports found"
        return
    }
    worst "$title, $kind at $corner" $delay -from $ports
}

if {$side eq "hold"} {
    port_group min
    finish
}

# Control clock and the crossings between the clocks, register to register
set core [all_registers -clock clk]
set control [all_registers -clock ctl_clk]
worst "ctl_clk setup at $corner, register to register" max -from $control -to $control
worst "clk to ctl_clk setup at $corner" max -from $core -to $control
worst "ctl_clk to clk setup at $corner" max -from $control -to $core

# Interfaces: external delay of each side, and its clock, whose period the constraints give
set interfaces {
    media_in  "media in"                 650 clk
    media_out "media out"                650 clk
    desc      "descriptor"               450 clk
    cpl       "completion"               450 clk
    wnotify   "write notify"             450 clk
    axil      "AXI4-Lite"                800 ctl_clk
}
foreach {prefix name budget clock} $interfaces {
    set period [format %g [get_property [get_clocks $clock] period]]
    foreach direction {input output} {
        set ports [get_ports -quiet -filter "direction == $direction" ${prefix}_*]
        set title "$name $direction ports ${prefix}_* at $corner"
        if {[llength $ports] == 0} {
            if {$prefix eq "wnotify" && $direction eq "output"} {
                note ""
                note "$title: none, the interface has no output"
                continue
            }
            fail "$title: no port"
            continue
        }
        set found [worst $title max [expr {$direction eq "input" ? "-from" : "-to"}] $ports]
        if {$found eq ""} {
            continue
        }
        set summary $found

        # The budget is the time outside the block after the mean clock arrival at the registers, on each side of a
        # path that passes through. The block keeps the rest of the period, less the uncertainty, setup and the end
        # register's clock offset from the mean.
        set delays {}
        if {[dict get $summary input_delay] ne ""} {
            lappend delays [dict get $summary input_delay]
            set begin [dict get $summary data_start]
        }
        foreach step [dict get $summary capture] {
            if {[lindex $step 0] eq "output external delay"} {
                lappend delays [expr {-[lindex $step 1]}]
                if {![info exists begin]} {
                    set mean [expr {[dict get $summary capture_clock] - [lindex [dict get $summary capture_edge] 1]}]
                    set begin [expr {[lindex [dict get $summary launch_edge] 1] + $mean}]
                }
            }
        }
        if {[llength $delays] == 0 || ![info exists begin]} {
            fail "$title: no external delay on the path"
            unset -nocomplain begin
            continue
        }
        foreach outside $delays {
            if {abs($outside - $budget) > 0.05} {
                fail "$title: external delay [ps $outside] in the SDC, where the budget is $budget"
            }
        }
        set inside [expr {$period - [tcl::mathop::+ {*}$delays]}]
        set used [expr {[dict get $summary arrival] - $begin}]
        set left [expr {[dict get $summary required] - $begin}]
        set sides [expr {[llength $delays] > 1 ? "outside on both sides" : "outside"}]
        note "  budget   $budget of $period $sides, so $inside inside from the mean clock arrival;\
            the path takes [ps $used] of the [ps $left] left"
        unset begin
    }
}

port_group max
finish
