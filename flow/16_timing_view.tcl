# Timing model and parasitics of the final layout at one corner
# Each corner has a session of its own, because with the slow corner also loaded the fast model carries the slow minimum period.
source [file join [file dirname [info script]] corners.tcl]
set corner $::env(VIEW_CORNER)
set design $::env(DESIGN_NAME)
read_corner_libraries [list $corner]
read_db $::env(FINAL_DATABASE)

# Parasitics
# The kit's extraction rules hold one model, so every corner gets the same wires.
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/$extraction_rules -allow_connection_faults
write_spef $results/$design.spef
read_spef -corner $corner $results/$design.spef

# Timing model
# The constraints come without set_driving_cell, which the model would count into every arc.
set clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
write_timing_model -corner $corner -library_name ${design}_$corner -cell_name $design $results/$design.lib
