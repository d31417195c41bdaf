# Leakage of a DEF at one corner: standard cells by threshold voltage and group, register files apart
set corner $::env(LEAKAGE_CORNER)
set def $::env(LEAKAGE_DEF)
set report [open $::env(LEAKAGE_REPORT) w]
set passed 0
set failed 0

proc note {text} {
    global report
    puts $report $text
    puts $text
}

proc judge {rule ok detail} {
    global passed failed
    if {$ok} {
        incr passed
        note "pass $rule: $detail"
    } else {
        incr failed
        note "FAIL $rule: $detail"
    }
}

proc finish {} {
    global report passed failed
    note "$passed passed, $failed failed"
    close $report
    exit [expr {$failed > 0}]
}

# First few items of a list, for a FAIL line
proc some {items {count 5}} {
    set text [join [lrange $items 0 [expr {$count - 1}]] ", "]
    if {[llength $items] > $count} {
        append text ", ... ([llength $items] in all)"
    }
    return $text
}

# Inputs
set missing {}
foreach path [list $def $::env(LEAKAGE_SDC) {*}$::env(LEAKAGE_LEFS) {*}$::env(LEAKAGE_LIBS)] {
    if {![file readable $path]} {
        lappend missing $path
    }
}
judge input [expr {[llength $missing] == 0}] \
    [expr {[llength $missing] ? "[some $missing] is missing" : "DEF, constraints, [llength $::env(LEAKAGE_LEFS)] LEF and [llength $::env(LEAKAGE_LIBS)] Liberty files"}]
if {$failed} finish

# A Liberty file that names another corner would mix corners silently, since cell names are the same at each.
set foreign {}
foreach lib $::env(LEAKAGE_LIBS) {
    if {[regexp {_(SS|TT|FF)_} [file tail $lib] -> lib_corner] && $lib_corner ne $corner} {
        lappend foreign [file tail $lib]
    }
}
judge corner [expr {[llength $foreign] == 0}] \
    [expr {[llength $foreign] ? "[some $foreign] is not a $corner library" : "every library with a corner in its name is $corner"}]
if {$failed} finish

# Read the layout
set errors {}
foreach lef $::env(LEAKAGE_LEFS) {
    if {[catch {read_lef $lef} message]} {
        lappend errors "$lef: $message"
    }
}
foreach lib $::env(LEAKAGE_LIBS) {
    if {[catch {read_liberty $lib} message]} {
        lappend errors "$lib: $message"
    }
}
if {[llength $errors] == 0 && [catch {read_def $def} message]} {
    lappend errors "$def: $message"
}
if {[llength $errors] == 0 && [catch {read_sdc $::env(LEAKAGE_SDC)} message]} {
    lappend errors "$::env(LEAKAGE_SDC): $message"
}
judge read [expr {[llength $errors] == 0}] [expr {[llength $errors] ? [some $errors 3] : "layout and $corner libraries read"}]
if {$failed} finish

# The reader can drop a component, so the block must hold every one that the DEF declares.
set declared ""
set file [open $def]
while {[gets $file line] >= 0} {
    if {[regexp {^\s*COMPONENTS\s+([0-9]+)\s*;} $line -> declared]} {
        break
    }
}
close $file
set instances [get_cells *]
set placed [llength [[ord::get_db_block] getInsts]]
judge components [expr {$declared ne "" && $declared == $placed && $declared == [llength $instances]}] \
    "$declared declared in the DEF, $placed in the block, [llength $instances] in the timer"
if {$failed} finish

# Masters
# TAPCELL and FILLER cells have no Liberty view in the kit and no transistor in its netlist, so they are counted at
# no leakage. DECAP cells do hold transistors, so they are treated like any other cell without a Liberty view.
set references [lmap instance $instances {get_property $instance ref_name}]
set ambiguous {}
set unnamed {}
set masters {}
foreach master [lsort -unique $references] {
    set db_master [[ord::get_db] findMaster $master]
    set lib_cells [get_lib_cells -quiet */$master]
    set signal_pins 0
    foreach mterm [$db_master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signal_pins
        }
    }
    if {[$db_master getType] eq "BLOCK"} {
        set kind macro
        set flavour -
    } elseif {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
        lappend unnamed $master
        continue
    } elseif {[llength $lib_cells] == 0 && [regexp {^(TAPCELL|FILLER)} $master] && $signal_pins == 0} {
        dict set masters $master [list tap_fill $flavour]
        continue
    } elseif {[$db_master getType] in {CORE_TIEHIGH CORE_TIELOW}} {
        set kind tie
    } else {
        set kind logic
    }
    if {[llength $lib_cells] == 0} {
        continue
    } elseif {[llength $lib_cells] > 1} {
        lappend ambiguous $master
        continue
    }
    if {$kind eq "logic" && [llength [get_lib_pins -of_objects $lib_cells -filter "is_register_clock==1"]] > 0} {
        set kind sequential
    }
    dict set masters $master [list $kind $flavour [file tail [get_property [get_property $lib_cells library] filename]]]
}
judge vt_flavour [expr {[llength $unnamed] == 0}] \
    [expr {[llength $unnamed] ? "no threshold voltage in the name of [some $unnamed]" : "every standard cell is LVT, RVT or SLVT"}]

