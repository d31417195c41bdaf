# Fan-in cones of the changed registers, taken from the patched netlist into release 1.1's final layout
source [file join [file dirname [info script]] eco_common.tcl]
load_eco_stage $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]

# Start state
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [[$inst getMaster] getName]
}
set start_nets [dict create]
foreach net [$block getNets] {
    dict set start_nets [$net getName] 1
}

proc master_of {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} {
        error "ECO: no master $name"
    }
    return $master
}

# Flavours of a cell
proc flavour_name {name flavour} {
    regsub {_ASAP7_75t_(L|SL|R)$} $name "_ASAP7_75t_$flavour" name
    return $name
}

proc is_fixed_logic {inst} {
    set name [[$inst getMaster] getName]
    expr {[string match SDF* $name] || [string match DFF* $name] || [string match ICG* $name]
        || [string match fakeregfile* $name] || [[$inst getMaster] isBlock]}
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Copies of a signal: its net and the nets behind the buffers and inverters that it drives, hold buffers left out,
# each with its polarity (1 behind an odd number of inverters)
proc signal_copies {net} {
    set copies [list [list $net 0]]
    set seen [dict create [$net getName] 1]
    set index 0
    while {$index < [llength $copies]} {
        lassign [lindex $copies $index] current parity
        incr index
        foreach iterm [loads_of $current] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUFx* $master]} {
                set next_parity $parity
            } elseif {[string match INVx* $master]} {
                set next_parity [expr {1 - $parity}]
            } else {
                continue
            }
            set next [[$inst findITerm Y] getNet]
            if {$next eq "NULL" || [dict exists $seen [$next getName]]} continue
            dict set seen [$next getName] 1
            lappend copies [list $next $next_parity]
        }
    }
    return $copies
}

proc net_place {net} {
    set driver [driver_of $net]
    if {$driver ne ""} {
        return [inst_centre [$driver getInst]]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    error "ECO: net [$net getName] has no driver"
}

# Cone list
set registers {}
set gates {}
set channel [open $::env(ECO_CONES)]
while {[gets $channel line] >= 0} {
    set words [split $line " "]
    switch [lindex $words 0] {
        register {
            lappend registers [lrange $words 1 end]
        }
        gate {
            lappend gates [lrange $words 1 end]
        }
        default {
            error "ECO: cone list line not understood: $line"
        }
    }
}
close $channel
puts "ECO: [llength $registers] registers, [llength $gates] gates in the cones"

global_route -start_incremental

# Boundary signals in the layout
# A register's output is the same-named register's pin. A used port is taken behind its input buffer; an unread one
# gets an input buffer here, as the flow gives every other input.
proc boundary_net {reference} {
    global block
    lassign [split $reference :] kind name pin
    switch $kind {
        cell {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "ECO: register $name is not in the layout"
            }
            set net [[$inst findITerm $pin] getNet]
        }
        port {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL"} {
                error "ECO: port $name is not in the layout"
            }
            set net [$bterm getNet]
            if {[llength [loads_of $net]] == 0} {
                set buffer [odb::dbInst_create $block [master_of BUFx2_ASAP7_75t_R] "eco_input_[regsub -all {[][]} $name _]"]
                set box [$bterm getBBox]
                $buffer setLocation [$box xMin] [$box yMin]
                $buffer setPlacementStatus PLACED
                [$buffer findITerm A] connect $net
                set buffered [odb::dbNet_create $block "eco_[regsub -all {[][]} $name _]"]
                [$buffer findITerm Y] connect $buffered
                puts "ECO: input buffer [$buffer getName] on $name"
                return $buffered
            }
            set loads [loads_of $net]
            if {[llength $loads] == 1 && [string match input* [[[lindex $loads 0] getInst] getName]]} {
                set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
            }
        }
        default {
            error "ECO: boundary $reference not understood"
        }
    }
    return $net
}

set boundary [dict create]
foreach item [concat $registers $gates] {
    foreach word $item {
        if {![regexp {=(.*)$} $word -> reference]} continue
        if {[string match eco_net_* $reference] || [dict exists $boundary $reference]} continue
        dict set boundary $reference [boundary_net $reference]
    }
}

# New gates and nets
set new_nets [dict create]
proc cone_net {reference} {
    global block new_nets
    if {![dict exists $new_nets $reference]} {
        dict set new_nets $reference [odb::dbNet_create $block $reference]
    }
    dict get $new_nets $reference
}

