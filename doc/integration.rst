Integration notes
=================

The page recompression engine (``pce``) is a hard block of the memory-tiering controller. It is one flat ASAP7 layout
with 17 register-file macros, clocked by the 1.0 GHz core clock ``clk`` and the 500 MHz control clock ``ctl_clk``.
Compressed pages enter on a 256-bit media input port and leave on a media output port beside it, both on the south
edge. Descriptors, completions and write notifies use the west edge, and the AXI4-Lite register port the north edge.
The controller carries two instances. This note gives what the chip must provide at the block's pins and what the
hand-off contains. Behaviour at the ports and registers is specified in ``doc/interface.rst``.

Outline and pins
----------------

The outline was fixed at the RTL freeze (``runs/rtl_freeze.rst``). It is a rectangle with its long edge south, and the
core sits 1.08 um inside the die on every side.

====== ==================
Figure Value
====== ==================
die    250.02 x 167.67 um
core   247.86 x 165.51 um
====== ==================

``flow/3_pins.tcl`` places the signal pins on M5 on the south and north edges and on M4 on the west and east edges:

===== ===== ============================================ ============================================================
Edge  Layer Ports                                        Placement
===== ===== ============================================ ============================================================
south M5    ``media_in_data``, ``media_in_valid``,       west half, data bits in order from west to east (bit 0
            ``media_in_last``, ``media_in_ready``        westmost), the three handshakes at the centre of the group,
                                                         between bits 127 and 128
south M5    ``media_out_data``, ``media_out_valid``,     east half, in the same order
            ``media_out_last``, ``media_out_ready``
north M5    ``rst_n``, ``clk``, ``ctl_clk``,             at the centre of the edge within 4 um, in this order from
            ``ctl_rst_n``                                west to east
north M5    ``axil_*``                                   spread along the rest of the edge by the pin placer, at
                                                         least 4 um from the centre
west  M4    ``desc_*``, ``cpl_*``, ``wnotify_*``         spread along the edge by the pin placer, clear of the
                                                         stretches in front of the register files at that edge
east  M4    ``scan_in``, ``scan_out``, ``scan_en``,      chains from south to north, each chain's input and output
            ``test_mode``                                side by side, ``scan_en`` and ``test_mode`` between chains 7
                                                         and 8, clear of the stretches in front of the register files
                                                         at that edge
===== ===== ============================================ ============================================================

Every pin's position is listed in ``doc/pin_order.rst``, a generated file. The abstract blocks M1 to M9 over the whole
outline, so no chip wiring passes over the block.

Supplies
--------

The block has one supply pair, and its supply pins are its M9 straps. They run the height of the core, 2.0 um wide,
VDD and VSS in turn 3.6 um apart, so that each net repeats every 7.2 um. The first VSS strap is centred at x = 3.08 um
and the first VDD strap at x = 6.68 um, in block coordinates with the origin at the south-west corner of the die.
The grid below reaches down to the M1 rails, with denser straps over each register file (``flow/4_grid.tcl``,
``runs/grid.rst``).

The grid was sized for micro-bumps, and sign-off feeds it only at the bump positions of ``signoff/pce.toml``:

=== ============================================ ========================
Net Bump columns, x (um)                         Bump rows, y (um)
=== ============================================ ========================
VDD 6.28, 49.48, 92.68, 135.88, 179.08, 222.28   11.0, 54.2, 97.4, 140.6
VSS 24.68, 67.88, 111.08, 154.28, 197.48, 240.68 11.0, 54.2, 97.4, 140.6
=== ============================================ ========================

Columns of one net are 43.2 um apart, six strap pitches, and a VSS column stands 18.4 um east of each VDD column, so
the columns alternate 18.4 and 24.8 um apart. Rows are 43.2 um apart, which gives 24 bumps for each net. Each bump
stands over an M9 strap of its net and feeds it at three points along the 16 um under its pad, at its row and 6 um
north and south of it. The drop figures below hold for a chip grid that feeds the M9 pins at these points, and the
chip's drop down to the bumps adds to the block's.

Power and static drop
---------------------

