# Detailed route of the nets that the ECO changed
# The router loads every sound wire of the start layout and routes the nets without one.
source [file join [file dirname [info script]] eco_common.tcl]
load_eco_stage $results/20_eco_edit.odb

detailed_route -output_drc $results/21_eco_route_drc.rpt -verbose 1
save_stage 21_eco_route

# Extraction comes after saving, since it drops the router's patches
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/$extraction_rules -allow_connection_faults
write_spef $results/21_eco_route.spef
read_spef $results/21_eco_route.spef
report_stage 21_eco_route $results/21_eco_route_drc.rpt
