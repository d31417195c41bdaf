# Floorplan and scan rules of a placed DEF, against the flow's settings
source [file join [file dirname [info script]] .. flow settings.tcl]
if {[info exists ::env(LEVEL_SETTINGS)] && $::env(LEVEL_SETTINGS) ne ""} {
    source $::env(LEVEL_SETTINGS)
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set unit [$block getDbUnitsPerMicron]
set passed 0
set failed 0

proc judge {rule ok detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts "pass $rule: $detail"
    } else {
        incr failed
        puts "FAIL $rule: $detail"
    }
}

proc um {dbu} {
    expr {double($dbu) / $::unit}
}

set die [$block getDieArea]
set core [$block getCoreArea]
set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}

# Outline
set width [um [$core dx]]
set height [um [$core dy]]
judge outline [expr {$width > $height && abs($width / $height - $core_aspect) <= 0.03 * $core_aspect}] \
    [format "core %.2f x %.2f um, aspect %.3f, long edge south" $width $height [expr {$width / $height}]]

# Utilization of cells, taps and macros over the core
set area 0.0
foreach inst [concat $cells $macros] {
    if {[string match FILL* [[$inst getMaster] getName]] || [string match DECAP* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set area [expr {$area + [um [$box getDX]] * [um [$box getDY]]}]
}
set utilization [expr {$area / ($width * $height)}]
judge utilization [expr {$utilization >= $core_utilization - 0.01 && $utilization <= $max_utilization}] \
    [format "%.1f%% (sized for %.0f%%, at most %.0f%%)" [expr {100 * $utilization}] [expr {100 * $core_utilization}] [expr {100 * $max_utilization}]]

# Every cell placed
set unplaced 0
foreach inst [concat $cells $macros] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
judge placed [expr {$unplaced == 0}] "$unplaced instances unplaced"

# Macros: count, orientation, core, halo and pin-side channel
set counts {fakeregfile_128x64 0 fakeregfile_64x64 0}
foreach inst $macros {
    dict incr counts [[$inst getMaster] getName]
}
judge macro_count [expr {[dict get $counts fakeregfile_128x64] == 12 && [dict get $counts fakeregfile_64x64] == 5 && [dict size $counts] == 2}] "found $counts, 12 and 5 expected"

set halo [expr {round($macro_halo * $unit)}]
set channel [expr {round($min_pin_channel * $unit)}]
foreach inst $macros {
    set name [$inst getName]
    set orient [$inst getOrient]
    judge orientation/$name [expr {$orient in {R0 MY}}] $orient
    set box [$inst getBBox]
    judge core/$name [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] \
        [format "(%.3f %.3f) (%.3f %.3f)" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    set own [$inst getHalo]
    judge halo/$name [expr {$own ne "NULL" && [$own xMin] >= $halo && [$own yMin] >= $halo && [$own xMax] >= $halo && [$own yMax] >= $halo}] \
        [expr {$own eq "NULL" ? "none" : [format "%.2f %.2f %.2f %.2f um" [um [$own xMin]] [um [$own yMin]] [um [$own xMax]] [um [$own yMax]]]}]

    # Keep-out of the halo
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    set intruders {}
    foreach cell $cells {
        set cb [$cell getBBox]
        if {[$cb xMin] < $x1 && [$cb xMax] > $x0 && [$cb yMin] < $y1 && [$cb yMax] > $y0} {
            lappend intruders [$cell getName]
        }
    }
    judge keepout/$name [expr {[llength $intruders] == 0}] "[llength $intruders] cells inside the halo [lrange $intruders 0 2]"

    # Pins on the west edge in R0, on the east edge in MY
    if {$orient eq "MY"} {
        set cx0 [$box xMax]
        set cx1 [expr {[$box xMax] + $channel}]
    } else {
        set cx0 [expr {[$box xMin] - $channel}]
        set cx1 [$box xMin]
    }
    set blocked [expr {$cx0 < [$core xMin] || $cx1 > [$core xMax]}]
    foreach other $macros {
        if {$other eq $inst} continue
        set ob [$other getBBox]
        if {[$ob xMin] < $cx1 && [$ob xMax] > $cx0 && [$ob yMin] < [$box yMax] && [$ob yMax] > [$box yMin]} {
            set blocked 1
        }
    }
    judge channel/$name [expr {!$blocked}] [format "%.1f um free in front of the pins" $min_pin_channel]
}

# Pin sides
proc edge_of {bterm} {
    global die
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
        return none
    }
    set box [[lindex $pins 0] getBBox]
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    return inside
}

proc centre_x {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    expr {([$box xMin] + [$box xMax]) / 2}
}

set sides {
    media_ south desc_ west cpl_ west wnotify_ west axil_ north scan_ east test_mode east
    clk north rst_n north ctl_clk north ctl_rst_n north
}
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set misplaced {}
set layer_faults {}
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    set supply [expr {$net ne "NULL" && [$net getSigType] in {POWER GROUND}}]
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set level [[$box getTechLayer] getRoutingLevel]
            if {$supply ? [[$box getTechLayer] getName] ne $supply_pin_layer : $level > $top_level} {
                lappend layer_faults "$name on [[$box getTechLayer] getName]"
            }
        }
    }
    if {$supply} continue
    set want ""
    foreach {prefix side} $sides {
        if {[string match $prefix* $name] && ($prefix ne "clk" || $name eq "clk")} {
            set want $side
            break
        }
    }
    set edge [edge_of $bterm]
    if {$want eq "" || $edge ne $want} {
        lappend misplaced "$name $edge"
        continue
    }
    if {[string match media_in_* $name] && [centre_x $bterm] > $middle} {
        lappend misplaced "$name east half"
    }
    if {[string match media_out_* $name] && [centre_x $bterm] < $middle} {
        lappend misplaced "$name west half"
    }
    if {$name in {clk rst_n ctl_clk ctl_rst_n} && abs([centre_x $bterm] - $middle) > $clock_span * $unit} {
        lappend misplaced "$name off centre"
    }
}
judge pin_sides [expr {[llength $misplaced] == 0}] "[llength $misplaced] ports off their edge [lrange $misplaced 0 4]"
judge pin_layers [expr {[llength $layer_faults] == 0}] "[llength $layer_faults] pins on wrong layers [lrange $layer_faults 0 4]"

