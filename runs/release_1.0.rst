Release 1.0: signoff-6
======================

Release 1.0 is commit 435ff99, signed off by signoff-6: ``make signoff`` in a clean checkout of that commit, with an
empty ``build/``, after the locked limits with the frozen outline as a goal were copied in. It ran synthesis, every
layout stage to GDS, the hand-off views, the whole sign-off command at ``-j 4`` and then the project's ten own checks
on the final layout, in 162 minutes. The RTL is that of the freeze (962a203); the commits since signoff-5 changed
the locked limits, the bench, the own checks, CI and the documents, and the layout came out the same as signoff-5's. The command ended::

    figures: bench_page_cycles=688 synth_cells=1.0039e+05 die_area_um2=41921 core_area_um2=41023 cell_area_um2=21019 wire_length_um=1.0679e+06 power_mw=177.08 period_ns=1 setup_slack_ns=0.054965 hold_slack_ns=0.00972 timed_endpoints=1.3052e+05 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS pce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make signoff`` printed, followed by the time and exit status of the run::

    SIGNOFF PASS pce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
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
    figures in build/checks/final/figures.txt
    real 161m34.074s
    rc=0

Both goals were met (``bench_page_cycles`` 688 of at most 800, ``die_area_um2`` 41,920.9 of at most 41,921), and the
record check found the run's main figures within 2% of runs/signoff.csv, which signoff-5 wrote.

Timing
------

Worst slack with sign-off's extraction, in ps. No endpoint fails, so TNS is 0 in every mode and corner.

========= ========== ========= =========
Mode      Corner     Setup     Hold
========= ========== ========= =========
func      SS              55.0      27.2
func      TT             122.3      15.2
func      FF             162.5       9.7
shift     SS           7,701.8      27.2
shift     TT           7,773.3      15.2
shift     FF           7,812.0       9.7
========= ========== ========= =========

The worst paths by class, with their units and budgets, are in worst_paths.rst.

Other figures
-------------

Static drop 1.784% on VDD (12.5 mV, at the clock buffer beside count-table bank 2) and 1.732% on VSS (12.1 mV, at
lane 0's old-dictionary register file), limit 3%. Power 177.1 mW at the typical corner on the workload run, 144.8 mW
of it in the register files. Clock-pin slew 33.7 ps at TT (limit 60), port-register skew 8.6 ps on ``clk`` and
0.5 ps on ``ctl_clk`` against the mean. Routing 1,067,867 um of signal wire on M2 to M7, no router marker, open or
short. DRC found no marker in the rules that it judges on 89 of 442 windows, and 97,732 markers in the 14 rules that
stock blocks break too, which it does not judge. LVS passed with the register files as black boxes. 100,394 cells
in synthesis, 122,803 placed, 62.8% utilization. Lines 99.3%, branches 98.9%, mutants 27 of 30 and 17 of 20.
Die 250.02 x 167.67 um (41,920.9 um2), core 247.86 x 165.51 um.

The final DEF is byte for byte that of signoff-5, and every figure above equals signoff-5's. The whole machine used
at most 26.7 GB of memory during the run (free, sampled every 30 s from the start of sign-off).

Own checks
----------

All ten passed (``build/checks/final/figures.txt``):

====================== ====================================================================================
Check                  Result
====================== ====================================================================================
check-reset-x          12 of 12 control outputs known after both resets
check-floorplan        113 rules passed
check-slvt             2.8% of cells SLVT, at most 25%
check-scan-shift       16 of 16 chains of the final netlist shift
clock-report           ``clk`` latency 308.1 to 357.1 ps (skew 49.0 ps), ``ctl_clk`` 331.8 to 332.6 ps,
                       port-register skew at most 14.6 ps (media output)
lane-bank-table        32 of 32 pairs in 4 cycles, worst setup +450.9 ps at SS (lane 2, bank 3), worst hold
                       +13.5 ps at FF (``doc/lane_bank.csv``)
worst-paths            16 paths, func setup +55.0 ps at SS and hold +9.7 ps at FF, equal to sign-off's
                       (worst_paths.rst)
equivalence            the final netlist EQUIVALENT to the RTL with ``scan_en`` = 0, on a checked proof
check-views            23 of 23: LEF with the DEF, Liberty of three corners with the netlist, netlist, SDC of
                       both modes and SPEF of three corners in a fresh timing session
pin-order              ``doc/pin_order.rst`` equals the layout's pin order, media buses in the specified order
====================== ====================================================================================

Sign-off's rtl check passed with 8 of its 97,002 compare points (free-entry counts of the encode windows) resting
on 20,000 random cycles rather than a proof.

Views and coverage
------------------

``make signoff`` in a clean checkout of 435ff99 still rebuilds the release: GDS, abstract LEF, the scan-inserted
netlist, the SDC of each mode, and Liberty and SPEF for the slow, typical and fast corners, in ``build/flow/``. The
cells are all LVT but 2.8% SLVT (LVT 97.2%). The integration notes (``doc/integration.rst``) give the outline and
pins, supplies and bumps, power, clocks, resets, port budgets, scan and the views.

The sign-off command checked function (bench, coverage, mutants, gate-level simulation, equivalence, rtl and
structure checks), timing in both modes at SS, TT and FF with its own extraction, clocks, electrical rules,
placement, grid, routing, static IR drop, power, DRC on its sample of windows, LVS, both goals and the record. The
project's own scripts checked, in the same run, the four-state reset, the floorplan rules, the SLVT share, scan shift
through every chain, clock and port-register latency, the lane-to-bank table, the worst paths, equivalence of the
final netlist, and the agreement of the views and of the pin order. The interface figures of this release stand
beside release 1.1's in release_1.1.rst.

What was not run or rests on an estimate
----------------------------------------

- The register files have typical-only timing (10% derate either way), their power is their Liberty power plus the
  requirements' 3 mW each, and DRC and LVS take them as black boxes.
- DRC was judged on the command's sample of 89 of 442 windows, and not on the 14 rules that stock blocks break too.
- The antenna check had nothing to judge, since the kit has no antenna rules.
- Capture with ``test_mode`` at 1 and ``scan_en`` at 0 is not constrained or timed.
- The faulty-input runs of the new own checks were made on signoff-5's layout (handoff_checks.rst), not in this run.
- Six mutants survive (integration notes, "Known limitations").
- The block was not timed together with its second instance at the chip.
