Release 1.2: signoff-9
======================

Release 1.2 is commit 1a2485b, signed off by signoff-9: ``make signoff`` in a clean checkout of that commit, with an
empty ``build/``. The command signs off two levels one after the other. Level ``pce`` is release 1.1, rebuilt by the
frozen RTL, bench and flow; level ``pce_eco`` is release 1.2, the ECO of eco_desc_reserved.rst on release 1.1's final
layout, with the patched RTL and bench that make writes under ``build/eco/``. The run took 182 minutes in all: 104 minutes for
level ``pce`` (synthesis, the layout stages, views, sign-off at ``-j 4`` and the thirteen own checks) and 78 minutes for
level ``pce_eco`` (patches, synthesis of the patched RTL, the three ECO stages, GDS, views, sign-off and the twelve own
checks).

Level ``pce`` ended::

    figures: bench_page_cycles=688 synth_cells=1.0039e+05 die_area_um2=41921 core_area_um2=41023 cell_area_um2=21019 wire_length_um=1.0679e+06 power_mw=175.65 period_ns=1 setup_slack_ns=0.048721 hold_slack_ns=0.008444 timed_endpoints=1.3052e+05 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS pce: 30 passed; not applicable: antenna, rebuilt, levels, faults

Level ``pce_eco`` ended::

    figures: bench_page_cycles=688 synth_cells=1.0047e+05 die_area_um2=41921 core_area_um2=41023 cell_area_um2=21031 wire_length_um=1.0704e+06 power_mw=175.66 period_ns=1 setup_slack_ns=0.04874 hold_slack_ns=0.008444 timed_endpoints=1.3052e+05 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS pce_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make signoff`` printed::

    SIGNOFF PASS pce: 30 passed; not applicable: antenna, rebuilt, levels, faults
    pass check-reset-x
    pass check-floorplan
    pass check-slvt
    pass check-scan-shift
    pass clock-report
    pass lane-bank-table
    pass worst-paths
    pass equivalence
    pass check-views
    pass pin-order
    pass leakage
    pass leakage-start
    pass vt-swaps
    figures in build/checks/final/figures.txt
    synthesis eco
    4 registers, 102 gates, 102 nets
    layout 20_eco_edit
    layout 21_eco_route
    layout 22_eco_final
    gds eco
    views eco
    views eco slow
    views eco typical
    views eco fast
    SIGNOFF PASS pce_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    pass check-reset-x
    pass check-floorplan
    pass check-slvt
    pass check-scan-shift
    pass clock-report
    pass lane-bank-table
    pass worst-paths
    pass equivalence
    pass check-views
    pass pin-order
    pass leakage
    pass eco-cells
    figures in build/checks/eco/figures.txt

and make's exit status was 0.

