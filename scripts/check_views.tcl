# Agreement of the hand-off views: abstract against layout, timing models against netlist, and each mode in a timing session
# VIEW_PART is "files" for the abstract, netlist and timing models, or a mode name for a timing session of that mode.
set views $::env(VIEWS_DIR)
set part $::env(VIEW_PART)
set corners $::env(VIEW_CORNERS)
set design pce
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

proc finish {} {
    global passed failed
    puts "$passed passed, $failed failed"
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

proc missing_files {files} {
    set missing {}
    foreach file $files {
        if {![file readable $file]} {
            lappend missing $file
        }
    }
    judge inputs_$::part [expr {[llength $missing] == 0}] [expr {[llength $missing] ? "missing [some $missing]" : "[llength $files] files found"}]
    return [llength $missing]
}

# Edge of a rectangle on an outline of the given width and height, in um
proc edge {box width height} {
    lassign $box x0 y0 x1 y1
    set tolerance 0.0005
    if {abs($y0) < $tolerance} { return south }
    if {abs($y1 - $height) < $tolerance} { return north }
    if {abs($x0) < $tolerance} { return west }
    if {abs($x1 - $width) < $tolerance} { return east }
    return inside
}

# Pin shapes as a sorted list of "edge layer x y" with the centre in um
proc shapes {boxes width height} {
    set found {}
    foreach {layer box} $boxes {
        lassign $box x0 y0 x1 y1
        lappend found [format "%s %s %.3f %.3f" [edge $box $width $height] $layer [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
    }
    return [lsort $found]
}

# Pins of the DEF: name -> {direction {layer box ...}}, boxes in um on the die
proc read_def_pins {path} {
    global def_width def_height
    set unit ""
    set pins {}
    set unparsed {}
    set inside 0
    set channel [open $path]
    while {[gets $channel line] >= 0} {
        set line [string trim $line]
        if {!$inside} {
            if {[regexp {^UNITS DISTANCE MICRONS (\d+) ;} $line -> unit]} continue
            if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $line -> x0 y0 x1 y1]} {
                set def_width [expr {double($x1 - $x0) / $unit}]
                set def_height [expr {double($y1 - $y0) / $unit}]
                continue
            }
            if {[regexp {^PINS \d+ ;} $line]} {
                set inside 1
            }
            continue
        }
        if {$line eq "END PINS"} {
            set inside 2
            break
        } elseif {[regexp {^- (\S+) \+ NET \S+ (?:\+ SPECIAL )?\+ DIRECTION (\S+) \+ USE \S+$} $line -> name direction]} {
            set name [string map {\\ ""} $name]
            dict set pins $name [list [string tolower $direction] {}]
            set rects {}
        } elseif {$line eq "+ PORT"} {
            set rects {}
        } elseif {[regexp {^\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)$} $line -> layer x0 y0 x1 y1]} {
            lappend rects [list $layer $x0 $y0 $x1 $y1]
        } elseif {[regexp {^\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;?$} $line -> x y orient]} {
            set boxes [lindex [dict get $pins $name] 1]
            foreach rect $rects {
                lassign $rect layer x0 y0 x1 y1
                set corners_out {}
                foreach {px py} [list $x0 $y0 $x1 $y1] {
                    switch $orient {
                        N  { set point [list $px $py] }
                        S  { set point [list [expr {-$px}] [expr {-$py}]] }
                        E  { set point [list [expr {-$py}] $px] }
                        W  { set point [list $py [expr {-$px}]] }
                        FN { set point [list [expr {-$px}] $py] }
                        FS { set point [list $px [expr {-$py}]] }
                        FE { set point [list $py $px] }
                        FW { set point [list [expr {-$py}] [expr {-$px}]] }
                        default { lappend unparsed "orientation $orient of $name" }
                    }
                    lappend corners_out [expr {double([lindex $point 0] + $x) / $unit}] [expr {double([lindex $point 1] + $y) / $unit}]
                }
                lassign $corners_out ax ay bx by
                lappend boxes $layer [list [expr {min($ax, $bx)}] [expr {min($ay, $by)}] [expr {max($ax, $bx)}] [expr {max($ay, $by)}]]
            }
            dict set pins $name [list [lindex [dict get $pins $name] 0] $boxes]
        } else {
            lappend unparsed $line
        }
    }
    close $channel
    if {$inside != 2 || $unit eq ""} {
        lappend unparsed "no complete PINS section or UNITS in $path"
    }
    return [list $pins $unparsed]
}

