Equivalence of the placed netlist from a clean checkout
=======================================================

The first CI run from a clean clone (commit f011b92) passed every step but the last. The check of the placed netlist
against the RTL (100,411 cells, 17 macros compared at their pins, scan_en held at 0, scan outputs removed) ended
without an answer::

    no synthesis stages in build/flow/synth/stages, so the search has no hints
    Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 1382 s

Earlier runs in a working tree had passed because a synthesis stage folder was left there by hand. Synthesis now writes
its inner stages on every run, which leaves the netlist unchanged (the layout stages saw the same netlist and did not
rerun), and the same check then proved the netlist equal to the RTL in about a minute.

======================== ================= =================
Figure                   without stages    with stages
======================== ================= =================
verdict                  inconclusive      equivalent
time                     1,800 s budget    about 60 s
======================== ================= =================

The whole CI run took 59 minutes, most of it in the mutants check (about 11 minutes of the 21 of the first step) and the
early sign-off (12 minutes). The requirements aim at 20 minutes, which is not met yet.
