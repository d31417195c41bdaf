# Pins by edge, as the port table of the plan gives them
source [file join [file dirname [info script]] common.tcl]
load_stage 2_macros

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]
set middle_x [expr {$die_width / 2}]

proc bus {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

# Pins in the given order, west to east, on tracks of the vertical pin layer
proc place_row {ports from to y} {
    global pin_layer_vertical pin_width pin_depth pin_track_pitch pin_track_offset
    set step [expr {($to - $from) / [llength $ports]}]
    set x [expr {$from + $step / 2}]
    foreach port $ports {
        set track [expr {round(($x - $pin_track_offset) / $pin_track_pitch)}]
        set location [list [expr {$pin_track_offset + $track * $pin_track_pitch}] $y]
        place_pin -pin_name $port -layer $pin_layer_vertical -location $location -pin_size [list $pin_width $pin_depth]
        set x [expr {$x + $step}]
    }
}

# Media: south edge, bit order west to east, handshakes at the centre of each group
set edge_y [expr {$pin_depth / 2}]
set media_in [concat [lrange [bus media_in_data 256] 0 127] {media_in_valid media_in_last media_in_ready} [lrange [bus media_in_data 256] 128 255]]
set media_out [concat [lrange [bus media_out_data 256] 0 127] {media_out_valid media_out_last media_out_ready} [lrange [bus media_out_data 256] 128 255]]
place_row $media_in $core_margin [expr {$middle_x - $core_margin}] $edge_y
place_row $media_out [expr {$middle_x + $core_margin}] [expr {$die_width - $core_margin}] $edge_y

# Clocks and resets: north edge, centre
set top_y [expr {$die_height - $pin_depth / 2}]
place_row {rst_n clk ctl_clk ctl_rst_n} [expr {$middle_x - $clock_span / 2}] [expr {$middle_x + $clock_span / 2}] $top_y

# Edges in front of macros and the clock pins stay free
set halo [dbu $macro_halo]
set west_blocked {}
set east_blocked {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set span [list [um [expr {[$box yMin] - $halo}]] [um [expr {[$box yMax] + $halo}]]]
    if {[$box xMin] - [$die xMin] < 2 * $halo} {
        lappend west_blocked $span
    }
    if {[$die xMax] - [$box xMax] < 2 * $halo} {
        lappend east_blocked $span
    }
}

# Scan: east edge, south to north by chain, each chain's input and output side by side, enables at the centre
proc free_spans {from to blocked} {
    set spans {}
    foreach span [lsort -real -index 0 $blocked] {
        lassign $span low high
        if {$low > $from} {
            lappend spans [list $from $low]
        }
        set from [expr {max($from, $high)}]
    }
    if {$to > $from} {
        lappend spans [list $from $to]
    }
    return $spans
}

set scan_ports {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    if {$chain == $scan_chains / 2} {
        lappend scan_ports scan_en test_mode
    }
    lappend scan_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set spans [free_spans $core_margin [expr {$die_height - $core_margin}] $east_blocked]
set free_length 0.0
foreach span $spans {
    set free_length [expr {$free_length + [lindex $span 1] - [lindex $span 0]}]
}
set step [expr {$free_length / [llength $scan_ports]}]
set east_x [expr {$die_width - $pin_depth / 2}]
set along [expr {$step / 2}]
foreach port $scan_ports {
    set rest $along
    foreach span $spans {
        lassign $span low high
        if {$rest <= $high - $low} {
            set y [expr {$low + $rest}]
            break
        }
        set rest [expr {$rest - ($high - $low)}]
    }
    set track [expr {round(($y - $pin_track_offset) / $pin_track_pitch)}]
    place_pin -pin_name $port -layer $pin_layer_horizontal -location [list $east_x [expr {$pin_track_offset + $track * $pin_track_pitch}]] -pin_size [list $pin_depth $pin_width]
    set along [expr {$along + $step}]
}

# Descriptor, completion and write notify on the west edge, AXI4-Lite on the north edge
set west [concat [bus desc_data 64] desc_valid desc_ready [bus cpl_data 64] cpl_valid cpl_ready [bus wnotify_addr 29] wnotify_valid]
set north [concat [bus axil_awaddr 12] axil_awvalid axil_awready [bus axil_wdata 32] [bus axil_wstrb 4] axil_wvalid axil_wready \
    [bus axil_bresp 2] axil_bvalid axil_bready [bus axil_araddr 12] axil_arvalid axil_arready \
    [bus axil_rdata 32] [bus axil_rresp 2] axil_rvalid axil_rready]
set_io_pin_constraint -pin_names $west -region left:*
set_io_pin_constraint -pin_names $north -region top:*
set exclude_args [list -exclude top:[expr {$middle_x - $clock_span}]-[expr {$middle_x + $clock_span}]]
foreach span $west_blocked {
    lappend exclude_args -exclude left:[lindex $span 0]-[lindex $span 1]
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance $core_margin {*}$exclude_args

# South-edge pin order
set south {}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        if {[$box yMin] == [$die yMin]} {
            lappend south [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [$bterm getName]]
        }
    }
}
set order [open $results/south_pin_order.txt w]
foreach pin [lsort -real -index 0 $south] {
    puts $order [format "%-22s %9.3f" [lindex $pin 1] [lindex $pin 0]]
}
close $order

save_stage 3_pins
