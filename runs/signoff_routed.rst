Sign-off checks on the routed block
===================================

The routed block has 181,999 cells. Its checks were run in groups, one configuration and one output folder each,
on the final DEF and GDS of eco-2 (eco.rst), so that each group's time and peak memory could be read alone; no whole
run was made at this size. Each group printed SIGNOFF PARTIAL, as any run with --only does.

=========================================== ========= ======== ============
Checks                                      Verdict   Time     Peak memory
=========================================== ========= ======== ============
--early on the placed DEF (lock, sdc,       pass      16 min   not kept
constrained, exceptions, taps)
slack, electrical, clocks                   pass      122 min  6.2 GB
placement, macros, grid, routing, antenna   pass      37 min   11.1 GB
(antenna N/A: the kit has no rules)
drc (120 of 600 windows)                    pass      46 min   7.0 GB
lvs (metal traced to the cells' pins)       pass      11 min   10.9 GB
power, ir                                   not ended
=========================================== ========= ======== ============

Timing by sign-off's extraction, in ns:

=============== ============ ============ ============ ============
Mode, corner    Setup        Hold         Setup        Hold
                eco-1        eco-1        eco-2        eco-2
=============== ============ ============ ============ ============
func, SS        0.036        0.012        0.036        0.025
func, TT        0.110        0.006        0.110        0.014
func, FF        0.150        0.0003       0.150        0.008
shift, SS       7.652        0.012        7.652        0.025
shift, TT       7.735        0.006        7.735        0.014
shift, FF       7.781        0.0003       7.781        0.008
=============== ============ ============ ============ ============

No endpoint fails, so the total negative slack is 0 in every mode and corner. The clocks check of eco-2 read a
clock-pin slew of 34.2 ps at the typical corner (limit 60), port-register skew of 13.1 ps against the mean (limit
30), a largest latency of 323 ps (ctl_clk at SS; clk 316 ps) and a skew of 30.6 ps.

The drc check left out 74,087 markers in 14 rules that stock blocks break too, and both decks took the register
files as black boxes, since they have no layout. Paths through the register files rest on their typical-only
Liberty and are estimates. Not run on this layout: design, bench, coverage, mutants, gatesim, equivalence, rtl,
structure, crossings, frozen, corners, parasitics, rebuilt, levels, goals and faults.
