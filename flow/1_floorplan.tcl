# Floorplan: outline from the synthesized area
source [file join [file dirname [info script]] common.tcl]

read_libraries
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
read_constraints

# Synthesized area
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Core of about 3:2, long edge south, in whole rows and sites
# A level that must fit an outline fixed earlier gives its core in rows and sites.
if {[info exists fixed_core_rows]} {
    set rows $fixed_core_rows
    set sites $fixed_core_sites
} else {
    set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
    set rows [expr {int(ceil(sqrt($core_area / $core_aspect) / $row_height))}]
    set sites [expr {int(ceil($core_area / ($rows * $row_height) / $site_width))}]
}
set core_height [expr {$rows * $row_height}]
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set report [open $results/floorplan.txt w]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "core_um %.3f x %.3f" $core_width $core_height]
puts $report [format "die_um %.3f x %.3f" $die_width $die_height]
puts $report [format "utilization_pct %.1f" [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $report

save_stage 1_floorplan
