RTL freeze proposal
===================

The RTL is proposed for freeze as it stands since commit 962a203, the last commit that changed ``rtl/``. The
bench has grown since (commit 30bd3f6, a run whose pages fix the new dictionary) without an RTL change. No sign-off
report, review row or failing test calls for a further RTL change: the failures of signoff-4 are in the power grid
and in hold margin, both in the layout stages.

The outline is the one that 52% utilization of the first synthesis of this RTL gave, and every layout since has
used it:

=============== ====================== ================
Figure          Value                  Source
=============== ====================== ================
die             250.02 x 167.67 um     signoff-4
core            247.86 x 165.51 um     signoff-4
die_area_um2    41,921                 signoff-4
core_area_um2   41,023                 signoff-4
aspect          1.498, long edge south own floorplan check, signoff-4
=============== ====================== ================

With the freeze, the outline joins the targets in the sign-off configuration, and an RTL change needs a reason from
a report, a review or a failing test. The figures of the block at the freeze stand in the README and in
signoff_make.rst.
