# Final layout of the ECO: timing of the new paths on the routed wires, and the checks of the route
source [file join [file dirname [info script]] eco_common.tcl]
load_eco_stage $results/21_eco_route.odb
read_spef $results/21_eco_route.spef

set pins [get_pins -of_objects [get_cells eco_*]]
report_checks -path_delay max -through $pins -group_path_count 4 -corner slow -format full_clock_expanded > $results/22_eco_setup.txt
report_checks -path_delay min -through $pins -group_path_count 4 -corner fast -format full_clock_expanded > $results/22_eco_hold.txt
report_check_types -max_slew -max_capacitance -violators > $results/22_eco_limits.txt

save_stage final
detailed_route -check_only -output_drc $results/final_drc.rpt
report_stage final $results/final_drc.rpt
