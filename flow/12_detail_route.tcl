# Detailed route
source [file join [file dirname [info script]] corners.tcl]
load_clocked_stage 11_global_route

detailed_route -output_drc $results/12_detail_route_drc.rpt -verbose 1
save_stage 12_detail_route

# Extraction comes after saving, since it drops the router's patches
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/$extraction_rules -allow_connection_faults
write_spef $results/12_detail_route.spef
read_spef $results/12_detail_route.spef
report_stage 12_detail_route $results/12_detail_route_drc.rpt
