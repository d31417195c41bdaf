Release 1.1: signoff-7
======================

Release 1.1 is commit 754b7ad, signed off by signoff-7: ``make signoff`` in a clean checkout of that commit, with an
empty ``build/``. It is release 1.0's layout with 112,228 cells swapped to a twin of another threshold voltage by the
stage ``15_vt_swap`` (leakage_recovery.rst), and nothing else changed: RTL, outline, pins, macros, grid, clock tree
and wiring are those of release 1.0, which the ``[frozen]`` check compared against the filled layout before the swap.
The run took 102 minutes, synthesis and the layout stages up to fill included, with sign-off at ``-j 4`` and then the
project's own checks. The command ended::

    figures: bench_page_cycles=688 synth_cells=1.0039e+05 die_area_um2=41921 core_area_um2=41023 cell_area_um2=21019 wire_length_um=1.0679e+06 power_mw=175.65 period_ns=1 setup_slack_ns=0.048721 hold_slack_ns=0.008444 timed_endpoints=1.3052e+05 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS pce: 30 passed; not applicable: antenna, rebuilt, levels, faults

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
    rc=0

Both goals were met (``bench_page_cycles`` 688 of at most 800, ``die_area_um2`` 41,920.9 of at most 41,921). The
record check found the main figures within 2% of runs/signoff.csv, whose setup, hold and power figures the partial
run signoff-record-1 had renewed on the same layout. ``frozen`` passed 23 of 23 items with 0 cells added, moved or
removed and 112,228 resized; it is the one check more than in release 1.0. ``signoff lock`` passed after the run.
The final DEF is byte for byte that of the development build on which the swap was measured.

Timing
------

Worst slack with sign-off's extraction, in ps, against release 1.0 (signoff-6). No endpoint fails in either release,
so TNS is 0 in every mode and corner.

===== ====== ============= ============= ============= =============
Mode  Corner Setup 1.0     Setup 1.1     Hold 1.0      Hold 1.1
===== ====== ============= ============= ============= =============
func  SS     55.0          48.7          27.2          24.7
func  TT     122.3         120.4         15.2          16.0
func  FF     162.5         160.6         9.7           8.4
shift SS     7,701.8       7,642.0       27.2          24.7
shift TT     7,773.3       7,739.5       15.2          16.0
shift FF     7,812.0       7,794.9       9.7           8.4
===== ====== ============= ============= ============= =============

Interfaces and crossings at SS, worst path of each, from ``scripts/worst_paths.tcl`` on sign-off's parasitics:

============================== ========= ========= ======
Class                          1.0       1.1       Change
============================== ========= ========= ======
media in, input                89.7      88.8      -0.9
media in, output               132.9     133.8     +0.9
media out, input               55.0      48.7      -6.3
media out, output              127.5     121.9     -5.6
descriptor, input              96.0      89.2      -6.8
descriptor, output             168.1     169.3     +1.2
completion, input              292.8     291.3     -1.5
completion, output             247.2     249.0     +1.8
write notify, input            67.1      61.3      -5.8
AXI4-Lite (feed-through)       230.3     224.8     -5.5
``clk`` to ``ctl_clk``         230.3     231.0     +0.7
``ctl_clk`` to ``clk``         495.2     495.0     -0.2
``ctl_clk`` register paths     1,353.5   1,354.5   +1.0
============================== ========= ========= ======

The worst setup path is still ``media_out_ready`` into the media transmit output register
(``u_media_tx.out_data_q[44]``), and the worst hold path a scan stitch in media transmit
(``u_media_tx.out_data_q[52]`` to ``u_media_tx.skid_data_q[54]/SI``). The lane-to-bank table has all 32 pairs at
4 cycles, worst setup +280.6 ps at SS (+450.9 in release 1.0) and worst hold +19.9 ps at FF (+13.5).

Other figures
-------------