Level ``pce``'s final DEF is byte for byte release 1.1's (md5 3a059e4687162b7a262bff28b43a2a89), and the ECO's final
DEF is byte for byte that of the working build on which signoff-eco-1 ran (md5 7df3afbb51967e9d5ef0fc20c241dbf3).
The record check of both levels passed, every recorded figure within 2% of runs/signoff.csv, so the record was
not renewed (level ``pce_eco``'s rows are those that signoff-eco-1 wrote, commit e881232). ``signoff lock`` passed after the run.

Targets of release 1.2
----------------------

Sign-off's extraction, ps, SS unless noted; release 1.1 is signoff-7. The interface and crossing rows come from
``scripts/worst_paths.tcl`` (``make worst-paths``) and the lane table from ``scripts/clock_lane_report.tcl``, both in
this run's own checks of level ``pce_eco``.

Timing, worst slack of each mode and corner from sign-off (TNS is 0 in every mode and corner of both releases, no
endpoint failing):

===== ====== =========== =========== =========== ===========
Mode  Corner Setup 1.1   Setup 1.2   Hold 1.1    Hold 1.2
===== ====== =========== =========== =========== ===========
func  SS     +48.7       +48.7       +24.7       +24.7
func  TT     +120.4      +119.8      +16.0       +16.0
func  FF     +160.6      +161.4      +8.4        +8.4
shift SS     +7,642.0    +7,642.0    +24.7       +24.7
shift TT     +7,739.5    +7,739.5    +16.0       +16.0
shift FF     +7,794.9    +7,794.9    +8.4        +8.4
===== ====== =========== =========== =========== ===========

The worst setup path is still ``media_out_ready`` into ``u_media_tx.out_data_q[44]``, and the worst hold path the
scan stitch ``u_media_tx.out_data_q[52]`` to ``u_media_tx.skid_data_q[54]/SI``, in both releases.

Interfaces and crossings, worst path of each class at SS:

=============================== =============== =============== =========== =============================
Class                           1.1             1.2             Change      Target for 1.2
=============================== =============== =============== =========== =============================
descriptor, input               +89.2           +89.2           0.0         at least +45
reserved descriptor bits, setup none            +100.4                      part of the descriptor input
reserved bits, hold at FF       none            +53.9                       hold at least +5
media in, input / output        +88.8 / +133.8  +88.8 / +133.8  0.0 / 0.0   within 5 ps of 1.1
media out, input / output       +48.7 / +121.9  +48.7 / +121.8  0.0 / -0.1  within 5 ps of 1.1
descriptor, output              +169.3          +169.4          +0.1        within 5 ps of 1.1
completion, input / output      +291.3 / +249.0 +293.2 / +248.4 +1.9 / -0.6 within 5 ps of 1.1
write notify, input             +61.3           +61.0           -0.3        within 5 ps of 1.1
AXI4-Lite feed-through          +224.8          +224.9          +0.1        within 5 ps of 1.1
``clk`` to ``ctl_clk``          +231.0          +238.4          +7.4        within 5 ps of 1.1, or better
``ctl_clk`` to ``clk``          +495.0          +498.4          +3.4        within 5 ps of 1.1
``ctl_clk`` register paths      +1,354.5        +1,377.0        +22.5
=============================== =============== =============== =========== =============================

The ``clk`` to ``ctl_clk`` crossing is 7.4 ps better, not worse: the 27 removed gates no longer load the copies of the
early core reset that release 1.1's worst crossing path took. The new paths of the reserved bits end at
``u_page_ctl.slot_malformed[0]`` and ``[1]``; the worst starts at ``desc_data[60]`` through the ECO's OR tree
(``eco_cell_64`` OR4x1, ``eco_cell_97`` OA331x2). The lane-to-bank table has all 32 pairs at 4 cycles, worst setup
+280.6 ps at SS and worst hold +19.9 ps at FF, as in release 1.1.

Other figures:

================================ ============================ ============================ ==========================
Figure                           Release 1.1 (signoff-7)      Release 1.2 (signoff-9)      Target for 1.2
================================ ============================ ============================ ==========================
standard-cell leakage, SS (own)  476.2 uW                     477.1 uW (+0.20%)            at most 1% above 1.1
standard-cell leakage, TT (own)  44.2 uW                      44.3 uW
cells RVT, LVT, SLVT (own)       110,819, 11,455, 529         110,959, 11,466, 537         SLVT at most 25% (0.4%)
power at TT, workload run        175.65 mW                    175.66 mW                    within 0.5 mW of 1.1
static drop VDD                  1.77%                        1.77%                        at most 3%
clock skew, clock slew at TT     49.1 ps (own), 33.1 ps       49.1 ps (own), 33.1 ps
port-register skew (sign-off)    8.5 ps                       9.7 ps                       at most 50 ps on clk
DRC, LVS, routing                pass, pass, 0 markers        pass, pass, 0 markers        as clean as 1.1
frozen                           23 of 23 items               9 of 9 items                 pass
bench, 12 runs                   688 page cycles              688 page cycles, 24.0 s      688, under 40 s
lines, branches                  99.3%, 98.9%                 99.3%, 98.9%                 90%
mutants, control mutants         90% (27 of 30), 85%          90% (27 of 30), 85%          85%, 70%
================================ ============================ ============================ ==========================

Port-register skew grew because the two ``slot_malformed`` registers now read descriptor ports: the own clock
report counts 91 descriptor port registers on ``clk`` with a skew of 17.4 ps (89 and 8.4 ps in release 1.1). The
bench time is the sum of the twelve runs' wall times in sign-off's bench logs. Equivalence: sign-off's equiv
(final ECO netlist against the resynthesized patched netlist) and rtl (against the patched RTL) passed, and the
own check proved the final ECO netlist EQUIVALENT to the patched RTL. Scan shift passed through all 16 chains on
the final ECO netlist, the four-state reset check 12 of 12, view agreement 23 of 23, and the pin order matches
``doc/pin_order.rst``.

Cells and nets
--------------

From ``make eco-cells`` in this run: 186 cells added, 27 removed, 0 resized, 0 moved; 156 fillers
added and 564 removed; 332 nets routed again (314 new or changed, and 18 neighbours, each within 3.7 um of a new
cell), and the 27 nets of the removed gates taken out. Sign-off's frozen check counts the same cells and 359 nets
rerouted (the 332 and the 27 removed gates' nets), with placement, clock tree, pins, pin order, outline and M8, V8
and M9 unchanged (9 of 9 items). The added cells are 102 gates of the four cones, 27 input
buffers on the reserved ports and 57 taps, 155 RVT, 23 LVT and 8 SLVT; the removed ones are 15 kinds of gate of the
replaced cones, including one hold buffer (``HB1xp67``). The tables by cell type are in eco_desc_reserved.rst and in
``build/checks/eco/figures.txt`` of the run, whose lists equal those of signoff-eco-1.

The own checks' output also carries make's warnings that the ECO's view rules override the release 1.1 view rules
when the checks are run with the ECO's view folder; the ECO rules are the ones meant, and the warnings change no
result.

The change
----------

Release 1.2 makes the block refuse a page whose descriptor has a reserved bit set (bits 31 to 29 or 63 to 40) as
malformed, with status 2, and ``ID`` reads ``0x50434502`` (``doc/interface.rst``). The RTL, bench and flow of release
1.1 stay frozen. The change is ``eco/rtl.patch`` and ``eco/bench.patch``, which make applies to copies under
``build/eco/``, and an ECO on release 1.1's final layout (``flow/20_eco_edit.tcl`` to ``22_eco_final.tcl``). The
fan-in cones of the four changed registers are synthesized from the patched RTL and copied into the layout, 27 dead
gates are removed, the 186 new cells are placed in free sites with no start cell moving, and 332 nets are routed
again (eco_desc_reserved.rst). Level ``pce_eco`` (``signoff/pce_eco.toml``) has the same limits as level ``pce`` and
a frozen table against release 1.1's layout, whose ``except`` list names the 27 removed cells. Its views are built
under ``build/eco/`` (``make eco-views``), and ``make eco-picture`` draws the added and removed cells in
``doc/images/pce_eco.png``.

The timing targets of the release were func setup of at least +45 ps at SS and hold of at least +5 ps at FF, both
met (tables above). The project's twelve checks of the ECO layout all passed: four-state reset 12 of 12, floorplan
113 rules, SLVT share, scan shift 16 of 16 chains, clock report, lane-to-bank table, worst paths, equivalence, views
23 of 23, pin order, leakage and ECO cells 5 of 5. The own equivalence check also reports NOT-EQUIVALENT between
the final ECO netlist and release 1.1's RTL (``make eco-equivalence-bad``). The six surviving mutants are those of
release 1.1.

Not run or estimated
--------------------

The same as in release 1.1: the register files have only typical timing views and no layout, DRC is judged on a
sample of 89 of 442 windows, capture with ``test_mode`` at 1 and ``scan_en`` at 0 is not timed, sign-off's rtl check
rests on random cycles for 8 of its compare points, and leakage comes from OpenSTA's power engine, which reads every
cell but the flops low. Six mutants of sign-off's draw survive the bench, none of them in the changed logic.
