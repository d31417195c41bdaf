Clock tree to GDS on the cut design
===================================

The RTL was cut to about half its size after the routed runs above. ``make gds`` then rebuilt the block from
synthesis with no change to the stages: 100,411 cells in synthesis, 108,634 after placement on a die of 250.0 x
167.7 um, 123,780 routed. The whole chain from the RTL to the GDS and the picture took 7.3 minutes.

=============================== ============ ============ ============ ============
Figure (flow's constraints)     clock tree   global route detail route final
=============================== ============ ============ ============ ============
setup WNS, slow (ps)            1.7          27.7         32.3         32.3
worst hold, fast (ps)           5.4          5.7          6.1          6.1
overflow (tracks)                            27
router markers                                            0            0
cells                           121,659      123,780      123,780      123,780
utilization (%)                 62.9         63.4         63.4         63.4
=============================== ============ ============ ============ ============

ctl_clk took 11 delay stages (clk 296.9 ps, ctl_clk 298.4 ps at SS), and the scan reorder cut the links between
leaves by three quarters again. Hold repair after the tree added 10,309 buffers, as on the full design. The ECO
stage found hold at 6.1 ps, above its 3 ps margin, and changed nothing.

Global route ends 27 tracks over the adjusted capacity, each edge one track over with free tracks beside it. 21 of
them lie at x = 138.5 to 139.7 um, over the pin edge of page banks 2 and 6, where the crossbar's east-west wires
cross the bank column, most of them on M6. Detailed routing closes there without a marker. Lowering the M6
adjustment to 0.10 should take them out. It was not tried, because sign-off was already running on this layout.

Global route without overflow
-----------------------------

Two causes were read from the reports of that run. The 27 edges over capacity lay over the pin side of the page banks,
where the crossbar's wires cross the bank on M6 to drop to its pins, and the clock tree's hold repair had added 10,309
buffers, about two for each padded input, nearly all on flop D and SI inputs (2,488 D and 2,187 SI inputs, 61
register-file pins). Before repair, hold at the fast corner was -42.4 ps on 2,798 endpoints, from the skew and the
5% derate of a tree of about 300 ps.

Three changes followed, each in its own run of global route (cut-grt-2 to cut-grt-5):

- hold repair may use the delay cells HB1 to HB4, which give several buffers' delay in one cell;
- M6 keeps no routing reserve. At 0.05 one edge there was still one track over. M6 has no pins, and detailed routing
  had closed the 23 M6 edges of the first run without a marker;
- after repair the design is routed again in full, and the stage stops if the router writes a congestion report.
  The incremental update after repair left one or two edges over, on M6 or across the M5 strap pair at x = 120 um,
  and its session kept that list of edges, so that even a full route after it reported them again. Repair now runs
  on the first route's parasitics without an incremental session.

=============================== ============ ============
Figure (flow's constraints)     cut-final    cut-final-2
=============================== ============ ============
hold buffers, clock tree        10,309       6,487
hold buffers, global route                   2,835
overflow before detailed route  27           0
setup WNS, slow (ps)            32.3         47.9
worst hold, fast (ps)           6.1          3.7
router markers                  0            0
cells                           123,780      120,925
utilization (%)                 63.4         62.5
=============================== ============ ============

The ECO stage found hold at 3.7 ps, above its 3 ps margin, and changed nothing. Clock tree to GDS took 3 minutes
at 8 threads. The project's own checks on this final layout all passed: scan shift through the 16 chains of the
final netlist, SLVT 2.8%, the floorplan rules with 62.5% utilization, the four-state reset check, and equivalence of
the final netlist with the RTL. The clock report reads a clk latency of 280.7 to 328.1 ps (skew 47.4 ps), ctl_clk
313.1 to 314.1 ps, port-register skew at most 28.3 ps (media output), and every lane-to-bank pair in 4 cycles with
at least 448.9 ps of setup slack (lane 0 to bank 7).
