# Detailed route
source [file join [file dirname [info script]] corners.tcl]
load_clocked_stage 11_global_route

# Global route from scratch, in a session of its own
# A session keeps the list of edges over capacity from its first route and writes it again after later routes
# that end with none, so the last route before detailed routing runs here. The router writes a congestion report
# only where edges are over capacity, so a report here stops the flow.
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
# The markers of the last stage's route are stored with the layout, and a route that leaves no edge over capacity
# writes those old markers into its report, so they are removed first.
set markers [[ord::get_db_block] findMarkerCategory "Global route"]
if {$markers ne "NULL"} {
    odb::dbMarkerCategory_destroy $markers
}
set report $results/12_global_route_overflow.rpt
file delete $report
global_route -congestion_iterations 100 -congestion_report_file $report -verbose
if {[file exists $report]} {
    set congestion [open $report]
    set overflow [regexp -all {violation type} [read $congestion]]
    close $congestion
    error "global route leaves $overflow gcell edges over capacity, see $report"
}

detailed_route -output_drc $results/12_detail_route_drc.rpt -verbose 1
save_stage 12_detail_route

# Extraction comes after saving, since it drops the router's patches
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/$extraction_rules -allow_connection_faults
write_spef $results/12_detail_route.spef
read_spef $results/12_detail_route.spef
report_stage 12_detail_route $results/12_detail_route_drc.rpt
