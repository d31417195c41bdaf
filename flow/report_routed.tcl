# Timing of a stage after the clock tree in one mode, as sign-off constrains it
source [file join [file dirname [info script]] corners.tcl]

set clock_tree_built 1
read_corner_libraries {slow fast typical}
read_db $results/$::env(TIMING_STAGE).odb
read_sdc $::env(TIMING_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers

# Extracted wires where the stage has them, else global routes, else the placement
if {[info exists ::env(TIMING_SPEF)] && $::env(TIMING_SPEF) ne ""} {
    read_spef $::env(TIMING_SPEF)
} elseif {[catch {estimate_parasitics -global_routing}]} {
    estimate_parasitics -placement
}
report_stage $::env(TIMING_STAGE)_$::env(TIMING_MODE)