Power is taken at the typical corner with the activity of the testbench's workload run. For power and drop, sign-off
charges each register file its Liberty power, about 5.5 mW at 1 GHz on its two clock pins, plus the 3 mW that the
requirements give each memory for IR analysis, about 8.5 mW a file in all. Both power figures below include those
added 3 mW. The drop is static, fed from the bump points above, with a limit of 3% of the supply on each rail.

=========================================== ============================================== =========================
Figure                                      Value                                          Run
=========================================== ============================================== =========================
power at TT, workload run                   175.65 mW                                      signoff-7, commit 754b7ad
of it, the 17 register files                144.8 mW                                       signoff-7, commit 754b7ad
of it, the 3 mW added to each register file 51.0 mW                                        signoff-7, commit 754b7ad
static drop on VDD                          1.771% (12.4 mV), worst at the clock pin of    signoff-7, commit 754b7ad
                                            count-table bank 2
static drop on VSS                          1.730% (12.1 mV), worst at the old-dictionary  signoff-7, commit 754b7ad
                                            register file of decode lane 0
=========================================== ============================================== =========================

Leakage and threshold voltage
-----------------------------

The standard cells come in three threshold-voltage flavours of the kit, all with the same footprints and pins. Most
are RVT: the last layout stage swapped every cell whose paths had slack to spare to its RVT twin, and kept LVT or
SLVT only on the paths near the setup limit and in the clock tree, whose buffers and clock gates are all LVT.

============ ======== ========= ======================
Flavour      Cells    Share     Of them in the clock
                                tree and its gates
============ ======== ========= ======================
RVT          110,819  90.2%     none
LVT          11,455   9.3%      4,063
SLVT         529      0.4%      none
============ ======== ========= ======================

Leakage of the standard cells is 476.2 uW at SS (0.63 V, 100 C) and 44.2 uW at TT, against 1,862.8 and 204.3 uW
before the swap (release 1.0). The 17 register files add 2,191.3 uW at every corner, from their one typical view.
Each chip instance of the block therefore leaks about 2.67 mW at SS, or 2.24 mW at TT. These figures come from
``make leakage`` (``scripts/leakage.tcl``), which reads the final layout with OpenSTA's power engine and the
functional constraints' default activity. That engine reads the leakage of every cell but the flops low, by about
14% of the standard-cell total at SS on release 1.0, so take the figures as a lower bound.

The netlist and the timing views are timed with the Liberty files of all three flavours at each corner, and a chip
timing session must read all three too.

Clocks
------

The controller divides ``clk`` by two and brings the result to the ``ctl_clk`` port. At the two ports each rising
edge of ``ctl_clk`` must coincide with a rising edge of ``clk``. The constraints (``constraints/func.sdc``) define
``ctl_clk`` as a clock generated from the ``clk`` port by division by two at the ``ctl_clk`` port. They set no source
latency and no uncertainty or skew between the two clocks, so timing takes both port edges at the same instant. The
uncertainty is 30 ps for setup on ``clk``, 60 ps on ``ctl_clk`` and 10 ps for hold on both.

Inside the block the two trees have about the same latency. Because the two domains exchange register levels in each
cycle, the clock-tree stage puts a chain of delay buffers between the ``ctl_clk`` port and its tree until the mean
latency of its registers is within 10 ps of that of ``clk`` at the slow corner.

The chip must therefore deliver the two edges to the two ports with the same timing, at all corners. Any skew
between the ports comes out of the slack of the paths between the domains. A ``ctl_clk`` edge that arrives later
than the ``clk`` edge by d takes d from the setup slack of the paths from ``ctl_clk`` to ``clk`` and from the hold
slack of the paths from ``clk`` to ``ctl_clk``. An earlier one takes d from the other two. Hold binds first: the
crossings are not reported apart at the fast corner, so the block's worst hold slack of any path bounds them, and
the chip should hold the skew between the two clock ports below that figure at every corner:

