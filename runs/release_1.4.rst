Release 1.4: signoff-11
=========================

Release 1.4 is commit 3fe6110, level ``pce_eco``: release 1.2's function with the encode budget
(encode_budget.rst), synthesized and laid out afresh at 1.0 GHz in release 1.2's outline, pins and supply grid.

Runs
----

- signoff-eco-2: ``make signoff-eco SIGNOFF_FLAGS=--record`` in the working checkout at commit 108ac6b, whose
  inputs to the level equal those of 3fe6110. It built the layouts of levels ``pce`` and ``pce_eco`` again
  (final DEFs byte for byte those of releases 1.1 and 1.2, which the drop-in check starts from), signed off level
  ``pce_eco`` and wrote its figures to ``runs/signoff.csv`` (commit d6a9b78). The sign-off took 83 minutes at ``-j 4``.
- signoff-11: ``make signoff-eco`` in the working checkout at commit 3fe6110, on the same build, with the
  record compared. The sign-off took 62 minutes at ``-j 4``, and the record check passed, 15 of 15.
- A clean checkout of 108ac6b built release 1.4's layout again with ``make rate-final`` from an empty ``build/`` and
  an empty home folder, to a final DEF byte for byte the working one (md5 81e2da5002f413f6c06cc3d618552d4c).

A release run of all three levels from a clean checkout, as for release 1.3, was not made for this release. Levels
``pce`` and ``pce_fast`` keep the inputs and the sign-off of release 1.3 (signoff-10).

Verdict
-------

.. code-block:: text

   figures: bench_page_cycles=677 synth_cells=1.007e+05 die_area_um2=41921 core_area_um2=41023 cell_area_um2=21175 wire_length_um=1.0626e+06 power_mw=175.72 period_ns=1 setup_slack_ns=0.064738 hold_slack_ns=0.008632 timed_endpoints=1.3112e+05 exceptions=4 excepted_endpoints=0
   SIGNOFF PASS pce_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The project's own checks after the verdict all passed, 13 of 13: four-state reset, floorplan, SLVT share, scan shift,
clock report, lane-to-bank table, worst paths, equivalence, views, pin order, leakage, swap table and the one-bank
stream at 3 to 6 lanes (``make rate-lanes``). Sign-off's frozen check (6 of 6) holds release 1.2's pins, pin order,
outline and the M8, V8 and M9 grid. ``signoff lock`` passed.

Timing
------

Sign-off's extraction, ps; TNS is 0 in every mode and corner.

===== ====== ============ ===========
Mode  Corner Setup        Hold
===== ====== ============ ===========
func  SS     +64.7        +25.1
func  TT     +139.2       +16.0
func  FF     +178.7       +8.6
shift SS     +7,672.4     +25.1
shift FF     +7,815.3     +8.6
===== ====== ============ ===========

Interfaces and crossings at SS, from ``make worst-paths`` (``scripts/worst_paths.tcl``), against release 1.2:

=============================== ===================== =================== ===================================================
Class                           Release 1.2           Release 1.4         Worst path of release 1.4
=============================== ===================== =================== ===================================================
media in, input / output        +88.8 / +133.8        +82.3 / +141.2      ``media_in_data[47]`` to ``u_media_rx.in_data_q[47]``
media out, input / output       +48.7 / +121.8        +66.7 / +129.2      ``media_out_ready`` to ``u_media_tx.out_data_q[192]``
descriptor, input / output      +89.2 / +169.4        +122.5 / +185.8     ``desc_data[19]`` to ``u_page_ctl.slot_aborted[1]``
reserved descriptor bits        +100.4                +157.3              ``desc_data[29]`` to ``u_page_ctl.slot_malformed[1]``
completion, input / output      +293.2 / +248.4       +309.9 / +252.2     ``cpl_ready`` to ``u_page_ctl.cpl_valid_q``
write notify, input             +61.0                 +90.6               ``wnotify_addr[28]`` to ``u_page_ctl.entry_aborted[1]``
AXI4-Lite                       +224.9                +224.2              ``axil_awvalid`` to ``axil_wready``, feed-through
``ctl_clk`` register paths      +1,377.0              +1,393.2            ``u_ctl_reset.reset_n`` to ``u_ctl_regs.rdata_q[10]``
``clk`` to ``ctl_clk``          +238.4                +214.7              ``u_page_ctl.cpl_malformed_q`` to ``u_ctl_regs.rdata_q[12]``
``ctl_clk`` to ``clk``          +498.4                +447.2              ``u_ctl_reset.early_n`` to ``u_page_ctl.slot_state[5]``
=============================== ===================== =================== ===================================================

The worst setup path of all runs from count-table bank 1's register file into its result register. The
lane-to-bank table (``doc/lane_bank_eco.csv``) has all 32 pairs at 4 cycles, worst setup +254.1 ps at SS (lane 3,
bank 5) and worst hold +20.7 ps at FF (lane 1, bank 0). The clock report gives 3,080 buffers on ``clk`` and 19 on
``ctl_clk``, latency 309.8 to 368.8 ps on ``clk`` and 350.8 to 351.5 ps on ``ctl_clk`` at SS.

Power and size
--------------

============================================ ========================== ==========================
Figure                                       Release 1.2                Release 1.4
============================================ ========================== ==========================
cells in synthesis, routed                   100,472, 122,962           100,696, 123,585
cells RVT, LVT, SLVT                         110,959, 11,466, 537       111,936, 11,118, 531
standard-cell leakage SS, TT                 477.1 uW, 44.3 uW          484.7 uW, 45.2 uW
power at TT, workload run                    175.66 mW                  175.72 mW
static drop VDD, VSS                         1.77%, 1.73%               1.65%, 1.73%
bench page cycles (workload)                 688                        677
============================================ ========================== ==========================

Coverage is 99.3% and 99.0% of lines and branches, and the bench catches 27 of 30, 17 of 20 of sign-off's mutants.
The six survivors are those of release 1.2 (doc/integration.rst, "Known limitations"). A seventh, which held the
skipped flag of lane 2's even words at 1, survived a first run on release 1.4's RTL and is now caught by the
directed test's check that pages of one repeated word are not capped.

What stays open
---------------

- Levels ``pce`` and ``pce_fast`` keep the fixed encode cap, and the one-bank stream completes only every 1,073 to
  1,102 cycles on their RTL. The speed grade has not been laid out with the encode budget.
- Those of release 1.2 and the speed grade: the register files have only typical views and no layout, DRC is judged on
  a sample of its windows, capture mode is not timed, sign-off's rtl check rests on random cycles for some compare
  points, leakage comes from OpenSTA's power engine, and six mutants survive the bench.