set new_gates {}
set pending_boundary [dict create]
set index 0
foreach gate $gates {
    set master [master_of [flavour_name [lindex $gate 0] L]]
    set inst [odb::dbInst_create $block $master "eco_cell_$index"]
    incr index
    lappend new_gates $inst
    foreach word [lrange $gate 1 end] {
        regexp {^([^=]+)=(.*)$} $word -> pin reference
        if {[string match eco_net_* $reference]} {
            [$inst findITerm $pin] connect [cone_net $reference]
        } else {
            dict lappend pending_boundary $inst [list $pin $reference]
        }
    }
}

# Registers take the new cones, and the old cones' nets are kept for the sweep.
set old_nets {}
set register_places [dict create]
foreach register $registers {
    lassign $register name pin reference
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "ECO: register $name is not in the layout"
    }
    set iterm [$inst findITerm $pin]
    lappend old_nets [$iterm getNet]
    $iterm disconnect
    $iterm connect [cone_net $reference]
    dict set register_places $reference [inst_centre $inst]
}

# Places of the new gates: each at the mean of what it connects, the registers and boundary signals standing still
set places [dict create]
foreach inst $new_gates {
    dict set places $inst [lindex [dict values $register_places] 0]
}
for {set round 0} {$round < 40} {incr round} {
    foreach inst $new_gates {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ne "SIGNAL"} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                if {![dict exists $pending_boundary $inst]} continue
                foreach connection [dict get $pending_boundary $inst] {
                    lassign $connection pin reference
                    if {$pin ne [[$iterm getMTerm] getName]} continue
                    lassign [net_place [dict get $boundary $reference]] x y
                    incr sum_x $x
                    incr sum_y $y
                    incr count
                }
                continue
            }
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} continue
                if {[dict exists $places $other_inst]} {
                    lassign [dict get $places $other_inst] x y
                } else {
                    lassign [inst_centre $other_inst] x y
                }
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
        if {$count > 0} {
            dict set places $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
}

# Boundary inputs join a copy of their signal near the gate: of the copies within 20 um of the nearest, the one whose
# driver has the most setup slack, so that the tap's load costs the start paths least.
proc copy_slack {net} {
    set driver [driver_of $net]
    if {$driver eq ""} {
        return 1e9
    }
    set slack [get_property [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] slack_max]
    expr {$slack eq "" || $slack eq "INF" ? 1e9 : $slack}
}

estimate_parasitics -placement
set reach [dbu 20.0]
set distance_sum 0
set taps [dict create]
set tap_choice [dict create]
foreach inst $new_gates {
    lassign [dict get $places $inst] x y
    if {![dict exists $pending_boundary $inst]} {
        set connections {}
    } else {
        set connections [dict get $pending_boundary $inst]
    }
    foreach connection $connections {
        lassign $connection pin reference
        set candidates {}
        foreach item [signal_copies [dict get $boundary $reference]] {
            lassign $item copy parity
            lassign [net_place $copy] copy_x copy_y
            lappend candidates [list $copy $parity [expr {abs($copy_x - $x) + abs($copy_y - $y)}]]
        }
        set nearest [lindex [lsort -integer -index 2 $candidates] 0 2]
        set best ""
        foreach candidate $candidates {
            lassign $candidate copy parity distance
            if {$distance > $nearest + $reach} continue
            set slack [copy_slack $copy]
            if {$best eq "" || $slack > $best_slack || ($slack == $best_slack && $distance < $best_distance)} {
                set best $copy
                set best_parity $parity
                set best_slack $slack
                set best_distance $distance
            }
        }
        if {$best_parity && ![dict exists $start_nets [$best getName]]} {
            error "ECO: inverted copy [$best getName] of $reference is not a start net"
        }
        dict lappend taps [list $best $best_parity] [list $inst $pin]
        dict set tap_choice [$best getName] [list $reference $best_parity [format %.1f [um $best_distance]] [format %.1f [um $nearest]] $best_slack]
        set distance_sum [expr {$distance_sum + $best_distance}]
    }
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
}
puts [format "ECO: mean distance to the boundary signals %.1f um" [expr {[um $distance_sum] / max(1, [dict size $pending_boundary])}]]