# Pins of the LEF macro: name -> {direction {layer box ...}}, boxes in um on the macro
proc read_lef_pins {path macro} {
    global lef_width lef_height
    set pins {}
    set unparsed {}
    set origin {0 0}
    set state outside
    set channel [open $path]
    while {[gets $channel line] >= 0} {
        set line [string trim $line]
        if {$line eq "" || [string match #* $line]} continue
        switch $state {
            outside {
                if {$line eq "MACRO $macro"} {
                    set state macro
                }
            }
            macro {
                if {[regexp {^SIZE (\S+) BY (\S+) ;$} $line -> lef_width lef_height]} {
                } elseif {[regexp {^ORIGIN (\S+) (\S+) ;$} $line -> ox oy]} {
                    set origin [list $ox $oy]
                } elseif {[regexp {^PIN (\S+)$} $line -> name]} {
                    dict set pins $name [list "" {}]
                    set state pin
                } elseif {$line eq "OBS"} {
                    set state obstruction
                } elseif {$line eq "END $macro"} {
                    set state done
                } elseif {![regexp {^(CLASS|FOREIGN|SYMMETRY|SITE) } $line]} {
                    lappend unparsed $line
                }
            }
            pin {
                if {[regexp {^DIRECTION (\S+) ;$} $line -> direction]} {
                    dict set pins $name [list [string tolower $direction] [lindex [dict get $pins $name] 1]]
                } elseif {[regexp {^LAYER (\S+) ;$} $line -> layer]} {
                } elseif {[regexp {^RECT\s+(\S+) (\S+) (\S+) (\S+) ;$} $line -> x0 y0 x1 y1]} {
                    lassign $origin ox oy
                    set boxes [lindex [dict get $pins $name] 1]
                    lappend boxes $layer [list [expr {$x0 + $ox}] [expr {$y0 + $oy}] [expr {$x1 + $ox}] [expr {$y1 + $oy}]]
                    dict set pins $name [list [lindex [dict get $pins $name] 0] $boxes]
                } elseif {$line eq "END $name"} {
                    set state macro
                } elseif {![regexp {^(USE \S+|SHAPE \S+|PORT|END|ANTENNA\S* .*)( ;)?$} $line]} {
                    lappend unparsed $line
                }
            }
            obstruction {
                if {$line eq "END"} {
                    set state macro
                } elseif {![regexp {^(LAYER \S+|RECT .*) ;$} $line]} {
                    lappend unparsed $line
                }
            }
        }
    }
    close $channel
    if {$state ne "done"} {
        lappend unparsed "no complete MACRO $macro in $path"
    }
    return [list $pins $unparsed]
}

# Ports of the netlist's top module: name -> {direction width from to}
proc read_netlist_ports {path module} {
    set ports {}
    set unparsed {}
    set cells {}
    set state outside
    set channel [open $path]
    while {[gets $channel line] >= 0} {
        set line [string trim $line]
        if {$line eq "" || [string match //* $line]} continue
        switch $state {
            outside {
                if {[regexp "^module $module \\(" $line]} {
                    set state header
                }
            }
            header {
                if {[string match {*);} $line]} {
                    set state declarations
                } elseif {![regexp {^\S+,$} $line]} {
                    lappend unparsed $line
                }
            }
            declarations {
                if {[regexp {^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);$} $line -> direction from to name]} {
                    if {$from eq ""} {
                        dict set ports $name [list $direction 1 "" ""]
                    } else {
                        dict set ports $name [list $direction [expr {abs($from - $to) + 1}] $from $to]
                    }
                } elseif {[regexp {^(wire|supply0|supply1)\s} $line]} {
                } elseif {[regexp {^([A-Za-z_][A-Za-z0-9_]*)\s+(\S+)\s+\(} $line -> master]} {
                    dict incr cells $master
                } elseif {$line eq "endmodule"} {
                    set state done
                }
            }
        }
    }
    close $channel
    if {$state ne "done"} {
        lappend unparsed "no complete module $module in $path"
    }
    return [list $ports $cells $unparsed]
}

# Pins of the Liberty cell: name -> {direction width from to}
proc read_liberty_pins {path cell} {
    set types {}
    set pins {}
    set unparsed {}
    set depth 0
    set cell_depth -1
    set group ""
    set type ""
    set channel [open $path]
    while {[gets $channel line] >= 0} {
        regsub -all {/\*.*?\*/} $line "" line
        set line [string trim $line]
        if {[regexp {^type\s*\(\s*"?([^")]+)"?\s*\)\s*\{$} $line -> type]} {
            dict set types $type {}
        } elseif {$type ne "" && [regexp {^(bit_width|bit_from|bit_to)\s*:\s*(\d+)\s*;$} $line -> key value]} {
            dict set types $type $key $value
        } elseif {[regexp {^cell\s*\(\s*"?([^")]+)"?\s*\)\s*\{$} $line -> name] && $name eq $cell} {
            set cell_depth [expr {$depth + 1}]
        } elseif {$depth == $cell_depth && [regexp {^(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)\s*\{$} $line -> kind group]} {
            dict set pins $group [list "" [expr {$kind eq "pin" ? "scalar" : ""}]]
        } elseif {$depth == $cell_depth + 1 && $group ne "" && [regexp {^direction\s*:\s*(\S+)\s*;$} $line -> direction]} {
            dict set pins $group [list $direction [lindex [dict get $pins $group] 1]]
        } elseif {$depth == $cell_depth + 1 && $group ne "" && [regexp {^bus_type\s*:\s*"?([^";]+)"?\s*;$} $line -> bus_type]} {
            dict set pins $group [list [lindex [dict get $pins $group] 0] $bus_type]
        }
        set opened [regexp -all {\{} $line]
        set closed [regexp -all {\}} $line]
        set depth [expr {$depth + $opened - $closed}]
        if {$closed && $depth == 1} {
            set type ""
        }
        if {$closed && $depth < $cell_depth + 1} {
            set group ""
        }
        if {$depth < 0} {
            lappend unparsed "unbalanced braces at: $line"
            set depth 0
        }
    }
    close $channel
    if {$depth != 0} {
        lappend unparsed "unbalanced braces at the end of $path"
    }
    if {$cell_depth < 0} {
        lappend unparsed "no cell $cell in $path"
    }
    set result {}
    dict for {name pin} $pins {
        lassign $pin direction kind
        if {$direction eq ""} {
            lappend unparsed "pin $name has no direction"
        }
        if {$kind eq "scalar"} {
            dict set result $name [list $direction 1 "" ""]
        } elseif {[dict exists $types $kind bit_width]} {
            set bus [dict get $types $kind]
            dict set result $name [list $direction [dict get $bus bit_width] [dict get $bus bit_from] [dict get $bus bit_to]]
        } else {
            lappend unparsed "bus $name has no known bus_type"
        }
    }
    return [list $result $unparsed]
}

if {$part eq "files"} {
    set def_file $::env(VIEW_DEF)
    set lef_file $views/$design.lef
    set netlist_file $views/$design.v
    set libraries [lmap corner $corners {string cat $views/$corner/$design.lib}]
    if {[missing_files [concat $def_file $lef_file $netlist_file $libraries]]} {
        finish
    }

    # Abstract against the layout
    lassign [read_def_pins $def_file] def_pins def_unparsed
    lassign [read_lef_pins $lef_file $design] lef_pins lef_unparsed
    judge def_parsed [expr {[llength $def_unparsed] == 0}] [expr {[llength $def_unparsed] ? "unparsed: [some $def_unparsed 3]" : "[dict size $def_pins] pins in $def_file"}]
    judge lef_parsed [expr {[llength $lef_unparsed] == 0}] [expr {[llength $lef_unparsed] ? "unparsed: [some $lef_unparsed 3]" : "[dict size $lef_pins] pins in $lef_file"}]
    if {[llength $def_unparsed] || [llength $lef_unparsed]} {
        finish
    }
    judge lef_size [expr {abs($lef_width - $def_width) < 0.0005 && abs($lef_height - $def_height) < 0.0005}] \
        "LEF $lef_width x $lef_height um, DEF die $def_width x $def_height um"

    set only_def {}
    foreach name [lsort [dict keys $def_pins]] {
        if {![dict exists $lef_pins $name]} {
            lappend only_def $name
        }
    }
    set only_lef {}
    foreach name [lsort [dict keys $lef_pins]] {
        if {![dict exists $def_pins $name]} {
            lappend only_lef $name
        }
    }
    judge lef_pin_set [expr {[llength $only_def] == 0 && [llength $only_lef] == 0}] \
        [expr {[llength $only_def] || [llength $only_lef] ? "only in DEF: [some $only_def], only in LEF: [some $only_lef]" : "the same [dict size $lef_pins] pins in LEF and DEF"}]

    set differ {}
    set by_edge {}
    foreach name [lsort [dict keys $def_pins]] {
        if {![dict exists $lef_pins $name]} continue
        lassign [dict get $def_pins $name] def_direction def_boxes
        lassign [dict get $lef_pins $name] lef_direction lef_boxes
        set def_shapes [shapes $def_boxes $def_width $def_height]
        set lef_shapes [shapes $lef_boxes $lef_width $lef_height]
        if {$def_direction ne $lef_direction || $def_shapes ne $lef_shapes || [llength $def_shapes] == 0} {
            lappend differ "$name (DEF $def_direction [lindex $def_shapes 0], LEF $lef_direction [lindex $lef_shapes 0])"
        }
        foreach shape $def_shapes {
            dict incr by_edge [lindex $shape 0]
        }
    }
    judge lef_pins [expr {[llength $differ] == 0}] \
        [expr {[llength $differ] ? "[llength $differ] pins differ in direction, edge, layer or centre: [some $differ 3]" : "every pin agrees in direction, edge, layer and centre, shapes by edge: $by_edge"}]

    # Netlist: no fill, taps or supplies
    lassign [read_netlist_ports $netlist_file $design] ports cells netlist_unparsed
    judge netlist_parsed [expr {[llength $netlist_unparsed] == 0}] \
        [expr {[llength $netlist_unparsed] ? "unparsed: [some $netlist_unparsed 3]" : "[dict size $ports] ports, [tcl::mathop::+ 0 {*}[dict values $cells]] instances"}]
    set physical [lsearch -all -inline -regexp [dict keys $cells] {^(FILLER|TAPCELL|DECAP)}]
    set supplies [lsearch -all -inline -regexp [dict keys $ports] {^(VDD|VSS)$}]
    judge netlist_cells [expr {[llength $physical] == 0 && [llength $supplies] == 0 && [dict size $cells] > 0}] \
        "fill, tap or decap masters: [expr {[llength $physical] ? [some $physical] : {none}}], supply ports: [expr {[llength $supplies] ? $supplies : {none}}]"

    # Timing model of each corner against the netlist's ports
    foreach corner $corners {
        lassign [read_liberty_pins $views/$corner/$design.lib $design] lib_pins lib_unparsed
        if {[llength $lib_unparsed]} {
            judge liberty_$corner 0 "unparsed: [some $lib_unparsed 3]"
            continue
        }
        set differ {}
        foreach name [lsort [dict keys $ports]] {
            if {![dict exists $lib_pins $name]} {
                lappend differ "$name missing"
            } elseif {[dict get $lib_pins $name] ne [dict get $ports $name]} {
                lappend differ "$name ([dict get $lib_pins $name] against [dict get $ports $name])"
            }
        }
        foreach name [lsort [dict keys $lib_pins]] {
            if {![dict exists $ports $name]} {
                lappend differ "$name not in the netlist"
            }
        }
        judge liberty_$corner [expr {[llength $differ] == 0}] \
            [expr {[llength $differ] ? "[llength $differ] pins differ: [some $differ 3]" : "[dict size $lib_pins] pins and buses agree with the netlist in name, direction and width"}]
    }
    finish
}

# Timing session of one mode: netlist, every corner's cell libraries and parasitics, and the mode's constraints
set mode $part
set sdc_file $views/${design}_$mode.sdc
set spef_files [lmap corner $corners {string cat $views/$corner/$design.spef}]
set library_files [dict create slow $::env(LIB_FILES) typical $::env(TYPICAL_LIB_FILES) fast $::env(FAST_LIB_FILES)]
if {[missing_files [concat $views/$design.v $sdc_file $spef_files]]} {
    finish
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
# The kit's clock gate enables its clock arc by a condition on ENA and SE, and the timer drops that arc when SE is
# held at 1, as in shift, which leaves every gated flop untimed. The libraries with the gate are read from copies
# without that condition, so that shift is timed through the open gates.
set gate_condition {        when : "(ENA) + (!ENA * SE)";}
proc without_gate_condition {lib} {
    global gate_condition
    if {![string match *SEQ* [file tail $lib]]} {
        return $lib
    }
    set in [open $lib]
    set text [read $in]
    close $in
    set removed [expr {[llength [split $text \n]] - 1}]
    set text [string map [list "$gate_condition\n" ""] $text]
    set removed [expr {$removed - ([llength [split $text \n]] - 1)}]
    if {$removed == 0} {
        judge ${::mode}_liberty_copy 0 "no clock gate condition found in $lib"
        finish
    }
    set copy [file join $::env(VIEW_SCRATCH) [file tail $lib]]
    set out [open $copy w]
    puts -nonewline $out $text
    close $out
    return $copy
}

define_corners {*}$corners
foreach corner $corners {
    foreach lib [dict get $library_files $corner] {
        read_liberty -corner $corner [without_gate_condition $lib]
    }
}
read_verilog $views/$design.v
link_design $design

# Output of a command, one line a list element, and whether it raised an error
proc run_captured {command} {
    sta::redirect_string_begin
    set status [catch {uplevel #0 $command} message]
    set text [sta::redirect_string_end]
    if {$status} {
        append text "\nerror: $message"
    }
    return [lsearch -all -inline -not -exact [split $text \n] ""]
}

# Constraints: any warning, such as an object not found, or error fails
set lines [run_captured [list read_sdc $sdc_file]]
judge ${mode}_sdc [expr {[llength $lines] == 0}] \
    [expr {[llength $lines] ? "[llength $lines] warnings or errors: [some $lines 3]" : "$sdc_file read with every object found"}]

# Parasitics of each corner: every driver with a load annotated
foreach corner $corners {
    set lines [run_captured [list read_spef -name $corner -corner $corner $views/$corner/$design.spef]]
    if {[llength $lines]} {
        judge ${mode}_spef_$corner 0 "[llength $lines] warnings or errors reading it: [some $lines 3]"
        continue
    }
    set unannotated {}
    set dangling 0
    set partial {}
    set unparsed {}
    set counts {}
    set list ""
    foreach line [run_captured [list report_parasitic_annotation -name $corner -report_unannotated]] {
        if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
            dict set counts unannotated $count
            set list unannotated
        } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
            dict set counts partial $count
            set list partial
        } elseif {$list ne "" && [regexp {^\s+(\S+)$} $line -> name]} {
            set pin [get_pins -quiet $name]
            if {$pin eq ""} {
                set pin [get_ports -quiet $name]
            }
            set loads 0
            if {$list eq "unannotated" && $pin ne ""} {
                foreach net [get_nets -quiet -of_objects $pin] {
                    incr loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
                }
            }
            if {$list eq "partial"} {
                lappend partial $name
            } elseif {$pin ne "" && $loads == 0} {
                incr dangling
            } else {
                lappend unannotated $name
            }
        } else {
            lappend unparsed $line
        }
    }
    set complete [expr {[dict exists $counts unannotated] && [dict exists $counts partial] \
        && [dict get $counts unannotated] == [llength $unannotated] + $dangling && [dict get $counts partial] == [llength $partial]}]
    if {[llength $unparsed] || !$complete} {
        judge ${mode}_spef_$corner 0 "report of annotation not understood: [some [concat $unparsed [list counts $counts]] 3]"
    } else {
        judge ${mode}_spef_$corner [expr {[llength $unannotated] == 0 && [llength $partial] == 0}] \
            "[llength $unannotated] drivers with loads unannotated[expr {[llength $unannotated] ? " ([some $unannotated 3])" : ""}], [llength $partial] partly annotated[expr {[llength $partial] ? " ([some $partial 3])" : ""}], $dangling outputs without a load left out"
    }
}

# Unconstrained endpoints
# A generated clock on a port has no path from its master inside the block, so that warning is only noted.
set unconstrained {}
set unparsed {}
set count ""
foreach line [run_captured {check_setup -verbose -unconstrained_endpoints}] {
    if {[regexp {^Warning: There (?:are|is) (\d+) unconstrained endpoints?\.$} $line -> count]} {
    } elseif {$count ne "" && [regexp {^\s+(\S+)$} $line -> name]} {
        lappend unconstrained $name
    } elseif {[regexp {^\[WARNING STA-1062\] generated clock (\S+)} $line -> clock]} {
        puts "note ${mode}_unconstrained: $clock has no path from its master clock in the block"
    } else {
        lappend unparsed $line
    }
}
if {[llength $unparsed] || ($count ne "" && $count != [llength $unconstrained])} {
    judge ${mode}_unconstrained 0 "report of unconstrained endpoints not understood: [some [concat $unparsed [list count $count]] 3]"
} else {
    judge ${mode}_unconstrained [expr {[llength $unconstrained] == 0}] \
        [expr {[llength $unconstrained] ? "[llength $unconstrained] unconstrained endpoints: [some $unconstrained 3]" : "no unconstrained endpoint"}]
}
finish
