make signoff from a clean checkout
==================================

signoff-4 is ``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout of commit 2f6a4b5: synthesis, every
layout stage to GDS, the whole sign-off command at ``-j 4``, then the project's own checks on the final layout.
It took 132 minutes in all. The layout (the flow's own figures) had no global-route overflow and no router
marker; the ECO stage added 1,025 hold buffers and routed 2,074 nets again. The command ended::

    figures: bench_page_cycles=688 synth_cells=1.0039e+05 die_area_um2=41921 core_area_um2=41023
      cell_area_um2=20976 wire_length_um=1.066e+06 power_mw=176.59 period_ns=1 setup_slack_ns=0.04167
      hold_slack_ns=-6.3e-05 timed_endpoints=1.3052e+05 exceptions=4 excepted_endpoints=0
    SIGNOFF FAIL pce (not signed off): 26 passed; failed: ir, slack; not applicable: frozen, antenna,
      rebuilt, levels, faults, record

runs/signoff.csv holds the recorded figures of this run.

Timing with sign-off's extraction, worst slack in ps, with the total negative slack (TNS):

========= ========== ========= ===== ========= ==========================================================
Mode      Corner     Setup     TNS   Hold      Hold path, TNS
========= ========== ========= ===== ========= ==========================================================
func      SS         41.7      0     24.7      line packer staging to its neighbour's scan input, 0
func      TT         122.1     0     12.2      media receiver to the old dictionary of lane 0, data pin, 0
func      FF         165.0     0     -0.063    media receiver to the old dictionary of lane 0, data pin
                                               ``wdata_in[31]``: 1 of 64,883 endpoints, TNS -0.063
shift     SS         7,696     0     24.7      as func, 0
shift     TT         7,769     0     12.2      as func, 0
shift     FF         7,808     0     -0.063    as func, TNS -0.063
========= ========== ========= ===== ========= ==========================================================

The shift figures are the scan-in and scan-out paths at the 10 ns shift clock; shift mode shares the hold
paths of func.

Other figures of the run: clock-pin slew 32.9 ps at the typical corner (limit 60), largest clock arrival
312 ps (ctl_clk at SS), clock skew 46.7 ps, port-register skew 9.3 ps against the mean; power 176.6 mW at the
typical corner on the workload run, 144.8 mW of it in the register files; routing 1,066,032 um of signal wire
on M2 to M7, none on M1, M8 or M9, no router marker, open or short; DRC no marker in the rules that it judges on
89 of 442 windows (84,449 markers lie in the 14 rules that stock blocks break too); LVS pass with the register
files as black boxes; 121,865 placed cells at 62.7% utilization; lines 99.3% and branches 98.9% covered;
mutants 90% caught (85% of control mutants); equivalence pass; gate-level simulation pass.

Failures
--------

slack (hold at FF)
    One endpoint misses by 0.063 ps: the data input bit 31 of lane 0's old-dictionary register file, from
    the media receiver's dictionary register. The ECO stage had estimated it at +3.4 ps before its own
    detailed route, the flow's extraction read +2.1 ps after it, and sign-off -0.063 ps, against an ECO hold
    margin of 3 ps. The register files' timing is typical only, so this path is an estimate in any case.

ir
    Static drop 3.12% on VDD (21.9 mV at count-table bank 1, east edge) and 3.21% on VSS (22.5 mV at the old
    dictionary of lane 0, west edge), against 3%. The grid of commit 2d65879 took the drop from 4.96% and
    7.87% (signoff-3, signoff_cut.rst) to this. Sign-off charges each register file with its Liberty power
    plus the 3 mW of power.macro_mw, 8.5 mW each, and the 17 register files draw 82% of the block's power.
    All 17 are the worst points of both rails (12 to 22 mV), while standard cells away from them drop 2 to
    9 mV: the register files' M4 stripes reach the grid over a single M5 strap pair every 5.4 um, and the
    current then runs along M6 to an M7 strap up to 5.4 um away. The right-most register files stand 20 um
    east of the last VDD bump column and the left-most 20 um west of the first VSS column.

record
    N/A: the figures were written, as ``--record`` does, and not compared with an earlier record.