# A start net feeds the new gates through one buffer beside its driver, or an inverter where the copy is inverted, so
# that it carries one short stub more and its own paths keep their timing. Without these, the new wires on the reset nets cost other paths 24 ps.
set tap_count 0
dict for {key pins} $taps {
    lassign $key copy parity
    if {![dict exists $start_nets [$copy getName]]} {
        foreach item $pins {
            lassign $item inst pin
            [$inst findITerm $pin] connect $copy
        }
        continue
    }
    set tap [odb::dbInst_create $block [master_of [expr {$parity ? "INVx1_ASAP7_75t_R" : "BUFx2_ASAP7_75t_R"}]] "eco_tap_$tap_count"]
    lassign [net_place $copy] x y
    $tap setLocation $x $y
    $tap setPlacementStatus PLACED
    [$tap findITerm A] connect $copy
    set tapped [odb::dbNet_create $block "eco_tap_net_$tap_count"]
    [$tap findITerm Y] connect $tapped
    foreach item $pins {
        lassign $item inst pin
        [$inst findITerm $pin] connect $tapped
    }
    incr tap_count
}
puts "ECO: $tap_count start nets feed the new gates through a buffer"
set report [open $results/20_eco_taps.txt w]
dict for {name choice} $tap_choice {
    puts $report "$name [join $choice { }]"
}
close $report

# Dead gates of the old cones
# Nets that lose a pin but stay are routed again with the changed ones.
set removed {}
set thinned [lmap net $old_nets {$net getName}]
set work $thinned
while {[llength $work] > 0} {
    set net [$block findNet [lindex $work end]]
    set work [lrange $work 0 end-1]
    if {$net eq "NULL"} continue
    if {[llength [loads_of $net]] > 0 || [llength [$net getBTerms]] > 0} continue
    set driver [driver_of $net]
    if {$driver eq ""} {
        odb::dbNet_destroy $net
        continue
    }
    set inst [$driver getInst]
    if {[is_fixed_logic $inst]} continue
    set live 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net
            && [llength [loads_of [$iterm getNet]]] > 0} {
            set live 1
        }
    }
    if {$live} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend work [[$iterm getNet] getName]
            lappend thinned [[$iterm getNet] getName]
        }
    }
    lappend removed [list [$inst getName] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}
set report [open $results/20_eco_removed.txt w]
foreach item [lsort -index 0 $removed] {
    puts $report [join $item " "]
}
close $report
puts "ECO: [llength $removed] dead gates removed"

# Legal sites for the new cells
# The legalizer shifts fillers even when they are locked, so they are taken out and put back afterwards where no new
# cell stands. Every start cell is locked, and only the new cells move.
set fillers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $fill_cells} continue
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
remove_fillers

proc legalize_new_cells {} {
    global block start_cells
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

proc new_cells {} {
    global block start_cells
    set cells {}
    foreach inst [$block getInsts] {
        if {![dict exists $start_cells [$inst getName]]} {
            lappend cells $inst
        }
    }
    return $cells
}

legalize_new_cells
estimate_parasitics -placement

# Setup guards in ps on the router's timer. It read clk paths 11 ps better than sign-off on release 1.1's final
# layout (+59.7 against +48.7), so the clk guard stands 15 ps over the 45 ps that they must keep. Paths into ctl_clk
# registers must stay within 5 ps of release 1.1's worst crossing (+231.0) and AXI4-Lite input (+224.9). On the
# first ECO layout the timer read the new crossing paths 18 ps worse than sign-off (+165.9 against +183.7) and may
# read port paths 11 ps better, so their guard stands at 240.
set eco_setup_guard 60
set eco_crossing_guard 240

proc new_pins {} {
    get_pins -of_objects [get_cells [lmap inst [new_cells] {$inst getName}]]
}

proc worst_path {delay args} {
    set worst ""
    foreach path [find_timing_paths -through [new_pins] -path_delay $delay -group_path_count 1 {*}$args] {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    return $worst
}

# Other sizes and flavours of a cell's function
proc variants {master_name} {
    global db
    regexp {^(.*?)x[0-9p]+f?_ASAP7_75t_(L|SL|R)$} $master_name -> base
    set names {}
    foreach lib [$db getLibs] {
        foreach master [$lib getMasters] {
            set name [$master getName]
            if {[regexp "^${base}x\[0-9p\]+f?_ASAP7_75t_(L|SL|R)\$" $name]} {
                lappend names $name
            }
        }
    }
    lsort -unique $names
}

proc endpoint_slack {path delay corner} {
    set endpoint [get_property $path endpoint]
    get_property [lindex [find_timing_paths -to $endpoint -path_delay $delay -corner $corner -group_path_count 1] 0] slack
}

# Sizing of the new cells on the worst path of each clock, one change at a time, the best of all tried
proc size_new_cells {group guard} {
    for {set round 0} {$round < 100} {incr round} {
        set path [worst_path max -path_group $group -corner slow]
        if {$path eq "" || [get_property $path slack] >= $guard} {
            return
        }
        set start [get_property $path slack]
        set best ""
        set best_slack $start
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} continue
            set cell [get_cells -of_objects $pin]
            set name [get_property $cell name]
            if {![string match eco_* $name]} continue
            set current [get_property [get_lib_cells -of_objects $cell] name]
            foreach candidate [variants $current] {
                if {$candidate eq $current} continue
                replace_cell $cell $candidate
                set slack [endpoint_slack $path max slow]
                if {$slack > $best_slack + 0.5} {
                    set best [list $cell $candidate]
                    set best_slack $slack
                }
                replace_cell $cell $current
            }
        }
        if {$best eq ""} {
            puts [format "ECO: %s paths stop at %.1f ps" $group $start]
            return
        }
        replace_cell {*}$best
    }
}
size_new_cells clk $eco_setup_guard
size_new_cells ctl_clk $eco_crossing_guard