============== ============ ============= ==============================
Level          Release      Skew bound    Run
============== ============ ============= ==============================
``pce``        1.1          8.4 ps        signoff-12, commit ec53578
``pce_eco``    1.4          8.6 ps        signoff-12, commit ec53578
``pce_fast``   1.5          10.3 ps       signoff-12, commit ec53578
============== ============ ============= ==============================

The latencies and crossings of release 1.1 were:

=================================================== ================================== =========================
Figure                                              Value                              Run
=================================================== ================================== =========================
``clk`` latency, port to registers, slow corner     308.0 to 357.1 ps, mean 330.8 ps   signoff-7, commit 754b7ad
``ctl_clk`` latency, port to registers, slow corner 331.8 to 332.5 ps                  signoff-7, commit 754b7ad
delay buffers ahead of the ``ctl_clk`` tree         12                                 signoff-7, commit 754b7ad
worst clk to ctl_clk slack, setup at SS             231.0 ps                           signoff-7, commit 754b7ad
worst ctl_clk to clk slack, setup at SS             495.0 ps                           signoff-7, commit 754b7ad
=================================================== ================================== =========================

Resets
------

Both resets are synchronous and active low, and each is timed as an input of its clock (see "Port timing"). Each is
registered twice in its clock domain (``pce_reset_pipe``) before it reaches the logic, and all control flip-flops have
a synchronous reset. A domain is in reset in every cycle after an edge at which its reset input was sampled low,
and through the first cycle after the input is sampled high again. While a domain is in reset, all ready and valid
outputs of its ports are low. The first transfer can take place at the second edge after the reset input is sampled
high.

============= ================ ========================================== ============================================
Reset         Minimum length   Alone, it clears                           The other domain sees
============= ================ ========================================== ============================================
``rst_n``     4 ``clk`` edges  all pages in flight and waiting            AXI4-Lite accesses go on, reads of core
              sampled low      completions (no completion is given for    counters return 0, and ``CONFIG`` and
                               them), a partly received or sent page      ``HEADROOM`` keep their values
                               where it stands, and the core counters
``ctl_rst_n`` 2 ``ctl_clk``    the AXI4-Lite slave, with no response for  ``CONFIG.enable`` at 0, so no further
              edges sampled    an access in progress, and ``CONFIG`` and  descriptor is accepted until software sets
              low              ``HEADROOM``                               it, while pages in flight finish with the
                                                                          headroom that they took
============= ================ ========================================== ============================================

When both are asserted, the longer minimum applies. After a core reset the controller must restart its media,
descriptor and completion interfaces from their first transfer, because a stream cut off by the reset is never resumed.

Port timing
-----------

Each port's budget is the part of the clock period that the chip takes outside the block. The constraints give every
input ``set_input_delay -max x`` and every output ``set_output_delay -max x``, with ``x`` from the table and ``-min 0``
for both, counted from the clock edge as it arrives at the block's registers (at the register nearest the mean
arrival). An input must be stable at its pin at most ``x`` after that edge, and the block uses the rest of the period
from the pin to its register. An output is valid at its pin at most ``period - x`` after that edge, and the chip has
``x`` from the pin to its register, setup included. With the minimum delays at 0, the block meets hold for an input
that changes at the edge, and an output may change right after it, so the chip's path must cover the hold time of its
register.

============= ======== ======== ===== ======================================================================
Clock         Outside  Inside   Load  Ports
============= ======== ======== ===== ======================================================================
``clk``       650 ps   350 ps         ``media_in_data``, ``media_in_valid``, ``media_in_last``,
                                      ``media_out_ready``
``clk``       650 ps   350 ps   10 fF ``media_out_data``, ``media_out_valid``, ``media_out_last``,
                                      ``media_in_ready``
``clk``       450 ps   550 ps         ``desc_data``, ``desc_valid``, ``cpl_ready``, ``wnotify_addr``,
                                      ``wnotify_valid``, ``rst_n``