================================ ============================== ==============================
Figure                           Release 1.0 (signoff-6)        Release 1.1 (signoff-7)
================================ ============================== ==============================
standard-cell leakage, SS        1,862.8 uW                     476.2 uW
standard-cell leakage, TT        204.3 uW                       44.2 uW
cells RVT, LVT, SLVT             0, 119,425, 3,378              110,819, 11,455, 529
SLVT share (own)                 2.8%                           0.4%
power at TT, workload            177.1 mW                       175.65 mW
of it in the register files      144.8 mW                       144.8 mW
static drop VDD, VSS             1.784%, 1.732%                 1.771%, 1.730%
clock skew, clock slew at TT     49.0 ps, 33.7 ps               49.1 ps (own), 33.1 ps
port-register skew clk, ctl_clk  8.6 ps, 0.5 ps                 8.5 ps, 0.4 ps
DRC, LVS, routing                pass, pass, 0 markers          pass, pass, 0 markers
================================ ============================== ==============================

Leakage comes from ``make leakage`` and ``make leakage-start`` of the same run, on the final and the filled layout.
DRC ran on 89 of the 442 windows, as before, and found no marker in the rules that it judges. The kit's RVT cells draw no
threshold-voltage layer (its INVx1 draws layer 98 in LVT, 97 in SLVT and neither in RVT), and the deck's only such
rule, VT.AUX.2, forbids the LVT, SLVT and SRAM layers to overlap. The
machine used at most 27.0 GB during the run. Lines 99.3%, branches 98.9%, mutants 27 of 30 and 17 of 20.

Own checks
----------

All thirteen passed: four-state reset 12 of 12, floorplan 113 rules, SLVT share 0.4%, scan shift 16 of 16 chains on
the final netlist, clock report, lane-to-bank table 32 of 32, worst paths 16 classes, equivalence of the final
netlist (EQUIVALENT, checked proof), view agreement 23 of 23, pin order, leakage of both layouts and the swap table.

The swap and the goals
----------------------

After fill, the stage ``15_vt_swap`` swaps each cell whose paths have slack to spare to its RVT twin, and SLVT cells
back to LVT. The swaps are chosen in the router's timer and checked in OpenROAD as sign-off times the layout, with
guards of 50 ps setup at SS, 7 ps hold at FF and at most 7 ps lost on any interface or crossing
(leakage_recovery.rst). The clock tree and the clock gates keep their flavour. The frozen check holds the result to
the filled layout: no cell added, moved or removed, and the clock tree, pins, pin order, outline and every wiring
layer unchanged. The GDS, abstract LEF, netlist, Liberty and SPEF take the new cells, so a chip timing session must
read the Liberty files of all three flavours (``doc/integration.rst``). ``make vt-picture`` draws the cells by
flavour in ``doc/images/pce_vt.png``.

The release had two goals of its own, both met:

============================ =============================== ====================================================
Goal                         Limit                           Release 1.1 (signoff-7)
============================ =============================== ====================================================
standard-cell leakage, SS    at least 40% below release 1.0  476.2 uW, 74.4% below (44.2 uW at TT, 78.4% below)
power at TT, workload run    no higher than release 1.0      175.65 mW against 177.1 mW
============================ =============================== ====================================================

By share of cells the layout is 90.2% RVT, 9.3% LVT (4,063 of them in the clock tree) and 0.4% SLVT, against 97.2%
LVT and 2.8% SLVT in release 1.0. The register files add 2,191.3 uW of leakage. The scan chains hold 31,388 flops.
Synthesis gave 100,394 cells, and the routed layout holds 122,803 with scan, tree and repair, at 62.8% utilization.
The count-table lookup takes 5 cycles, asserted in every bench run. signoff-9 rebuilt this release byte for byte
(release_1.2.rst).

Not run or estimated
--------------------

The same as in release 1.0: the register files have only typical timing views and no layout, DRC is judged on a
sample of windows, capture with ``test_mode`` at 1 and ``scan_en`` at 0 is not timed, and the block is not timed
together with its second instance. Leakage comes from OpenSTA's power engine, which reads every cell but the flops
low (leakage_recovery.rst).