# Every instance must take its leakage from a $corner Liberty cell, or be a tap or filler.
set orphans {}
set macros {}
foreach instance $instances master $references {
    if {[dict exists $masters $master] && [lindex [dict get $masters $master] 0] eq "macro"} {
        lappend macros $instance
    } elseif {![dict exists $masters $master] && $master ni [concat $unnamed $ambiguous]} {
        lappend orphans "[get_full_name $instance] ($master)"
    }
}
judge liberty [expr {[llength $orphans] == 0}] [expr {[llength $orphans] ? "no $corner Liberty cell for [some $orphans 10]" \
    : "[dict size $masters] masters, each with a $corner Liberty cell, or none as a tap or filler"}]
judge liberty_unique [expr {[llength $ambiguous] == 0}] \
    [expr {[llength $ambiguous] ? "more than one $corner Liberty cell for [some $ambiguous]" : "no master has two Liberty cells"}]
if {$failed} finish

# Whole-design power, which also propagates the activity that the instances below read
# Leakage is the sum of the Liberty "when" states, each weighted by the probability of its condition. The engine forms
# that probability from duty cycles propagated from the inputs (0.5 at every data input, scan_en and test_mode held at
# 0 by the functional constraints), and no activity file is read. It takes the pins of a condition as independent, so
# where a condition names the output too (A * !Y of an inverter) the states add up to less than one and the cell comes
# out low, by half for an inverter at duty 0.5. The scan flops list every state of their pins and are not affected.
# The register files have no function for their read data, so the engine gives it no duty and an inverter on it no
# leakage at all. The read data is held at 0 on even bits and 1 on odd bits instead, which puts such cells into a
# definite state. Setting an activity on those pins has no effect.
set read_data {}
if {[llength $macros] > 0} {
    set read_data [get_pins -of_objects $macros -filter "direction==output"]
}
set held {0 {} 1 {}}
foreach pin $read_data {
    set bit 0
    regexp {\[([0-9]+)\]$} [get_property $pin lib_pin_name] -> bit
    dict lappend held [expr {$bit % 2}] $pin
}
foreach value {0 1} {
    if {[llength [dict get $held $value]] > 0} {
        set_case_analysis $value [dict get $held $value]
    }
}
note "register file outputs held at 0 and 1: [llength [dict get $held 0]] and [llength [dict get $held 1]] pins\
 of [llength $macros] instances"
set power_file [file rootname $::env(LEAKAGE_REPORT)]_power.txt
report_power -digits 6 > $power_file

# Leakage of each instance, in W
set groups {sequential combinational clock hold tie tap_fill}
set flavours {L R SL}
foreach group $groups {
    foreach flavour $flavours {
        dict set leakage "$group $flavour" 0.0
        dict set counts "$group $flavour" 0
    }
}
set scene [sta::cmd_scene]
set macro_rows {}
set bad_values {}
set unknown_cells 0
set unknown_leakage 0.0
foreach instance $instances master $references {
    lassign [dict get $masters $master] kind flavour
    if {$kind eq "tap_fill"} {
        dict incr counts "tap_fill $flavour"
        continue
    }
    set name [get_full_name $instance]
    set value [lindex [sta::instance_power $instance $scene] 2]
    if {![string is double -strict $value] || [string match -nocase *nan* $value] || $value <= 0.0} {
        lappend bad_values "$name ($master): $value"
        continue
    }
    if {$kind eq "macro"} {
        lappend macro_rows [list $name $master $value]
        continue
    }
    foreach pin [get_pins -of_objects $instance] {
        if {[lindex [get_property $pin activity] 2] eq "unknown"} {
            incr unknown_cells
            set unknown_leakage [expr {$unknown_leakage + $value}]
            break
        }
    }

    # Clock gates, then registers, then any other cell whose every output is on a clock network
    if {[get_property $instance is_clock_gate]} {
        set group clock
    } elseif {$kind eq "sequential"} {
        set group sequential
    } else {
        set clock_outputs 0
        set outputs [get_pins -of_objects $instance -filter "direction==output"]
        foreach pin $outputs {
            incr clock_outputs [sta::is_clock $pin]
        }
        if {[llength $outputs] > 0 && $clock_outputs == [llength $outputs]} {
            set group clock
        } elseif {$kind eq "tie"} {
            set group tie
        } elseif {[string match hold* $name]} {
            set group hold
        } else {
            set group combinational
        }
    }
    dict set leakage "$group $flavour" [expr {[dict get $leakage "$group $flavour"] + $value}]
    dict incr counts "$group $flavour"
}
judge leakage_value [expr {[llength $bad_values] == 0}] \
    [expr {[llength $bad_values] ? "no positive leakage for [some $bad_values]" : "every cell with a Liberty view has a positive leakage"}]

