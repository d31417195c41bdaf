# Fill and the final database
source [file join [file dirname [info script]] corners.tcl]
load_clocked_stage 13_eco
read_spef $results/13_eco.spef

filler_placement $fill_cells
global_connect
check_placement -verbose
save_stage 14_final

detailed_route -check_only -output_drc $results/14_final_drc.rpt
report_stage 14_final $results/14_final_drc.rpt