``clk``       450 ps   550 ps   5 fF  ``desc_ready``, ``cpl_data``, ``cpl_valid``
``ctl_clk``   800 ps   1,200 ps       AXI4-Lite inputs, ``ctl_rst_n``
``ctl_clk``   800 ps   1,200 ps 5 fF  AXI4-Lite outputs
``clk``       200 ps   800 ps   5 fF  ``scan_in`` and ``scan_out`` of chains 0 to 14, functional mode
``ctl_clk``   200 ps   1,800 ps 5 fF  ``scan_in[15]`` and ``scan_out[15]``, functional mode
tester, 10 ns 2,000 ps 8,000 ps 5 fF  ``scan_in`` and ``scan_out``, shift mode
============= ======== ======== ===== ======================================================================

All inputs, the clocks included, are driven by a ``BUFx2_ASAP7_75t_R`` in the constraints. In shift mode the
functional ports keep their functional budgets. ``axil_awready`` and ``axil_wready`` follow ``axil_awvalid`` and
``axil_wvalid`` in the same cycle, so that path crosses the block from pin to pin within the 400 ps that the two
budgets leave.

Scan
----

All flip-flops are scan flip-flops, stitched after placement into one of 16 chains, each within one clock domain
(``flow/8_scan_stitch.tcl``). The flow writes each chain's length and its first and last flop to
``build/flow/layout/scan_chains.txt``. Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``.

======= =========== ================= ===============
Chain   Clock       Flops (signoff-7) At ``scan_out``
======= =========== ================= ===============
0       ``clk``     2,088             as shifted in
1 to 14 ``clk``     2,089 each        inverted
15      ``ctl_clk`` 54                as shifted in
======= =========== ================= ===============

ASAP7's scan flip-flops have only an inverted output, and each flop passes its ``QN`` to the scan input of the next,
so each flop inverts. A bit leaves a chain after as many shift edges as the chain has flops, inverted if that number
is odd, and the k-th flop from ``scan_in`` holds it inverted k - 1 times. Test patterns must allow for this.
``scripts/scan_shift_tb.sv`` shifts a pattern through all 16 chains of the final netlist and expects this.

In shift mode ``scan_en`` and ``test_mode`` are 1, and both clock ports carry the 100 MHz tester clock, ``ctl_clk``
undivided and in phase with ``clk``. ``scan_en`` makes all flops take their scan input and opens all clock gates.
``test_mode`` alone also opens the clock gates. Both must be 0 in functional operation. Only the functional and
shift modes are constrained and signed off, so capture with ``test_mode`` at 1 and ``scan_en`` at 0 is not timed.

The kit's Liberty gives the clock gate's clock arc the condition ``(ENA) + (!ENA * SE)``, and OpenSTA drops that arc
when SE is held at 1. In shift mode every gate's SE is held at 1, so a plain timing session with the kit's libraries
leaves every gated flop untimed. Read the sequential libraries from copies without that ``when`` line to time shift,
as ``scripts/check_views.tcl`` does.

Two instances
-------------

The controller carries two instances. Each is complete in itself, with its own ports and scan chains, and neither
the specification nor the interface defines a signal that the two share. Each instance needs at its pins what
this note gives: the two clocks with matched edges, both resets, the supply bumps and the port timing.

Releases
--------

Releases 1.0 to 1.3 and 1.5 are each one commit whose ``make signoff``, in a clean checkout, built and signed off
the levels named. Release 1.4 was signed off by ``make signoff-eco`` in the working checkout at its commit, with every
result built by ``make`` from committed files.

======= ======= ================================================================ ============== =====================
Release Commit  Layout                                                           Sign-off run   Record
======= ======= ================================================================ ============== =====================
1.0     435ff99 level ``pce``, LVT with 2.8% SLVT, 1.0 GHz                       signoff-6      ``runs/release_1.0.rst``
1.1     754b7ad level ``pce``, release 1.0 with its cells swapped for leakage    signoff-7      ``runs/release_1.1.rst``
1.2     1a2485b level ``pce_eco``, an ECO of release 1.1 (with level ``pce``)    signoff-9      ``runs/release_1.2.rst``
1.3     d5f3acd level ``pce_fast``, the 1.1 GHz speed grade of release 1.2       signoff-10     ``runs/release_1.3.rst``
                (with levels ``pce`` and ``pce_eco``)
