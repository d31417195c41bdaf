# Macro placement from the data flow
source [file join [file dirname [info script]] common.tcl]
load_stage 1_floorplan

set block [ord::get_db_block]
set core [$block getCoreArea]
set x0 [um [$core xMin]]
set y0 [um [$core yMin]]
set x1 [um [$core xMax]]
set y1 [um [$core yMax]]

# Macros by master and instance name
proc macro_index {name kind} {
    if {[regexp "${kind}\[^0-9\]*(\[0-9\]+)" $name -> index]} {
        return $index
    }
    return -1
}

array set page {}
array set count_table {}
array set old_dict {}
set new_dict {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq "fakeregfile_128x64"} {
        if {[set index [macro_index $name page_bank]] >= 0} {
            set page($index) $inst
        } elseif {[set index [macro_index $name ct_bank]] >= 0} {
            set count_table($index) $inst
        } else {
            error "macro $name ($master) belongs to no group"
        }
    } elseif {$master eq "fakeregfile_64x64"} {
        if {[set index [macro_index $name dec_lane]] >= 0} {
            set old_dict($index) $inst
        } elseif {[regexp {new_dict|u_dict} $name]} {
            lappend new_dict $inst
        } else {
            error "macro $name ($master) belongs to no group"
        }
    }
}
if {[array size page] != 8 || [array size count_table] != 4 || [array size old_dict] != 4 || [llength $new_dict] != 1} {
    error "expected 8 page banks, 4 count-table banks, 4 old and 1 new dictionary, found [array size page], [array size count_table], [array size old_dict], [llength $new_dict]"
}

set bank_width [um [[$page(0) getMaster] getWidth]]
set bank_height [um [[$page(0) getMaster] getHeight]]
set dict_width [um [[$new_dict getMaster] getWidth]]
set dict_height [um [[$new_dict getMaster] getHeight]]

proc snap {value grid mode} {
    set steps [expr {$value / $grid}]
    switch $mode {
        up { set steps [expr {ceil($steps - 1e-6)}] }
        down { set steps [expr {floor($steps + 1e-6)}] }
        default { set steps [expr {round($steps)}] }
    }
    expr {$steps * $grid}
}

# A facing pair: the left macro is mirrored so that both pin edges face the shared channel between them.
# The pair starts at x (from_west) or ends at x (from_east).
proc place_pair {left right x y width side} {
    global pin_channel macro_grid_x macro_grid_y
    set y [snap $y $macro_grid_y nearest]
    if {$side eq "from_west"} {
        set left_x [snap $x $macro_grid_x up]
        set right_x [snap [expr {$left_x + $width + $pin_channel}] $macro_grid_x up]
    } else {
        set right_x [snap [expr {$x - $width}] $macro_grid_x down]
        set left_x [snap [expr {$right_x - $pin_channel - $width}] $macro_grid_x down]
    }
    place_macro -macro_name [$left getName] -location [list $left_x $y] -orientation MY -exact
    place_macro -macro_name [$right getName] -location [list $right_x $y] -orientation R0 -exact
}

# Page banks: two rows of facing pairs around the crossbar channel at the centre
set pair_width [expr {2 * $bank_width + $pin_channel}]
set rows_height [expr {2 * $bank_height + $centre_channel}]
set south_row_y [expr {$y0 + $south_share * ($y1 - $y0 - $rows_height)}]
set north_row_y [expr {$south_row_y + $bank_height + $centre_channel}]
set middle_x [expr {($x0 + $x1) / 2}]
set west_pair_x [expr {$middle_x - $pin_channel / 2 - $pair_width}]
set east_pair_x [expr {$middle_x + $pin_channel / 2}]
place_pair $page(0) $page(1) $west_pair_x $north_row_y $bank_width from_west
place_pair $page(2) $page(3) $east_pair_x $north_row_y $bank_width from_west
place_pair $page(4) $page(5) $west_pair_x $south_row_y $bank_width from_west
place_pair $page(6) $page(7) $east_pair_x $south_row_y $bank_width from_west

# Old dictionaries: facing pairs on the west edge, level with the bank rows
place_pair $old_dict(0) $old_dict(1) $x0 $north_row_y $dict_width from_west
place_pair $old_dict(2) $old_dict(3) $x0 [expr {$south_row_y + $bank_height - $dict_height}] $dict_width from_west

# Count table: facing pairs on the east edge, level with the bank rows
place_pair $count_table(0) $count_table(1) $x1 $north_row_y $bank_width from_east
place_pair $count_table(2) $count_table(3) $x1 $south_row_y $bank_width from_east

# New dictionary: south band, east of the page banks, pins facing the packer on its west
set packer_x [expr {($east_pair_x + $pair_width + $x1 - $pair_width) / 2}]
place_macro -macro_name [$new_dict getName] \
    -location [list [snap $packer_x $macro_grid_x nearest] [snap [expr {$y0 + $media_band}] $macro_grid_y up]] \
    -orientation R0 -exact

# Halos, fixed places and legality
set halo [dbu $macro_halo]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    odb::dbBox_create $inst $halo $halo $halo $halo
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macro [$inst getName] lies outside the core"
    }
    foreach other $boxes {
        lassign $other name ox0 oy0 ox1 oy1
        if {[$box xMin] < $ox1 + $halo && $ox0 - $halo < [$box xMax] && [$box yMin] < $oy1 + $halo && $oy0 - $halo < [$box yMax]} {
            error "macro [$inst getName] and $name overlap with their halos"
        }
    }
    lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

set report [open $results/macros.txt w]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    puts $report [format "%-40s %-20s %-3s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
}
close $report

save_stage 2_macros
