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
