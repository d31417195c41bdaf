# Loading of the ECO stages, with the functional mode timed as sign-off times it
# The layout stages leave the scan controls free, and the ECO must not read shift paths as functional ones.
source [file join [file dirname [info script]] corners.tcl]

proc load_eco_stage {database} {
    global signal_layers clock_layers
    read_corner_libraries {slow fast}
    read_db $database
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    set_operating_conditions -analysis_type on_chip_variation
    set ::sta_recovery_removal_checks_enabled 1
    set ::sta_gated_clock_checks_enabled 1
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    set_routing_layers -signal $signal_layers -clock $clock_layers
}
