# Settings of level pce_eco, release 1.4, where they differ from level pce's, by stage

# Floorplan
# Release 1.4 drops into release 1.2's outline: core 247.860 x 165.510 um inside the 1.08 um margin.
set fixed_core_rows 613
set fixed_core_sites 4590

# Pins
# Every pin stands where release 1.2 has it, as the committed pin order gives it. The pin placer's pins, on the
# west and north edges, are 84 nm deep.
set pin_order_document doc/pin_order.rst
set placer_pin_groups {desc_* cpl_* wnotify_* axil_*}
set placer_pin_depth 0.084
