# Settings of the layout stages, by stage

# Floorplan
set core_utilization 0.52
set core_aspect 1.5
set core_margin 1.08
set max_utilization 0.70
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054

# Macro placement
set macro_halo 2.0
set pin_channel 12.0
set min_pin_channel 10.0
set centre_channel 26.0
set south_share 0.62
set media_band 14.0
set macro_grid_x 0.432
set macro_grid_y 2.160

# Pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_width 0.024
set pin_depth 0.192
set pin_track_pitch 0.048
set pin_track_offset 0.012
set clock_span 4.0

# Power grid
set supply_pin_layer M9

# Taps
set tap_distance 25
set tap_reach 30

# Scan
set scan_chains 16
set control_chain 15
set synchronizer_pattern {sync}

# Placement
set place_density 0.62
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7

# Clock tree
# The platform estimates clock wires at 51 ohm/um, but the tree runs on M5 and M6 at 19 and 12, so it is estimated on M5.
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
# Slew and skew in ps at the slow corner, which leaves room under the 60 ps of clock slew allowed at the typical one
set clock_max_slew 50
set clock_max_skew 40
set clock_cluster_size 24
set setup_margin 10
set hold_margin 5
# Setup slack in ps that hold repair must leave on the paths that it pads
set hold_repair_setup_margin 0
set clock_delay_buffer BUFx2_ASAP7_75t_L
# Hold repair at the fast corner padded about 2,500 flop inputs with 10,300 buffers. The delay cells give
# several buffers' delay in one cell, so they are freed for the repairs of the layout.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set clock_balance_tolerance 10

# Global route
# M2 to M4 keep the platform's quarter of their tracks for pin access and vias. M5 to M7 have no pins to reach, and
# their supply straps already count as blockages, so a quarter on top of those overflowed single tracks under the M6 straps.
# M6 then still overflowed by one track on 23 edges over the pin side of the page banks, where wires cross the
# bank to reach its pins, and by one at a twentieth. M6 has no pins, and the detailed router closed those edges
# without a marker, so M6 keeps no reserve. With the denser M7 straps one M4 edge was full where east-west wires
# cross the M5 strap pair at x = 120 um in the crowded media band. M4 has no cell pins, so it keeps a fifth.
# With the denser straps over the register files, the same edge was again one track over (21 of 21 used), where
# the strap pair's via stacks from the M2 rails take M4 tracks; M4 now keeps 15%.
set routing_adjustments {M2 0.25 M3 0.25 M4 0.15 M5 0.15 M6 0.0 M7 0.15}
set macro_pin_block_layer M5
set macro_pin_block_margin 0.012

# Routed design
set extraction_rules rcx_patterns.rules
# The ECO judges hold on its estimate from before its own detailed route. On the layout of signoff-4 one register
# file data input stood at +3.4 ps there, +2.1 ps by the flow's extraction after the route and -0.063 ps by
# sign-off's, so the margin covers that 3.5 ps with room to spare.
set eco_hold_margin 8
# Gaps beside SLVT cells take SLVT fillers, so each flavour has its own.
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Threshold-voltage swap
# Guards in ps that the check in the open timer holds. Setup keeps 5 ps over the 45 ps that func must keep at SS.
# An interface or crossing may lose at most 7 ps of its slack before the swap, which leaves 3 ps to its limit. Hold
# keeps 2 ps over the 5 ps that it must keep at FF.
set vt_check_setup 50.0
set vt_check_class_margin 7.0
set vt_check_hold 7.0
# The router's timer reads setup up to 10 ps better than sign-off on the port paths, so its guard stands 10 ps
# higher. Its hold guard stands 1 ps higher, and lies under the worst hold slack of the filled layout at FF (9.6 ps).
set vt_router_setup_offset 10.0
set vt_router_hold_offset 1.0
