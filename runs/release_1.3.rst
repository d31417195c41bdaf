Release 1.3: signoff-10
=======================

Release 1.3 is commit d5f3acd, signed off by signoff-10: ``make signoff`` in a clean checkout of that commit, with an
empty ``build/`` and an empty home folder. The command signs off three levels one after the other, each from
synthesis through the layout stages, GDS, views, sign-off at ``-j 4`` and the project's own checks:

- level ``pce``, release 1.1, rebuilt from the frozen RTL, bench and flow;
- level ``pce_eco``, release 1.2, the ECO on release 1.1's final layout with the patched RTL and bench;
- level ``pce_fast``, the 1.1 GHz speed grade of release 1.2 (speed_grade.rst), laid out afresh at 909 ps in
  release 1.2's outline, pins and supply grid.

The run started at 23:00:50 and make returned at 03:28:02 with exit status 0, 267 minutes in all: 99 minutes for
level ``pce``, 73 for ``pce_eco`` and 95 for ``pce_fast``. Free memory was at least 18 GB in each of the
four samples taken during the run.

Verdicts
--------

Each level's sign-off ended:

.. code-block:: text

   figures: bench_page_cycles=688 synth_cells=1.0039e+05 die_area_um2=41921 core_area_um2=41023 cell_area_um2=21019 wire_length_um=1.0679e+06 power_mw=175.65 period_ns=1 setup_slack_ns=0.048721 hold_slack_ns=0.008444 timed_endpoints=1.3052e+05 exceptions=4 excepted_endpoints=0
   SIGNOFF PASS pce: 30 passed; not applicable: antenna, rebuilt, levels, faults

   figures: bench_page_cycles=688 synth_cells=1.0047e+05 die_area_um2=41921 core_area_um2=41023 cell_area_um2=21031 wire_length_um=1.0704e+06 power_mw=175.66 period_ns=1 setup_slack_ns=0.04874 hold_slack_ns=0.008444 timed_endpoints=1.3052e+05 exceptions=4 excepted_endpoints=0
   SIGNOFF PASS pce_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

   figures: bench_page_cycles=688 synth_cells=1.0059e+05 die_area_um2=41921 core_area_um2=41023 cell_area_um2=20945 wire_length_um=1.0383e+06 power_mw=187.53 period_ns=0.909 setup_slack_ns=0.00542 hold_slack_ns=0.008247 timed_endpoints=1.3052e+05 exceptions=4 excepted_endpoints=0
   SIGNOFF PASS pce_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults

The own checks that followed each verdict all passed: 13 for level ``pce`` (four-state reset, floorplan, SLVT share,
scan shift, clock report, lane-to-bank table, worst paths, equivalence, views, pin order, leakage, leakage before the
swap, swap table), 12 for ``pce_eco`` (the same without the two swap checks, with the ECO's cell list) and 12 for ``pce_fast`` (those of
level ``pce`` without the leakage before the swap).

Final layouts
-------------

================ ====================================== =========================================================
Level            md5 of the final DEF                   Same as
================ ====================================== =========================================================
``pce``          3a059e4687162b7a262bff28b43a2a89       release 1.1 (signoff-7, signoff-9)
``pce_eco``      7df3afbb51967e9d5ef0fc20c241dbf3       release 1.2 (signoff-9)
``pce_fast``     692c67d298c8f34f1ec8656314b1f3e1       the working build on which signoff-fast-2 ran
================ ====================================== =========================================================

Records
-------

The record check passed at every level, 15 of 15 figures within their tolerance of ``runs/signoff.csv``, and every
figure in the three ``figures:`` lines above equals the recorded one. So no row was renewed: those of levels ``pce``
and ``pce_eco`` are from signoff-7 and signoff-eco-1, and those of ``pce_fast`` from signoff-fast-2 (commit 9dd2f93).
Apart from its file paths and the bench's wall time, level ``pce_fast``'s sign-off report equals signoff-fast-2's item
by item. Sign-off's frozen check of ``pce_fast`` (6 of 6) holds release 1.2's pins, pin order, outline and the M8,
V8 and M9 grid. ``signoff lock`` passed after the run.