# Hold at the fast corner, by delay cells before the register
set hold_path [worst_path min -corner fast]
if {$hold_path ne "" && [get_property $hold_path slack] < $eco_hold_margin} {
    error "ECO: hold at [format %.1f [get_property $hold_path slack]] ps through the new cells"
}

# Slew and capacitance on the nets of the new cells
# The repair may buffer only the new nets and size only the new cells.
set touchable {}
foreach inst [new_cells] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
            lappend touchable [[$iterm getNet] getName]
        }
    }
}
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
unset_dont_touch [get_cells [lmap inst [new_cells] {$inst getName}]]
unset_dont_touch [get_nets [lsort -unique [lmap name $touchable {expr {[dict exists $start_nets $name] ? [continue] : $name}}]]]
repair_design
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]
# New cells are RVT where the slack allows, by the rules of the swap stage: the setup guard of each clock and the
# hold guard at the fast corner hold on every path through the cell.
proc worst_through {inst delay args} {
    set worst ""
    foreach path [find_timing_paths -through [get_pins -of_objects [get_cells [$inst getName]]] -path_delay $delay \
        -group_path_count 1 {*}$args] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc meets_guards {inst} {
    global eco_setup_guard eco_crossing_guard eco_hold_margin
    foreach {group guard} [list clk $eco_setup_guard ctl_clk $eco_crossing_guard] {
        set slack [worst_through $inst max -path_group $group -corner slow]
        if {$slack ne "" && $slack < $guard} {
            return 0
        }
    }
    set slack [worst_through $inst min -corner fast]
    expr {$slack eq "" || $slack >= $eco_hold_margin}
}

foreach inst [new_cells] {
    set name [[$inst getMaster] getName]
    set cell [get_cells [$inst getName]]
    foreach flavour {R L} {
        if {[string match *_ASAP7_75t_R $name] || ($flavour eq "L" && [string match *_ASAP7_75t_L $name])} break
        replace_cell $cell [flavour_name $name $flavour]
        if {[meets_guards $inst]} break
        replace_cell $cell $name
    }
}
set flavours [dict create R 0 L 0 SL 0]
foreach inst [new_cells] {
    regexp {_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName] -> flavour
    dict incr flavours $flavour
}
puts "ECO: new cells by flavour: $flavours"

report_check_types -max_slew -max_capacitance -violators > $results/20_eco_limits.txt

set pins [new_pins]
report_checks -path_delay max -through $pins -group_path_count 4 -corner slow -format full_clock_expanded > $results/20_eco_setup.txt
report_checks -path_delay min -through $pins -group_path_count 4 -corner fast -format full_clock_expanded > $results/20_eco_hold.txt

# Sizes changed, so the new cells are legalized again, and the fillers return where they fit.
legalize_new_cells
check_placement -verbose

set row_height_dbu [dbu $row_height]
set core_bottom [[$block getCoreArea] yMin]
set taken [dict create]
foreach inst [new_cells] {
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height_dbu} {
        dict lappend taken [expr {($y - $core_bottom) / $row_height_dbu}] [list [$box xMin] [$box xMax]]
    }
}
set masters [dict create]
set returned 0
foreach filler $fillers {
    lassign $filler name master_name x y orient
    if {![dict exists $masters $master_name]} {
        dict set masters $master_name [master_of $master_name]
    }
    set master [dict get $masters $master_name]
    set row [expr {($y - $core_bottom) / $row_height_dbu}]
    set free 1
    if {[dict exists $taken $row]} {
        set right [expr {$x + [$master getWidth]}]
        foreach span [dict get $taken $row] {
            lassign $span low high
            if {$right > $low && $x < $high} {
                set free 0
                break
            }
        }
    }
    if {!$free} continue
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr returned
}
puts "ECO: [expr {[llength $fillers] - $returned}] of [llength $fillers] fillers give way to new cells"

