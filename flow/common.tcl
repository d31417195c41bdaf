# Reading, constraints and saving shared by the layout stages

source [file join [file dirname [info script]] settings.tcl]
# A level other than pce changes some settings in a file of its own
if {[info exists ::env(LEVEL_SETTINGS)] && $::env(LEVEL_SETTINGS) ne ""} {
    source $::env(LEVEL_SETTINGS)
}
set_thread_count $::env(NUM_CORES)
set results $::env(RESULTS_DIR)

proc read_libraries {} {
    read_lef $::env(TECH_LEF)
    foreach lef $::env(SC_LEF) {
        read_lef $lef
    }
    foreach lef $::env(ADDITIONAL_LEFS) {
        read_lef $lef
    }
    foreach lib $::env(LIB_FILES) {
        read_liberty $lib
    }
    set_dont_use $::env(DONT_USE_CELLS)
}

# Layout steps repair shift paths along with the functional ones, so scan_en and test_mode are left free here.
# Sign-off's modes hold them by case analysis.
proc read_constraints {} {
    read_sdc $::env(SDC_FILE)
    unset_case_analysis [get_ports {scan_en test_mode}]
    set_input_delay -clock clk -max 200 [get_ports {scan_en test_mode}]
    set_input_delay -clock clk -min 0 [get_ports {scan_en test_mode}]
    source $::env(PLATFORM_DIR)/setRC.tcl
    # M8 and M9 carry only supply, and the platform gives them no resistance
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

proc load_stage {name} {
    read_libraries
    read_db $::results/$name.odb
    read_constraints
}

proc save_stage {name} {
    write_db $::results/$name.odb
    write_def $::results/$name.def
}

proc um {dbu} {
    expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {microns} {
    expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}