Targets of the speed grade
--------------------------

Sign-off's extraction, ps; TNS is 0 in every mode and corner.

===== ====== =========== ===========
Mode  Corner Setup       Hold
===== ====== =========== ===========
func  SS     +5.4        +24.4
func  TT     +68.0       +16.1
func  FF     +101.4      +8.2
shift SS     +7,607.1    +24.4
shift TT     +7,733.0    +16.1
shift FF     +7,800.9    +8.2
===== ====== =========== ===========

Interfaces and crossings at SS, from this run's ``make worst-paths`` on the speed grade (``scripts/worst_paths.tcl``):

=============================== ===================== =================== ===================================================
Class                           Release 1.2 (1,000)   Speed grade (909)   Worst path of the speed grade
=============================== ===================== =================== ===================================================
media in, input / output        +88.8 / +133.8        +9.7 / +78.9        ``media_in_data[221]`` to ``u_media_rx.in_data_q[221]``
media out, input / output       +48.7 / +121.8        +5.4 / +66.1        ``media_out_ready`` to ``u_media_tx.out_data_q[43]``
descriptor, input / output      +89.2 / +169.4        +22.4 / +102.7      ``desc_data[2]`` to ``u_page_ctl.slot_aborted[0]``
completion, input / output      +293.2 / +248.4       +195.3 / +147.7     ``cpl_ready`` to ``u_page_ctl.cpl_valid_q``
write notify, input             +61.0                 +21.1               ``wnotify_addr[22]`` to ``u_page_ctl.entry_aborted[1]``
AXI4-Lite                       +224.9                +59.7               ``axil_awvalid`` to ``axil_wready``, feed-through
``ctl_clk`` register paths      +1,377.0              +1,151.8            ``u_ctl_reset.reset_n`` to ``u_ctl_regs.rdata_q[8]``
``clk`` to ``ctl_clk``          +238.4                +169.9              ``u_page_ctl.cpl_aborted_q`` to ``u_ctl_regs.rdata_q[14]``
``ctl_clk`` to ``clk``          +498.4                +423.5              ``u_ctl_regs.config_enable_q`` to ``u_page_ctl.slot_state[4]``
=============================== ===================== =================== ===================================================

The lane-to-bank table of this run (``doc/lane_bank_fast.csv``, the same as the committed file) has all 32 pairs at
4 cycles, worst setup +171.9 ps at SS (lane 2, bank 7) and worst hold +20.3 ps at FF (lane 1, bank 0). The
count-table lookup takes 5 cycles, asserted in every bench run.

Power and threshold voltage, from this run's own checks (``make leakage``) and sign-off's power check:

============================================ ========================== ==========================
Figure                                       Release 1.2 (1.0 GHz)      Speed grade (1.1 GHz)
============================================ ========================== ==========================
cells RVT, LVT, SLVT                         110,959, 11,466, 537                   108,635, 12,389, 1,162
standard-cell leakage SS, TT                 477.1 uW, 44.3 uW          525.8 uW, 52.0 uW
power at TT, workload run                    175.66 mW                  187.53 mW
static drop VDD, VSS                         1.77%, 1.73%               1.84%, 1.84%
============================================ ========================== ==========================

What stays open
---------------

- The speed grade's setup margin at SS is 5.4 ps, on the media output's ready input into the output registers; the
  port budgets leave 259 ps inside the block on the media ports.
- Those of release 1.2: the register files have only typical views and no layout, DRC is judged on a sample of its
  windows, capture mode is not timed, sign-off's rtl check rests on random cycles for 8 compare points, leakage comes
  from OpenSTA's power engine, and six mutants of sign-off's draw survive the bench (doc/integration.rst, "Known
  limitations").