# Media bit order west to east, handshakes between bits 127 and 128
foreach group {in out} {
    set order {}
    for {set i 0} {$i < 128} {incr i} {
        lappend order "media_${group}_data\[$i\]"
    }
    lappend order media_${group}_valid media_${group}_last media_${group}_ready
    for {set i 128} {$i < 256} {incr i} {
        lappend order "media_${group}_data\[$i\]"
    }
    set last -1
    set sorted 1
    foreach name $order {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
            set sorted 0
            break
        }
        set x [centre_x $bterm]
        if {$x <= $last} {
            set sorted 0
            break
        }
        set last $x
    }
    judge media_${group}_order $sorted "bits west to east, handshakes at the centre"
}

# Routing layers of the flow and of any wires in the layout
judge signal_layers [expr {[lindex [split $signal_layers -] end] eq $top_signal_layer}] "signals on $signal_layers, top $top_signal_layer"
set high_wires 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {[$decoder getLayer] ne "NULL" && [[$decoder getLayer] getRoutingLevel] > $top_level} {
            incr high_wires
            break
        }
    }
}
judge wire_layers [expr {$high_wires == 0}] "$high_wires signal nets above $top_signal_layer"

# Scan chains
proc is_scan {inst} {
    regexp {^SDF[HL]x} [[$inst getMaster] getName]
}
proc is_repeater {inst} {
    regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]
}

# Loads of a net behind buffers and inverters: scan inputs, and ports
proc scan_loads {net} {
    set found {}
    set todo [list $net]
    while {[llength $todo]} {
        set todo [lassign $todo net]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_scan $inst] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[is_repeater $inst]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend todo [$out getNet]
                    }
                }
            }
        }
    }
    return $found
}

array set root_of {}
proc clock_root {net} {
    global root_of
    set seen {}
    while {![info exists root_of([$net getName])]} {
        lappend seen [$net getName]
        set ports [$net getBTerms]
        if {[llength $ports]} {
            set root_of([$net getName]) [[lindex $ports 0] getName]
            break
        }
        set next ""
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            foreach input [[$iterm getInst] getITerms] {
                if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK} && [$input getNet] ne "NULL"} {
                    set next [$input getNet]
                }
            }
        }
        if {$next eq ""} {
            set root_of([$net getName]) none
            break
        }
        set net $next
    }
    foreach name $seen {
        set root_of($name) $root_of([$net getName])
    }
    return $root_of([$net getName])
}

set plain_flops 0
set scan_flops 0
foreach inst $cells {
    if {[is_scan $inst]} {
        incr scan_flops
    } elseif {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
        incr plain_flops
    }
}
judge full_scan [expr {$plain_flops == 0}] "$scan_flops scan flops, $plain_flops without scan"

set stitched 0
set chains_found 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set input [$block findBTerm "scan_in\[$chain\]"]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        judge chain/$chain 0 "scan_in\[$chain\] drives nothing"
        continue
    }
    set net [$input getNet]
    set flops {}
    set domains {}
    set end ""
    set fault ""
    while {1} {
        set loads [scan_loads $net]
        set ports [lsearch -all -inline -index 0 $loads port]
        set next [lsearch -all -inline -index 0 $loads flop]
        if {[llength $next] > 1} {
            set fault "fans out to [llength $next] scan inputs"
            break
        }
        if {[llength $next] == 1} {
            if {[llength $flops] > $scan_flops} {
                set fault "loops"
                break
            }
            set flop [lindex $next 0 1]
            lappend flops $flop
            set root [clock_root [[$flop findITerm CLK] getNet]]
            if {$root ni $domains} {
                lappend domains $root
            }
            set net [[$flop findITerm QN] getNet]
            if {$net eq "NULL"} {
                set fault "ends at [$flop getName] with QN open"
                break
            }
            continue
        }
        # The last register's output can also drive a functional port
        set end [lindex $ports 0 1]
        if {"scan_out\[$chain\]" in [lmap port $ports {lindex $port 1}]} {
            set end "scan_out\[$chain\]"
        }
        break
    }
    incr stitched [llength $flops]
    if {$fault eq "" && $end ne "scan_out\[$chain\]"} {
        set fault "ends at [expr {$end eq {} ? {no port} : $end}]"
    }
    if {$fault eq "" && [llength $domains] != 1} {
        set fault "mixes clocks $domains"
    }
    set want [expr {$chain == $control_chain ? "ctl_clk" : "clk"}]
    if {$fault eq "" && $domains ne $want} {
        set fault "runs on $domains, not $want"
    }
    if {$fault eq "" && [regexp -nocase $synchronizer_pattern [[lindex $flops end] getName]]} {
        set fault "ends on synchronizer stage [[lindex $flops end] getName]"
    }
    if {$fault eq ""} {
        incr chains_found
    }
    judge chain/$chain [expr {$fault eq ""}] "[llength $flops] flops on $domains [expr {$fault eq {} ? {} : $fault}]"
}
judge chains [expr {$chains_found == $scan_chains && $stitched == $scan_flops}] "$chains_found of $scan_chains chains whole, $stitched of $scan_flops scan flops stitched"

puts "check_floorplan: $passed passed, $failed failed"
exit [expr {$failed > 0}]
