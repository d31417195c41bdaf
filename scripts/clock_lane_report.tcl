# Clock latency and skew, port register skew by interface, and the lane-to-bank table of a placed or routed DEF
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
# One corner a session, the slow one unless REPORT_LIB_FILES names another
set libraries [expr {[info exists ::env(REPORT_LIB_FILES)] ? $::env(REPORT_LIB_FILES) : $::env(LIB_FILES)}]
foreach lib $libraries {
    read_liberty $lib
}
read_def $::env(REPORT_DEF)
read_sdc $::env(REPORT_SDC)

set block [ord::get_db_block]
set report [open $::env(REPORT_CLOCKS) w]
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

# Clock tree: buffers and inverters between each clock port and its sinks, through clock gates
proc clock_buffers {net} {
    set count 0
    set seen {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[dict exists $seen [$inst getName]] || ![regexp {^(BUF|INV|HB|CKINV|ICG)} $master]} continue
            dict set seen [$inst getName] 1
            if {![string match ICG* $master]} {
                incr count
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $count
}

set tree 1
foreach clock {clk ctl_clk} {
    set buffers($clock) [clock_buffers [[$block findBTerm $clock] getNet]]
    if {$buffers($clock) == 0} {
        set tree 0
    }
}
note "layout: $::env(REPORT_DEF)"
if {$tree} {
    set_propagated_clock [all_clocks]
    set basis "propagated"
    note "clock tree: $buffers(clk) buffers on clk, $buffers(ctl_clk) on ctl_clk, clocks propagated"
} else {
    set basis "ideal, no clock tree"
    note "clock tree: none ($buffers(clk) buffers on clk, $buffers(ctl_clk) on ctl_clk), so clocks stay ideal"
}

# Parasitics: the flow's SPEF if there is one, else extraction of a routed DEF, else the placement estimate.
# A SPEF older than the DEF belongs to an earlier layout and is not read. Clocks are propagated first, because
# the estimate leaves out the nets of ideal clocks, and extracted parasitics reach the timer through a SPEF.
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
set spef [expr {[info exists ::env(REPORT_SPEF)] ? $::env(REPORT_SPEF) : ""}]
if {$spef ne "" && [file exists $spef] && [file mtime $spef] >= [file mtime $::env(REPORT_DEF)]} {
    read_spef $spef
    set parasitics "read from $spef"
} elseif {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    set extracted [file rootname $::env(REPORT_CLOCKS)].spef
    write_spef $extracted
    read_spef $extracted
    set parasitics "extracted from the routed DEF into $extracted"
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement (no routing in the DEF)"
}
note "parasitics: $parasitics"

# Clock arrival at each sink, with its count, least, mean and largest value. Without a tree these are not
# measured, and only the sinks are counted.
proc spread {pins} {
    global tree
    if {!$tree} {
        return [list [llength $pins]]
    }
    set values {}
    foreach pin $pins {
        set value [get_property $pin arrival_max_rise]
        if {[string is double -strict $value]} {
            lappend values $value
        }
    }
    if {[llength $values] == 0} {
        return {}
    }
    set sum [tcl::mathop::+ {*}$values]
    return [list [llength $values] [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

proc describe {figures what} {
    global basis
    lassign $figures count low mean high
    if {$low eq ""} {
        return "$count $what, latency and skew not measured ($basis)"
    }
    format "%d %s, latency min %.1f mean %.1f max %.1f ps, skew %.1f ps (%s)" $count $what $low $mean $high \
        [expr {$high - $low}] $basis
}

# Latency and skew of each clock over all its register and memory clock pins
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach pin {rclk wclk} {
            lappend macro_clock_pins [get_pins "[get_full_name [get_cells [$inst getName]]]/$pin"]
        }
    }
}
foreach clock {clk ctl_clk} {
    set sinks [all_registers -clock $clock -clock_pins]
    if {$clock eq "clk"} {
        set sinks [concat $sinks $macro_clock_pins]
    }
    set figures [spread $sinks]
    if {$figures eq {} || [lindex $figures 0] == 0} {
        fail "clock $clock: no sink with a clock arrival"
        continue
    }
    note "clock $clock: [describe $figures sinks]"
}

# Flip-flops at the ports of each interface, by clock: those that take an input, and those that drive an output
foreach {interface pattern} {media_in media_in_* media_out media_out_* desc desc_* cpl cpl_* wnotify wnotify_* axil axil_*} {
    set registers {}
    set inputs [get_ports -quiet -filter "direction == input" $pattern]
    set outputs [get_ports -quiet -filter "direction == output" $pattern]
    if {[llength $inputs] > 0} {
        set registers [concat $registers [get_fanout -from $inputs -endpoints_only -flat -only_cells]]
    }
    if {[llength $outputs] > 0} {
        set registers [concat $registers [get_fanin -to $outputs -startpoints_only -flat -only_cells]]
    }
    set by_clock {}
    foreach cell [lsort -unique $registers] {
        if {![regexp {^(SDF|DFF)} [get_property $cell ref_name]]} continue
        set pin [get_pins -quiet "[get_full_name $cell]/CLK"]
        if {[llength $pin] != 1} continue
        foreach clock [get_property $pin clocks] {
            dict lappend by_clock [get_name $clock] $pin
        }
    }
    if {[dict size $by_clock] == 0} {
        fail "interface $interface: no port register found"
        continue
    }
    dict for {clock pins} $by_clock {
        note "interface $interface on $clock: [describe [spread $pins] {port registers}]"
    }
}

# Lane-to-bank paths: lane request register, crossbar register, bank register, memory, lane data register.
# Crossbar registers hold all banks or lanes in one flattened vector, so a bit's bank or lane is its index over the
# width of one bank or lane.
proc flat_index {name} {
    if {![regexp {^(.*)\[([0-9]+)\]\$?[^\[\]]*$} $name -> base index]} {
        return {}
    }
    return [list $base $index]
}

set lanes 0
while {[llength [get_cells -quiet "g_lane_port\[$lanes\].u_lane_port.xbar_*"]] > 0} {
    incr lanes
}
if {$lanes == 0} {
    fail "lane table: no lane request register found"
}

array set bits {}
foreach cell [get_cells -quiet {u_xbar.bank_rd_en* u_xbar.bank_rd_row* u_xbar.bank_wr_* u_xbar.lane_rd_data*}] {
    lassign [flat_index [get_full_name $cell]] base index
    if {$base eq ""} continue
    lappend members($base) [list $cell $index]
    if {![info exists bits($base)] || $index >= $bits($base)} {
        set bits($base) [expr {$index + 1}]
    }
}
for {set bank 0} {$bank < 8} {incr bank} {
    set crossbar($bank) {}
}
for {set lane 0} {$lane < $lanes} {incr lane} {
    set lane_data($lane) {}
}
foreach base [array names members] {
    if {[string match u_xbar.bank_* $base]} {
        set width [expr {$bits($base) / 8}]
        foreach member $members($base) {
            lappend crossbar([expr {[lindex $member 1] / $width}]) [lindex $member 0]
        }
    } elseif {$lanes > 0} {
        set width [expr {$bits($base) / $lanes}]
        foreach member $members($base) {
            lappend lane_data([expr {[lindex $member 1] / $width}]) [lindex $member 0]
        }
    }
}

proc worst_slack {from to delay} {
    set worst ""
    foreach path [find_timing_paths -from $from -to $to -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc stage_slacks {from to} {
    list [worst_slack $from $to max] [worst_slack $from $to min]
}

for {set bank 0} {$bank < 8} {incr bank} {
    set bank_registers($bank) [get_cells -quiet "g_page_bank\[$bank\].u_page_bank.bank_*"]
    set memory($bank) [get_cells -quiet "g_page_bank\[$bank\].u_page_bank.u_sram.g_macro.u_macro"]
    if {[llength $crossbar($bank)] == 0 || [llength $bank_registers($bank)] == 0 || [llength $memory($bank)] != 1} {
        fail "lane table: bank $bank lacks its crossbar register, bank register or memory"
        continue
    }
    set crossbar_stage($bank) [stage_slacks $crossbar($bank) $bank_registers($bank)]
    set address_stage($bank) [stage_slacks $bank_registers($bank) $memory($bank)]
}

set table [open $::env(REPORT_LANES) w]
puts $table "lane,bank,request_slack_ps,crossbar_slack_ps,address_slack_ps,return_slack_ps,worst_setup_slack_ps,worst_hold_slack_ps,latency_cycles"
set worst_pair ""
for {set lane 0} {$lane < $lanes} {incr lane} {
    set requests [get_cells "g_lane_port\[$lane\].u_lane_port.xbar_*"]
    for {set bank 0} {$bank < 8} {incr bank} {
        if {![info exists address_stage($bank)] || [llength $lane_data($lane)] == 0} {
            fail "lane table: lane $lane, bank $bank has no complete path"
            continue
        }
        set stages [list [stage_slacks $requests $crossbar($bank)] $crossbar_stage($bank) $address_stage($bank) \
            [stage_slacks $memory($bank) $lane_data($lane)]]

        # One register stage for each hop that has a path, so the read returns after 4 cycles
        set setup {}
        set hold {}
        set cycles 0
        foreach stage $stages {
            lassign $stage late early
            if {$late ne ""} {
                incr cycles
                lappend setup $late
                lappend hold $early
            }
        }
        if {$cycles != 4} {
            fail "lane table: lane $lane, bank $bank has a path through $cycles of 4 register stages"
            continue
        }
        set worst_setup [tcl::mathfunc::min {*}$setup]
        set worst_hold [tcl::mathfunc::min {*}$hold]
        puts $table [format "%d,%d,%.1f,%.1f,%.1f,%.1f,%.1f,%.1f,%d" $lane $bank {*}$setup $worst_setup $worst_hold $cycles]
        if {$worst_pair eq "" || $worst_setup < [lindex $worst_pair 2]} {
            set worst_pair [list $lane $bank $worst_setup]
        }
    }
}
close $table
if {$worst_pair ne ""} {
    note [format "lane table: %d lanes x 8 banks, latency 4 cycles, worst setup slack %.1f ps at lane %d, bank %d (%s)" \
        $lanes [lindex $worst_pair 2] [lindex $worst_pair 0] [lindex $worst_pair 1] $basis]
}

close $report
if {$failed > 0} {
    exit 1
}