1.4     3fe6110 level ``pce_eco``, release 1.2 with the encode budget, laid out    signoff-11     ``runs/release_1.4.rst``
                afresh at 1.0 GHz
1.5     ec53578 level ``pce_fast``, the 1.1 GHz speed grade of release 1.4        signoff-12     ``runs/release_1.5.rst``
                (with levels ``pce`` and ``pce_eco``)
======= ======= ================================================================ ============== =====================

Release 1.5's run rebuilt levels ``pce`` and ``pce_eco`` with final DEFs byte for byte those of releases 1.1 and
1.4, so their views are unchanged. Release 1.0's layout is built only from its own commit, and release 1.3's speed
grade from d5f3acd.

Release 1.4
-----------

Release 1.4 (level ``pce_eco``) keeps release 1.2's function, ports, pins and registers, and changes the block's
behaviour in three places:

- The encode pass is bounded by a budget of 300 cycles at four lanes, so that every page leaves the count table
  within about 790 cycles and the block sustains a page every 800 cycles for any stream of pages. The encode cap,
  after which dictionary candidates are coded raw, now comes as soon as a lane's remaining lines need the rest of
  the budget, and by 260 cycles at the latest, where releases 1.0 to 1.3 had a fixed cap at 200 cycles.
  ``doc/spec.rst`` ("Passes and caps") gives the figures, also for other lane counts.
- After the encode cap no candidate shares the lookup of an equal word, so ``ENCODE_UNPROBED`` and the
  completion's ``encode_capped`` count every candidate coded raw from then on. Which words a capped page codes from
  the dictionary can therefore differ from release 1.2, and the output stays lossless.
- ``ID`` reads ``0x50434503``, so software can tell the releases apart.

Release 1.2 differed from release 1.1 in the reserved descriptor bits, which refuse a page as malformed
(``doc/interface.rst``, "Malformed input"), and in ``ID`` (``0x50434502``). Release 1.4 keeps both.

Release 1.4 is laid out afresh at 1.0 GHz (``runs/encode_budget.rst``). It drops into release 1.2's place in the
chip: the outline, every pin's shape, layer and position, the pin order and the M8 to M9 supply straps are release
1.2's, which sign-off checks against release 1.2's final layout (the ``[frozen]`` table of ``signoff/pce_eco.toml``).
Its views are those below, built under ``build/rate/`` (``make rate-views``): ``build/rate/layout/final.gds`` and
``build/rate/views/`` in place of ``build/flow/layout/final.gds`` and ``build/flow/views/``. Level ``pce`` still builds
release 1.1, and release 1.2's ECO stages still build release 1.2's layout, from which the drop-in checks of levels
``pce_eco`` and ``pce_fast`` start.

Speed grade at 1.1 GHz
----------------------

For a part that clocks its core at 1.1 GHz, the block comes as a speed grade (level ``pce_fast``, release 1.5):
release 1.4's function, RTL and interface, encode budget included, laid out afresh for a 909 ps ``clk`` and a
1,818 ps ``ctl_clk`` (``doc/spec.rst``, ``runs/release_1.5.rst``). It drops into release 1.2's place in the chip, as
release 1.4 does. The outline, every pin's shape, layer and position, the pin order and the M8 to M9 supply straps
are release 1.2's, so the abstract, the bump plan and the chip's wiring to the block stay as they are. Sign-off
checks this against release 1.2's final layout (the ``[frozen]`` table of ``signoff/pce_fast.toml``).

The speed grade has its own set of views, built under ``build/fast/`` by ``make fast-views``, in place of the files
below: ``build/fast/layout/final.gds`` and ``build/fast/views/``. Its constraints and timing models are for 909 ps,
with the port budgets unchanged. The encode budget counts cycles, so the speed grade completes the one-bank stream
every 753 to 770 cycles at four lanes, as release 1.4 does, or about 700 ns a page at 1.1 GHz. A chip must take the
timing models, netlist and GDS of one layout together, since the cells inside differ. ``doc/pin_order.rst`` holds
for both.
The speed grade's lane-to-bank table at 909 ps is ``doc/lane_bank_fast.csv``, in the same columns as the table below
(generated by ``make lane-bank-table`` on its final layout, within ``make signoff-fast``). Its power at TT with the
workload's activity is 187.6 mW at 1.1 GHz, 153.9 mW of it in the register files, and its static drop 1.96% on VDD
and 1.84% on VSS (signoff-12).

