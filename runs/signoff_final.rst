Whole sign-off of the strapped grid: SIGNOFF PASS
=================================================

signoff-5 is ``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout of commit 9af54c1: synthesis, every layout
stage to GDS, the hand-off views, the whole sign-off command at ``-j 4``, then the project's own checks on the final
layout. It took 149 minutes in all. The command ended::

    figures: bench_page_cycles=688 synth_cells=1.0039e+05 die_area_um2=41921 core_area_um2=41023
      cell_area_um2=21019 wire_length_um=1.0679e+06 power_mw=177.08 period_ns=1 setup_slack_ns=0.054965
      hold_slack_ns=0.00972 timed_endpoints=1.3052e+05 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS pce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

All seven own checks passed (check-reset-x, check-floorplan, check-slvt, check-scan-shift, clock-report,
lane-bank-table, equivalence). make itself then ended with "make signoff failed: signoff": its recipe compared the
whole last line of the sign-off log with the bare words "SIGNOFF PASS", and the line goes on with the level and the
counts. The recipe now takes a last line that begins with "SIGNOFF PASS"; that test was run on the log of this run
(pass) and of signoff-4 (fail). make signoff has not been run again end to end with the corrected recipe.

Timing with sign-off's extraction, worst slack in ps; no endpoint fails, so TNS is 0 in every mode and corner:

========= ========== ========= =========
Mode      Corner     Setup     Hold
========= ========== ========= =========
func      SS         55.0      27.2
func      TT         122.3     15.2
func      FF         162.5     9.7
shift     SS         7,701.8   27.2
shift     FF         7,812.0   9.7
========= ========== ========= =========

Other figures: static drop 1.784% on VDD (12.5 mV, at the clock buffer beside count-table bank 2) and 1.732% on
VSS (12.1 mV, at lane 0's old-dictionary register file), limit 3%; power 177.1 mW at the typical corner on the
workload run, 144.8 mW of it in the register files; clock-pin slew 33.7 ps at TT (limit 60); port-register skew 8.6 ps
against the mean; clock skew 42.0 ps, largest clock arrival 314 ps; routing 1,067,867 um of signal wire on M2 to M7,
no router marker, open or short; DRC no marker in the rules that it judges on 89 of 442 windows (97,732 markers lie
in the 14 rules that stock blocks break too, which it does not judge); LVS pass with the register files as black
boxes; 122,803 placed cells, 62.8% utilization; lines 99.3%, branches 98.9%; mutants 27 of 30 and 17 of 20.

Own checks (build/checks/final/figures.txt): reset 12 of 12 control outputs known; floorplan 113 rules passed;
SLVT 2.8% of cells; scan shift through 16 of 16 chains of the final netlist; the final netlist EQUIVALENT to the RTL
with scan_en = 0; clk latency 308.1 to 357.1 ps (skew 49.0 ps), ctl_clk 331.8 to 332.6 ps; port-register skew at most
14.6 ps (media output); every lane-to-bank pair in 4 cycles, worst routed setup slack 450.9 ps (lane 2, bank 3).
The table is in lane_bank_signoff5.csv.
