RTL freeze
==========

The RTL is frozen as it stands since commit 962a203, the last commit that changed ``rtl/``. The bench has grown
since without an RTL change. The failures of signoff-4 were in the power grid and in hold margin, both in the layout
stages, and no sign-off report, review row or failing test called for a further RTL change.

The outline is the one that 52% utilization of the first synthesis of this RTL gave, and every layout since has
used it. It is now a goal of the sign-off configuration (``die_area_um2`` at most 41,921 in
``signoff/pce.limits.toml``):

=============== ====================== ================
Figure          Value                  Source
=============== ====================== ================
die             250.02 x 167.67 um     signoff-4, signoff-5
core            247.86 x 165.51 um     signoff-4, signoff-5
die_area_um2    41,921                 signoff-4, signoff-5
core_area_um2   41,023                 signoff-4, signoff-5
aspect          1.498, long edge south own floorplan check, signoff-4
=============== ====================== ================

From the freeze on, an RTL change needs a reason from a report, a review or a failing test, named in its commit
message and in its run record. The figures of the block at the freeze stand in signoff_final.rst.
