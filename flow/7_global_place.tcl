# First global placement, ahead of scan stitching
source [file join [file dirname [info script]] common.tcl]
load_stage 6_scan_swap

set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -density $place_density -timing_driven -routability_driven

save_stage 7_global_place
