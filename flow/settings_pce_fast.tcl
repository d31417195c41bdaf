# Settings of level pce_fast, the 1.1 GHz speed grade, where they differ from level pce's, by stage

# Floorplan
# The speed grade drops into release 1.2's outline: core 247.860 x 165.510 um inside the 1.08 um margin.
set fixed_core_rows 613
set fixed_core_sites 4590

# Pins
# Every pin stands where release 1.2 has it, as the committed pin order gives it. The pin placer's pins, on the
# west and north edges, are 84 nm deep.
set pin_order_document doc/pin_order.rst
set placer_pin_groups {desc_* cpl_* wnotify_* axil_*}
set placer_pin_depth 0.084

# Clock tree, global route and ECO
# Hold repair padded the media output's ready paths until the router's timer left them no setup slack, and sign-off
# then read +0.1 ps (run fast-2). The router's timer reads setup up to 10 ps better than sign-off on port paths, so
# hold repair keeps 10 ps of setup on the paths that it pads.
set hold_repair_setup_margin 10

# Threshold-voltage swap
# Setup keeps 5 ps over the zero that func must keep at SS at 909 ps. The other guards are level pce's.
set vt_check_setup 5.0
