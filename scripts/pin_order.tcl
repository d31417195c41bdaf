# Pin order of every edge of a DEF, written as doc/pin_order.rst, with the media buses checked against their order
lassign $argv def_path rst_path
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

# Signal pins: name -> {edge layer x y}, centres in um; the supply straps stay apart
set unit ""
set pins {}
set supplies {}
set unparsed {}
set inside 0
set channel [open $def_path]
while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {!$inside} {
        regexp {^UNITS DISTANCE MICRONS (\d+) ;} $line -> unit
        regexp {^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;} $line -> die_x die_y
        if {[regexp {^PINS \d+ ;} $line]} {
            set inside 1
        }
        continue
    }
    if {$line eq "END PINS"} {
        set inside 2
        break
    } elseif {[regexp {^- (\S+) \+ NET \S+ \+ SPECIAL } $line -> name]} {
        lappend supplies $name
        set name ""
    } elseif {[regexp {^- (\S+) \+ NET \S+ \+ DIRECTION \S+ \+ USE SIGNAL$} $line -> name]} {
        set name [string map {\\ ""} $name]
        set shapes {}
    } elseif {$line eq "+ PORT" || [string match {+ LAYER M9 *} $line] || ($name eq "" && [string match {+ FIXED *} $line])} {
    } elseif {[regexp {^\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)$} $line -> layer x0 y0 x1 y1]} {
        lappend shapes [list $layer [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    } elseif {[regexp {^\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;$} $line -> x y] && [llength $shapes] == 1} {
        lassign [lindex $shapes 0] layer dx dy width height
        set x [expr {$x + $dx}]
        set y [expr {$y + $dy}]
        if {$y - $height / 2 == 0} {
            set edge south
        } elseif {$y + $height / 2 == $die_y} {
            set edge north
        } elseif {$x - $width / 2 == 0} {
            set edge west
        } elseif {$x + $width / 2 == $die_x} {
            set edge east
        } else {
            set edge inside
        }
        dict set pins $name [list $edge $layer [expr {double($x) / $unit}] [expr {double($y) / $unit}]]
    } else {
        lappend unparsed $line
    }
}
close $channel
if {$inside != 2 || $unit eq "" || ![info exists die_x]} {
    lappend unparsed "no UNITS, DIEAREA or complete PINS section in $def_path"
}
judge pins_parsed [expr {[llength $unparsed] == 0}] \
    [expr {[llength $unparsed] ? "unparsed: [lrange $unparsed 0 2]" : "[dict size $pins] signal pins, supplies [join $supplies {, }]"}]
if {[llength $unparsed]} {
    puts "$passed passed, $failed failed"
    exit 1
}

set off_edge [dict keys [dict filter $pins script {name pin} {expr {[lindex $pin 0] eq "inside"}}]]
judge pins_on_edges [expr {[llength $off_edge] == 0}] [expr {[llength $off_edge] ? "not on an edge: [lrange $off_edge 0 2]" : "every signal pin on an edge"}]

# Pins of one edge in order, west to east or south to north
proc edge_pins {edge} {
    set along [expr {$edge in {south north} ? 3 : 4}]
    set found {}
    dict for {name pin} $::pins {
        if {[lindex $pin 0] eq $edge} {
            lappend found [list $name {*}$pin]
        }
    }
    return [lsort -real -index $along $found]
}

# Media buses: bit 0 westmost, handshakes between bits 127 and 128, input in the west half and output in the east half
set middle [expr {double($die_x) / $unit / 2}]
set south [lmap pin [edge_pins south] {lindex $pin 0}]
foreach {bus half} {media_in west media_out east} {
    set expected {}
    for {set bit 0} {$bit < 256} {incr bit} {
        if {$bit == 128} {
            lappend expected ${bus}_valid ${bus}_last ${bus}_ready
        }
        lappend expected "${bus}_data\[$bit\]"
    }
    set order [lsearch -all -inline -glob $south ${bus}_*]
    set wrong_half {}
    foreach name $expected {
        if {[dict exists $pins $name]} {
            set x [lindex [dict get $pins $name] 2]
            if {($half eq "west") != ($x < $middle)} {
                lappend wrong_half $name
            }
        }
    }
    set differ 0
    while {$differ < [llength $expected] && [lindex $order $differ] eq [lindex $expected $differ]} {
        incr differ
    }
    set first [lsearch -exact $order [lindex $expected 0]]
    set place [expr {$first < 0 ? "" : [format "%.3f to %.3f um" [lindex [dict get $pins [lindex $order 0]] 2] [lindex [dict get $pins [lindex $order end]] 2]]}]
    judge ${bus}_order [expr {$order eq $expected && [llength $wrong_half] == 0}] \
        [expr {$order eq $expected ? "[llength $order] pins in order in the $half half, $place[expr {[llength $wrong_half] ? ", outside it: [lrange $wrong_half 0 2]" : ""}]" : "not bit 0 west to 255 east with valid, last and ready between bits 127 and 128: place [expr {$differ + 1}] from the west holds [lindex $order $differ], [lindex $expected $differ] expected"}]
}

# Document
set out [open $rst_path w]
puts $out "Pin order of pce"
puts $out "================"
puts $out ""
puts $out "This file is generated by ``scripts/pin_order.tcl`` from the final layout and must not be edited by hand"
puts $out "(``make pin-order`` compares it with the layout)."
puts $out ""
puts $out "The media input bus sits in the west half of the south edge and the media output bus in the east half. Each"
puts $out "bus runs from bit 0 in the west to bit 255 in the east, and its three handshakes (valid, last and ready) lie"
puts $out "at the centre of the group, between bits 127 and 128. Positions are pin centres in um from the south-west"
puts $out "corner of the die, which measures [format %.3f [expr {double($die_x) / $unit}]] x [format %.3f [expr {double($die_y) / $unit}]] um."
puts $out "The supply pins ([join $supplies {, }]) are M9 straps over the whole block and are not listed here."
foreach {edge title axis order} {
    south "South edge" x "west to east"
    north "North edge" x "west to east"
    west "West edge" y "south to north"
    east "East edge" y "south to north"
} {
    set rows [edge_pins $edge]
    puts $out ""
    puts $out $title
    puts $out [string repeat - [string length $title]]
    puts $out ""
    puts $out "[llength $rows] pins from $order."
    puts $out ""
    set rule "[string repeat = 24] [string repeat = 10] ====="
    puts $out $rule
    puts $out [format "%-24s %-10s %s" Pin "$axis (um)" Layer]
    puts $out $rule
    foreach row $rows {
        lassign $row name side layer x y
        puts $out [format "%-24s %10.3f %s" "``$name``" [expr {$axis eq "x" ? $x : $y}] $layer]
    }
    puts $out $rule
}
close $out
judge document [expr {[file size $rst_path] > 0}] "$rst_path written"

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
