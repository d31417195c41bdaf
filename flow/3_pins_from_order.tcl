# Pins where the committed pin order puts them, for a level that drops into an earlier layout
source [file join [file dirname [info script]] common.tcl]
load_stage 2_macros

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]

# Edge, position along it and layer of every pin
set pins {}
set edge ""
set document [open $pin_order_document]
while {[gets $document line] >= 0} {
    if {[regexp {^(South|North|West|East) edge$} $line -> name]} {
        set edge [string tolower $name]
    } elseif {[regexp {^``(\S+)``\s+([-0-9.]+)\s+(M\d)$} $line -> name position layer]} {
        lappend pins [list $name $edge $position $layer]
    }
}
close $document

set signal_ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr signal_ports
    }
}
if {[llength $pins] != $signal_ports} {
    error "$pin_order_document lists [llength $pins] pins, and the netlist has $signal_ports signal ports"
}

# The pin placer gave the pins of its groups a shorter depth, and left them unfixed.
foreach pin $pins {
    lassign $pin name edge position layer
    set depth $pin_depth
    set placed 0
    foreach pattern $placer_pin_groups {
        if {[string match $pattern $name]} {
            set depth $placer_pin_depth
            set placed 1
        }
    }
    switch $edge {
        south {
            set location [list $position [expr {$depth / 2}]]
            set size [list $pin_width $depth]
        }
        north {
            set location [list $position [expr {$die_height - $depth / 2}]]
            set size [list $pin_width $depth]
        }
        west {
            set location [list [expr {$depth / 2}] $position]
            set size [list $depth $pin_width]
        }
        east {
            set location [list [expr {$die_width - $depth / 2}] $position]
            set size [list $depth $pin_width]
        }
        default {
            error "pin $name lies on no edge of $pin_order_document"
        }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    if {$placed} {
        foreach bpin [[$block findBTerm $name] getBPins] {
            $bpin setPlacementStatus PLACED
        }
    }
}

save_stage 3_pins
