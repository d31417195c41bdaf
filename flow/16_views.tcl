# Abstract, netlist and constraints of the final layout
source [file join [file dirname [info script]] common.tcl]
read_libraries
read_db $::env(FINAL_DATABASE)
set design $::env(DESIGN_NAME)

# Abstract
write_abstract_lef -bloat_occupied_layers $results/$design.lef

# Netlist without supplies, fill or taps
write_verilog -remove_cells [concat $fill_cells $::env(TAP_CELL_NAME)] $results/$design.v

# Constraints by mode
# The port budgets name the register nearest the mean clock arrival, so the extracted wires are read first.
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/$extraction_rules -allow_connection_faults -for_timing
set clock_tree_built 1
foreach sdc $::env(MODE_SDC_FILES) {
    set mode [file rootname [file tail $sdc]]
    read_sdc -mode $mode $sdc
    write_sdc -mode $mode $results/${design}_$mode.sdc
}