Hand-off views
--------------

``make views`` writes the views from the final layout, and ``make signoff`` builds them before it runs sign-off.
``make check-views`` checks that they agree.

================== ================================================== ==================================================
View               File                                               Contents
================== ================================================== ==================================================
layout             ``build/flow/layout/final.gds``                    the register files as empty cells, since they have
                                                                      no layout of their own
abstract           ``build/flow/views/pce.lef``                       pins and supply straps as above
netlist            ``build/flow/views/pce.v``                         the scan-stitched netlist of the final layout,
                                                                      without fill and tap cells
constraints        ``build/flow/views/pce_func.sdc``,                 both modes as read on the final layout, with the
                   ``build/flow/views/pce_shift.sdc``                 port delays referred to a named register
timing models      ``build/flow/views/{slow,typical,fast}/pce.lib``   functional mode, written without the input driving
                                                                      cell
parasitics         ``build/flow/views/{slow,typical,fast}/pce.spef``  the same wires at each corner, since the kit has
                                                                      one extraction model
pin order          ``doc/pin_order.rst``                              the position of each pin, the south edge's order
                                                                      included
lane-to-bank table ``doc/lane_bank.csv``                              see below
================== ================================================== ==================================================

Lane-to-bank table
------------------

For each of the 32 pairs of lane and page bank, the table gives the routed setup slack of the four stages of the
page-bank read at the slow corner (request, crossbar, address and return), the pair's worst setup slack at the slow
corner, its worst hold slack at the fast corner and the read latency in cycles. It is generated by
``scripts/clock_lane_report.tcl`` (``make lane-bank-table``, which ``make signoff`` runs) from the final layout of the
release run.

.. csv-table:: Page-bank reads by lane and bank, slack in ps
   :file: lane_bank.csv
   :header-rows: 1

Known limitations
-----------------

The released layouts (release 1.1 as level ``pce``, release 1.4 as level ``pce_eco`` and release 1.5's speed grade
as level ``pce_fast``) are signed off, with these limitations of the design and of its checks:

- Release 1.1 (level ``pce``) keeps the fixed encode cap at 200 cycles, after which every candidate still enters a
  lane's window. A stream of pages whose dictionary words all lie in one count-table bank completes only every
  1,073 to 1,102 cycles on its RTL, as on release 1.2's (``make rate-lanes-bad``). Releases 1.4 and 1.5 sustain a
  page every 800 cycles for every stream of pages.
- The speed grade (level ``pce_fast``) keeps +4.9 ps of setup at SS, on the media input ``media_in_data[65]``, and
  +11.7 ps on the write-notify inputs. Its flow's hold repair reads port paths more pessimistically than sign-off,
  and leaves 10 ps of setup in its own timer on the paths that it pads (``runs/speed_grade.rst``). On the media
  inputs those hold buffers take 124 ps of the 161 ps that a path has at SS (``runs/release_1.5.rst``).
- The block has about twice the 50,000 cells of the estimate, for the reasons given in the planned size of
  ``doc/spec.rst``. The sign-off size check allows 150,000.
