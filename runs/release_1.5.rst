Release 1.5: fast-4 and signoff-12
===================================

Release 1.5 is commit ec53578, level ``pce_fast``: the 1.1 GHz speed grade built from release 1.4's RTL, encode
budget included, synthesized and laid out afresh at 909 ps in release 1.2's outline, pins and supply grid. It is
signed off with levels ``pce`` (release 1.1) and ``pce_eco`` (release 1.4).

Cause
-----

Release 1.3 built the speed grade from release 1.2's RTL, which keeps the fixed encode cap at 200 cycles. After
that cap every dictionary candidate still entered a lane's 16-entry window and held it until its line was packed,
so a stream of pages whose dictionary words all lie in count-table bank 0 completed a page only every 1,073 to
1,126 cycles at four lanes, against the 800 that the block must sustain. Release 1.4 mended this with the encode
budget (``encode_budget.rst``) but was laid out at 1.0 GHz only.

The speed grade's synthesis, layout checks and sign-off configuration now take release 1.4's RTL and bench
(``eco/rtl.patch`` and ``eco/rate.patch``), so its sign-off bench runs the one-bank stream at the end of
``directed`` and fails above 800 cycles a page. ``make fast-bench-bad`` runs that ``directed`` run on the speed
grade's earlier RTL and requires the failure:

.. code-block:: text

   completion intervals at 4 lanes: min 1073, average 1094.4, max 1126 cycles, bound 800
   BENCH FAIL: cycle 22652: 7 of 7 completion intervals above 800 cycles at 4 lanes, the longest 1126

That is the bench's only fault on the earlier RTL.

Layout, fast-4
--------------

One layout run of the new netlist at 909 ps, with the level's settings unchanged (``flow/settings_pce_fast.tcl``).
Synthesis and the stages to ``14_final`` took 4 minutes, and the threshold-voltage swap 23.

=========================================== ======================= =======================
Figure                                      fast-3 (release 1.3)    fast-4 (release 1.5)
=========================================== ======================= =======================
router's timer at 14_final, setup SS        +6.3 ps                 +1.2 ps
router's timer at 14_final, hold FF         +7.8 ps                 +8.7 ps
routed cells, utilization                   122,186, 62.6%          122,612, 63.0%
router markers                              0                       0
swaps proposed, undone by the open timer    111,503, 399            111,849, 276
open timer, setup SS before and after swap  +6.3 ps, +6.1 ps        +5.1 ps, +5.4 ps
open timer, hold FF before and after swap   +7.8 ps, +8.2 ps        +7.7 ps, +9.8 ps
=========================================== ======================= =======================

The check undid the 276 swaps at the slow corner in three rounds, and none at the fast one. The worst setup path
in the open timer before the swap was the media input ``media_in_data[65]``, whose path from the port to its
register took 156 ps at SS, 124 ps of it in two hold buffers, against the 176 ps or so that a media input has
inside the block at 909 ps (``doc/spec.rst``).

The final DEF (md5 3c144097639af542bb5cf6574de75aa3) was the same in the working build and in the release run.

Release run, signoff-12
-----------------------