# Tables in uW
set titles {sequential "sequential" combinational "combinational" clock "clock tree and gates" hold "hold buffers"
    tie "tie" tap_fill "tap and fill" all "standard cells" logic "without tap and fill"}
set csv [open $::env(LEAKAGE_CSV) w]
puts $csv "corner,group,flavour,cells,leakage_uw"
note "leakage of $def at $corner, in uW, with the cell count in parentheses"
note [format "%-22s %18s %18s %18s %20s" group LVT RVT SLVT all]
foreach row [concat $groups all logic] {
    set members [expr {$row eq "all" ? $groups : $row eq "logic" ? [lrange $groups 0 end-1] : [list $row]}]
    set line [format "%-22s" [dict get $titles $row]]
    set row_uw 0.0
    set row_cells 0
    foreach flavour $flavours {
        set uw 0.0
        set cells 0
        foreach group $members {
            set uw [expr {$uw + [dict get $leakage "$group $flavour"] * 1e6}]
            incr cells [dict get $counts "$group $flavour"]
        }
        append line [format " %18s" [format "%.3f (%d)" $uw $cells]]
        puts $csv [format "%s,%s,%s,%d,%.4f" $corner $row $flavour $cells $uw]
        set row_uw [expr {$row_uw + $uw}]
        incr row_cells $cells
    }
    append line [format " %20s" [format "%.3f (%d)" $row_uw $row_cells]]
    note $line
    puts $csv [format "%s,%s,all,%d,%.4f" $corner $row $row_cells $row_uw]
    dict set row_totals $row $row_uw
}
note "Taps and fillers count as 0 uW, because the kit has neither a Liberty view nor a transistor of them."
note [format "%d cells have a pin without a duty, such as those behind the register files, with %.3f uW of the above" \
    $unknown_cells [expr {$unknown_leakage * 1e6}]]

# Register files, outside the standard-cell total
set macro_uw 0.0
foreach master [lsort -unique [lmap row $macro_rows {lindex $row 1}]] {
    set rows [lsearch -all -inline -index 1 $macro_rows $master]
    set uw [expr {[tcl::mathop::+ {*}[lmap row $rows {lindex $row 2}]] * 1e6}]
    set macro_uw [expr {$macro_uw + $uw}]
    note [format "register files %s: %d, %.3f uW (%.3f each, %s)" $master [llength $rows] $uw \
        [expr {$uw / [llength $rows]}] [lindex [dict get $masters $master] 2]]
    puts $csv [format "%s,register_files,%s,%d,%.4f" $corner $master [llength $rows] $uw]
}
note [format "register files: %d, %.3f uW" [llength $macro_rows] $macro_uw]
puts $csv [format "%s,register_files,all,%d,%.4f" $corner [llength $macro_rows] $macro_uw]
close $csv

# Cross-check against the whole-design report, whose unit must be the watt
set power_groups {}
set watts 0
set file [open $power_file]
while {[gets $file line] >= 0} {
    if {[regexp {Power \(Watts\)} $line]} {
        set watts 1
    } elseif {[regexp {^(Sequential|Combinational|Clock|Macro|Total)\s+\S+\s+\S+\s+(\S+)\s+\S+} $line -> row value]
              && [string is double -strict $value] && ![string match -nocase *nan* $value]} {
        dict set power_groups $row [expr {$value * 1e6}]
    }
}
close $file
if {!$watts || [dict size $power_groups] != 5 || [dict get $power_groups Total] <= 0.0} {
    judge cross_check 0 "no leakage column in watts with five rows in $power_file"
} else {
    set design_uw [dict get $power_groups Total]
    set sum_uw [expr {[dict get $row_totals all] + $macro_uw}]
    set difference_pct [expr {100.0 * abs($sum_uw - $design_uw) / $design_uw}]
    judge cross_check [expr {$difference_pct <= 0.5}] \
        [format "%.3f uW of instances and register files, %.3f uW in the power report, %.3f%% apart (at most 0.5%%)" \
            $sum_uw $design_uw $difference_pct]

    # The report puts hold buffers and tie cells among the combinational ones.
    set combinational_uw [expr {[dict get $row_totals combinational] + [dict get $row_totals hold] + [dict get $row_totals tie]}]
    note [format "power report by group, uW (sums of the table above): sequential %.3f (%.3f), combinational %.3f (%.3f),\
 clock %.3f (%.3f), macro %.3f (%.3f)" \
        [dict get $power_groups Sequential] [dict get $row_totals sequential] \
        [dict get $power_groups Combinational] $combinational_uw \
        [dict get $power_groups Clock] [dict get $row_totals clock] [dict get $power_groups Macro] $macro_uw]
}
finish