- Leakage figures come from OpenSTA's power engine, which weighs Liberty leakage states as if the pins of each
  condition were independent. Every cell but the flops therefore reads low, by about 14% of the standard-cell total
  at SS in release 1.0 (by each cell's Liberty average). The reduction of release 1.1 compares the same engine on
  both layouts.
- The swap check of release 1.1 measures the mean clock arrival, from which the port budgets count, before the swap.
  It read func setup at SS as +50.0 ps where sign-off read +48.7 ps on the swapped layout.
- Shift mode is not judged for each swap, only by sign-off after it (setup slack over 7.6 ns).
- The list of registers that the ECO of release 1.2 changes (``eco/registers.txt``), whose layout the drop-in
  checks start from, is written from the patch. A
  structural comparison of the two synthesized netlists cannot find them, because synthesis restructured 16,842
  cones with the same function. A register missing from the list would show as a failed equivalence with the patched
  RTL.
- The ECO stage decides on the router's timer, which read the new ``ctl_clk`` paths 18 ps worse than sign-off. Its
  guards allow for that, and every figure reported for release 1.2 comes from sign-off's parasitics.
- The patched bench's twelve runs took 24.0 s in signoff-9, 25.1 s in signoff-eco-1 and up to 32.6 s on a loaded
  machine, against the limit of 40 s.
- Make warns that the ECO's view rules override those of release 1.1 when the project's checks run with the ECO's
  view folder (in ``build/checks/eco/figures.txt``). The ECO's rules are the ones meant.
- Six mutants of sign-off's draw survive the bench. The dictionary test now ends with corner cases aimed at them
  (counts past the saturation value, narrow first words before long payloads, lookups shared by a lane's next lines,
  and a core reset with both page slots taken). Run against sign-off's mutated build, each survivor still passes
  every test. We believe that none of them can reach the ports, for the reasons below, but neither a proof nor an
  assertion in the bench shows it:

  - 18, one page bank's write clock inverted. The write moves by half a cycle, which only a read and a write of
    the same row at one edge could show, and the ordering of page control never issues that pair (a monitor
    outside the project counted none in any test).
  - 23, an encode merge no longer marks its entry as used. The line that allocated the entry has already marked it,
    and a later line that merges into it packs only after that line (a shadow monitor saw no difference in any
    cycle).
  - 26, the count saturates at 0x7F instead of 0xFF. A count is only compared with 2, and both values are above it
    (the workload, directed and dictionary tests all reach the difference).
  - 91, the narrow-word shift of slot 14 in decode lane 1. An encoded line has at most 14 payload granules, in slots
    0 to 13, so slot 14 holds only bits above the payload, and word 14 overwrites them before the line is written.
  - 94 and 95, a line-size entry's clock gate left shut during reset. Every packed page has all 64 codes of its slot
    written by its own encode pass before the packer reads them, also after a reset in mid-page.

- The register files have typical-only timing and no layout, so their timing, their power and the drop at them are
  estimates, and DRC and LVS take them as black boxes. DRC ran on a sample of 89 of the die's 442 windows. Both are
  detailed in `What rests on an estimate`_ below.
- Equivalence and sign-off's rtl check compare with ``scan_en`` and ``test_mode`` at 0. The scan chains are checked
  by the project's scan shift simulation, and capture with ``test_mode`` at 1 and ``scan_en`` at 0 is not timed.
- Sign-off's rtl check is not a full proof. Some of its compare points (the free-entry counts of the encode
  windows) rest on 20,000 random cycles: 8 of 97,002 at level ``pce``, 8 of 97,455 at ``pce_eco`` and 11 of 97,455 at
  ``pce_fast`` (signoff-12). Its equiv check and the project's own equivalence check passed on a proof.
- In a plain timing session the kit's clock gate drops its clock arc when SE is held at 1, which leaves the gated
  flops of shift mode untimed. The view check reads the sequential libraries without that arc's condition, as
  `Scan`_ tells the integrator to do.
- Antenna rules were not checked, because the kit has none, and the two instances have not been timed together at
  the chip.

What rests on an estimate
-------------------------

- The register files have only typical timing views. Their delays take a 10% derate either way at all corners (0.90
  early, 1.10 late) in place of the 5% on other cells, so all timing figures across a register file are estimates.
- The register files' power, and with it the power and drop figures above, rests on their typical Liberty power and
  the requirements' 3 mW.
- DRC is judged on the sign-off command's sample of windows, and not on the rules that stock blocks break too.
- LVS compares the layout with the register files as black boxes.

================== ========= =========================
Figure             Value     Run
================== ========= =========================
DRC windows judged 89 of 442 signoff-7, commit 754b7ad
================== ========= =========================