``make -j3 signoff SIGNOFF_THREADS=12 FAST_SIGNOFF_FLAGS=--record`` in a clean checkout of ec53578, with an empty
``build/`` and an empty home folder. Make built the four layouts (levels ``pce``, ``pce_eco`` and ``pce_fast``, and
release 1.2's ECO layout, which the drop-in checks start from) and their views side by side, and then signed off the
three levels one after the other at ``-j 12``, each followed by the project's own checks. ``--record`` renewed the
speed grade's rows of ``runs/signoff.csv`` (commit 41ef28d), since its layout is new. Each renewed figure also lies
within 2% of the release 1.3 row that it replaces, the closest being the bench's page cycles (677 for 688, 1.6%). The records of levels ``pce`` and ``pce_eco``
were compared, and passed 15 of 15.

The run started at 18:45:15. The four layouts and their views were done at 19:18:41, 33 minutes in. Level
``pce`` then took 50 minutes of sign-off and 22 of own checks, ``pce_eco`` 44 and 26, and ``pce_fast`` 41 and
17. Make returned at 22:38:29 with exit status 0, 233 minutes in all. A CI dry run of the same commit ran
beside the own checks of ``pce_eco`` (40 of 40 steps in 23 min 31 s).

Verdicts:

.. code-block:: text

   figures: bench_page_cycles=688 synth_cells=1.0039e+05 die_area_um2=41921 core_area_um2=41023 cell_area_um2=21019 wire_length_um=1.0679e+06 power_mw=175.65 period_ns=1 setup_slack_ns=0.048721 hold_slack_ns=0.008444 timed_endpoints=1.3052e+05 exceptions=4 excepted_endpoints=0
   SIGNOFF PASS pce: 30 passed; not applicable: antenna, rebuilt, levels, faults

   figures: bench_page_cycles=677 synth_cells=1.007e+05 die_area_um2=41921 core_area_um2=41023 cell_area_um2=21175 wire_length_um=1.0626e+06 power_mw=175.72 period_ns=1 setup_slack_ns=0.064738 hold_slack_ns=0.008632 timed_endpoints=1.3112e+05 exceptions=4 excepted_endpoints=0
   SIGNOFF PASS pce_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

   figures: bench_page_cycles=677 synth_cells=1.0099e+05 die_area_um2=41921 core_area_um2=41023 cell_area_um2=21086 wire_length_um=1.0353e+06 power_mw=187.63 period_ns=0.909 setup_slack_ns=0.004945 hold_slack_ns=0.010302 timed_endpoints=1.3112e+05 exceptions=4 excepted_endpoints=0
   SIGNOFF PASS pce_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The record check is not applicable at level ``pce_fast`` because ``--record`` wrote its rows in the same run. The
figures of levels ``pce`` and ``pce_eco`` equal those of their earlier sign-offs. The own checks that followed each
verdict all passed: 13 for level ``pce`` (four-state reset, floorplan, SLVT share, scan shift, clock report,
lane-to-bank table, worst paths, equivalence, views, pin order, leakage, leakage before the swap, swap table), and 13
each for ``pce_eco`` and ``pce_fast`` (the same without the leakage before the swap, with the one-bank stream at 3 to
6 lanes). Sign-off's frozen check of ``pce_fast`` (6 of 6) holds release 1.2's pins, pin order, outline and the M8,
V8 and M9 grid. ``signoff lock`` passed after the run.

Final layouts:


================ ====================================== =====================================================
Level            md5 of the final DEF                   Same as
================ ====================================== =====================================================
``pce``          3a059e4687162b7a262bff28b43a2a89       release 1.1 (signoff-7, signoff-9, signoff-10)
``pce_eco``      81e2da5002f413f6c06cc3d618552d4c       release 1.4 (signoff-eco-2, signoff-11)
``pce_fast``     3c144097639af542bb5cf6574de75aa3       the working build of fast-4
(ECO, 1.2)       7df3afbb51967e9d5ef0fc20c241dbf3       release 1.2 (signoff-9), the drop-in reference
================ ====================================== =====================================================

Speed grade against release 1.3
-------------------------------

Sign-off's extraction, ps, func mode unless noted; TNS is 0 in every mode and corner. Interfaces are the worst
setup paths at SS from ``make worst-paths``.

=============================== ======================= ======================= =============================================
Figure                          Release 1.3             Release 1.5             Worst path of release 1.5
=============================== ======================= ======================= =============================================
setup SS, TT, FF                +5.4, +68.0, +101.4     +4.9, +71.5, +102.3     ``media_in_data[65]`` to ``u_media_rx.in_data_q[65]``
hold SS, TT, FF                 +24.4, +16.1, +8.2      +24.5, +15.3, +10.3     ``media_in_valid`` to ``u_media_rx.in_valid_q`` at FF
shift setup SS, FF              +7,607.1, +7,800.9      +7,602.1, +7,773.0
media in, input / output        +9.7 / +78.9            +4.9 / +36.6            ``u_core_reset.early_n`` to ``media_in_ready``
media out, input / output       +5.4 / +66.1            +13.8 / +39.4           ``media_out_ready`` to ``u_media_tx.out_data_q[17]``
descriptor, input / output      +22.4 / +102.7          +15.8 / +53.3           ``desc_data[60]`` to ``u_page_ctl.slot_malformed[0]``
completion, input / output      +195.3 / +147.7         +157.1 / +112.5         ``cpl_ready`` to ``u_page_ctl.cpl_valid_q``
write notify, input             +21.1                   +11.7                   ``wnotify_addr[8]`` to ``u_page_ctl.cpl_malformed_q``
AXI4-Lite                       +59.7                   +61.7                   ``axil_wvalid`` to ``axil_awready``, feed-through
``ctl_clk`` register paths      +1,151.8                +1,134.4                ``u_ctl_reset.reset_n`` to ``u_ctl_regs.rdata_q[10]``
``clk`` to ``ctl_clk``          +169.9                  +195.6                  ``u_core_reset.early_n`` to ``u_ctl_regs.rdata_q[9]``
``ctl_clk`` to ``clk``          +423.5                  +448.1                  ``u_ctl_regs.config_enable_q`` to ``u_page_ctl.slot_state[4]``
=============================== ======================= ======================= =============================================

The media inputs are now the closest paths, and the media output's ready input, the worst in release 1.3, has
+13.8 ps. The lane-to-bank table (``doc/lane_bank_fast.csv``) has all 32 pairs at 4 cycles, worst setup +191.2 ps at
SS (lane 1, bank 2) and worst hold +21.4 ps at FF. The clock report gives 2,996 buffers on ``clk`` and 18 on
``ctl_clk``, latency 318.8 to 375.4 ps on ``clk`` and 344.1 to 345.7 ps on ``ctl_clk`` at SS. Sign-off read the clock
slew at TT as 34.3 ps and the port-register skew on ``clk`` as 14.3 ps, against 45.5 ps.

============================================ ========================== ==========================
Figure                                       Release 1.3                Release 1.5
============================================ ========================== ==========================
cells in synthesis, routed                   100,587, 122,186           100,988, 122,612
cells RVT, LVT, SLVT                         88.9%, 10.1%, 1.0%         89.7%, 9.8%, 0.5%
standard-cell leakage SS, TT                 525.8 uW, 52.0 uW          471.1 uW, 43.2 uW
power at TT, workload run, 1.1 GHz           187.53 mW                  187.63 mW
static drop VDD, VSS                         1.84%, 1.84%               1.96%, 1.84%
wire length                                  1.0383 m                   1.0353 m
bench page cycles (workload)                 688                        677
one-bank stream at 4 lanes, cycles a page    1,073 to 1,126             760 to 770
============================================ ========================== ==========================

The one-bank stream's figures are those of the sign-off bench's ``directed`` run, which gave 760 to 770 cycles
(764.6 on average) on the RTL and on the final netlist in sign-off's gate-level runs. ``make rate-lanes`` gives 753
to 770 cycles at four lanes, and 828, 725 to 730 and 703 to 708 at three, five and six. Coverage is 99.3% and 99.0%
of lines and branches, and the bench catches 27 of 30 and 17 of 20 of sign-off's mutants, the six survivors being
those of release 1.4.

What stays open
---------------

- Level ``pce`` (release 1.1, the frozen design) keeps the fixed encode cap, and the one-bank stream completes only
  every 1,073 to 1,102 cycles on its RTL.
- The speed grade's setup margin at SS is +4.9 ps, on the media inputs, whose hold buffers take most of the path.
- Those of releases 1.2 to 1.4: the register files have only typical views and no layout, DRC is judged on a sample
  of its windows, capture mode is not timed, sign-off's rtl check rests on random cycles for some compare points
  (11 of 97,455 at this level), leakage comes from OpenSTA's power engine, and six mutants survive the bench.
