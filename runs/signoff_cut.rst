Whole sign-off run on the routed cut design
===========================================

signoff-3 is the first whole run of the sign-off command, on the final layout of cut-final-2 (cut_design.rst):
the layout stages of commit e5fb0ff, with the sources, constraints and configuration of commit e2776aa, in a
clean checkout with the layout copied into it. It took 119 minutes at ``-j 4`` and ended::

    figures: bench_page_cycles=688 synth_cells=1.0039e+05 die_area_um2=41921 core_area_um2=41023 cell_area_um2=20899
      wire_length_um=1.0666e+06 power_mw=176.91 period_ns=1 setup_slack_ns=0.046461 hold_slack_ns=0.002856
      timed_endpoints=1.3052e+05 exceptions=4 excepted_endpoints=0
    SIGNOFF FAIL pce (not signed off): 25 passed; failed: structure, ir, record; open: mutants;
      not applicable: frozen, antenna, rebuilt, levels, faults

Timing with sign-off's extraction, worst slack in ps. No endpoint fails in any mode or corner, so TNS is 0:

========= ========== ========= ==========================================================
Mode      Corner     Setup     Hold (path)
========= ========== ========= ==========================================================
func      SS         46.5      21.7 (line packer staging, scan input)
func      TT         127.7     11.5 (encode line buffer, scan input)
func      FF         168.4     2.9 (media receiver to old dictionary of lane 2, data pin)
shift     SS         7,703     21.7
shift     TT         7,790     11.5
shift     FF         7,836     2.9
========= ========== ========= ==========================================================

The clocks check read a clock-pin slew of 33.8 ps at the typical corner (limit 60) and a port-register skew of
at most 12.1 ps against the mean (limit 50). Routing found no open, short or rule violation, LVS no open or
short, and DRC no marker in the rules that it judges, on 89 of the die's 442 windows (54,434 markers lie in the
14 rules that stock blocks break too). Power on the workload run is 176.9 mW at the typical corner, with each
register file at 3 mW. The register files have typical-only timing and no layout, so paths through them, their
power and the drop at them are estimates.

Failures and what followed
--------------------------

structure
    Three completion bits are constant (the reserved bit 31 and the upper two bits of the status field) and 52
    inputs are unread (address bits 1 and 0, write data above bit 12 with its strobes, descriptor bits outside
    address and tag). The interface leaves each of them unused, and each group is now listed under [[allow]]
    with that reason (commit 9b8752e).

ir
    Static drop 4.96% on VDD (at count-table bank 1, east edge) and 7.87% on VSS (at the old dictionary of
    lane 2, west edge), against 3%. VSS dropped 15 mV even under its own bumps, against 0.6 mV for VDD::

        VSS  min 15.1  p10 18.7  p50 26.4  p90 35.3  max 55.1 mV
        VDD  min  0.6  p10  3.4  p50  8.2  p90 15.1  max 34.7 mV

    The largest VSS current, 13.9 mA, ran along the M9 strap at x = 111.08 um from the bump at y = 60.2 um
    to the next M8 VSS strap at 67.9 um. With M8 at a 21.6 um pitch, the VDD bumps stood next to an M8 VDD
    strap and the VSS bumps up to 7.7 um from one, and M9 is 0.4 ohm a square in sign-off. M8 and M9 now run
    at a 7.2 um pitch and M7 at 10.8 um (commit 2d65879), which puts every bump within 3.6 um of an M8 strap
    of its net and cuts the top mesh's resistance to a third.

record
    runs/signoff.csv did not exist. make signoff passes ``--record`` through SIGNOFF_FLAGS.

mutants
    This checkout's bench still caught 25 of 30 and 13 of 20. The bench run +test=dictionary of commit 30bd3f6
    catches 27 and 17 in the sign-off check run with its own output folder.
