# Timing session of the threshold-voltage swap at one corner, and what both of its sessions share
source [file join [file dirname [info script]] corners.tcl]

set start_stage 14_final

# Guards in ps, against the timing of these sessions, over those of the check in the open timer
set guard_setup [expr {$vt_check_setup + $vt_router_setup_offset}]
set guard_hold [expr {$vt_check_hold + $vt_router_hold_offset}]

# Libraries of every flavour at one corner
# Each corner has a session of its own, because with both loaded the generated ctl_clk takes latency from both.
set libraries [dict create slow $::env(LIB_FILES) fast $::env(FAST_LIB_FILES)]
foreach lib [dict get $libraries $vt_corner] {
    read_liberty $lib
}
read_db $results/$start_stage.odb

# The routed database holds only the abstracts that it was built with
set db [ord::get_db]
set known [lmap lib [$db getLibs] {$lib getName}]
foreach lef $::env(SC_LEF) {
    if {[file rootname [file tail $lef]] ni $known} {
        read_lef $lef
    }
}

# Parasitics of the routed wires, one model for every corner, extracted by the session that runs first
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
if {$vt_corner eq "fast"} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/$extraction_rules -allow_connection_faults
    write_spef $results/${start_stage}.spef
}

# Timing as sign-off sets it up: the functional constraints with the tree built, propagated clocks and OCV
# The port budgets count from the registers' mean clock arrival, which leaves reduced net models behind, so the
# parasitics are read again after the constraints.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $results/${start_stage}.spef

# Worst slack of a path class, in ps
proc worst_slack {delay args} {
    set worst ""
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc timing_figures {} {
    dict create setup [worst_slack max] hold [worst_slack min]
}

# Cells that the swap leaves alone: the clock tree and its gates, taps, fill and macros
set block [ord::get_db_block]
set clock_cells [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            dict set clock_cells [[$iterm getInst] getName] 1
        }
    }
}

proc twin {master flavour} {
    if {![regexp {^(.*)_ASAP7_75t_(L|SL|R)$} $master -> base from]} {
        return ""
    }
    set name ${base}_ASAP7_75t_$flavour
    if {[[ord::get_db] findMaster $name] eq "NULL" || [get_lib_cells -quiet */$name] eq ""} {
        return ""
    }
    return $name
}

# Worst setup and hold slack through a cell, over its signal pins
proc cell_slack {inst} {
    set setup 1e30
    set hold 1e30
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin is_clock] || [get_property $pin direction] ni {input output}} continue
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack < $setup} {
            set setup $slack
        }
        set slack [get_property $pin slack_min]
        if {[string is double -strict $slack] && $slack < $hold} {
            set hold $slack
        }
    }
    return [list $setup $hold]
}

proc candidates {flavour {to_flavour ""} {pattern .}} {
    global clock_cells
    if {$to_flavour eq ""} {
        set to_flavour [dict get {L R SL L} $flavour]
    }
    set list {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        set name [$inst getName]
        if {[dict exists $clock_cells $name] || [regexp {^(ICG|TAPCELL|FILLER|DECAP)} $master]} continue
        if {![string match *_ASAP7_75t_$flavour $master] || ![regexp $pattern $master]} continue
        set to [twin $master $to_flavour]
        if {$to eq ""} continue
        lassign [cell_slack [get_cells $name]] setup hold
        lappend list [list $name $master $to $setup]
    }
    return [lsort -real -decreasing -index 3 $list]
}