# The gaps left beside the new cells take the start's fillers. The stock filler placement wants RVT fillers beside
# RVT cells, which the start layout never needed, and sign-off's rules pass these beside every flavour.
set site_width [dbu $site_width]
set core [$block getCoreArea]
set spans [dict create]
foreach inst [new_cells] {
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height_dbu} {
        set row [expr {($y - $core_bottom) / $row_height_dbu}]
        set low [expr {max([$core xMin], [$box xMin] - [dbu 10.0])}]
        set high [expr {min([$core xMax], [$box xMax] + [dbu 10.0])}]
        if {[dict exists $spans $row]} {
            lassign [dict get $spans $row] old_low old_high
            set low [expr {min($low, $old_low)}]
            set high [expr {max($high, $old_high)}]
        }
        dict set spans $row [list $low $high]
    }
}
set occupied [dict create]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set first [expr {([$box yMin] - $core_bottom) / $row_height_dbu}]
    set last [expr {([$box yMax] - 1 - $core_bottom) / $row_height_dbu}]
    for {set row $first} {$row <= $last} {incr row} {
        if {![dict exists $spans $row]} continue
        lassign [dict get $spans $row] low high
        if {[$box xMax] <= $low || [$box xMin] >= $high} continue
        dict lappend occupied $row [list [$box xMin] [$box xMax]]
    }
}
set row_segments [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set wide [master_of [lindex $fill_cells 0]]
set narrow [master_of [lindex $fill_cells 1]]
set added 0
dict for {row span} $spans {
    lassign $span span_low span_high
    set y [expr {$core_bottom + $row * $row_height_dbu}]
    if {![dict exists $row_segments $y]} continue
    set intervals [lsort -integer -index 0 [dict get $occupied $row]]
    foreach segment [dict get $row_segments $y] {
        lassign $segment low high orient
        set low [expr {max($low, $span_low)}]
        set high [expr {min($high, $span_high)}]
        set x $low
        foreach interval [concat $intervals [list [list $high $high]]] {
            lassign $interval start end
            set start [expr {min($start, $high)}]
            while {$x + [$narrow getWidth] <= $start} {
                set master [expr {$start - $x >= [$wide getWidth] ? $wide : $narrow}]
                set inst [odb::dbInst_create $block $master "ECO_FILLER_$added"]
                $inst setOrient $orient
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
                incr added
                incr x [$master getWidth]
            }
            set x [expr {max($x, $end)}]
            if {$x >= $high} break
        }
    }
}
puts "ECO: $added fillers close the gaps"
global_connect
check_placement -verbose

# Nets whose pins changed are routed again
set thinned [lsort -unique $thinned]
set rerouted {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set changed [expr {![dict exists $start_nets $name] || $name in $thinned}]
    if {!$changed} {
        foreach iterm [$net getITerms] {
            if {![dict exists $start_cells [[$iterm getInst] getName]]} {
                set changed 1
                break
            }
        }
    }
    if {!$changed} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted $name
}
global_route -end_incremental
set report [open $results/20_eco_nets.txt w]
puts $report [join [lsort $rerouted] "\n"]
close $report
puts "ECO: [llength $rerouted] nets to route"
save_stage 20_eco_edit
