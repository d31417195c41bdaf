# Well taps and end caps
source [file join [file dirname [info script]] common.tcl]
load_stage 4_grid

set tap_master [lindex $::env(TAP_CELL_NAME) 0]
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo
global_connect

save_stage 5_taps
