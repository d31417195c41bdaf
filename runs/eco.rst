ECO on the routed block
=======================

The ECO stage reads the routed database with its own extraction, and repairs when setup, slew or capacitance
fail, or when hold is under 3 ps anywhere. It then routes again only the nets whose pins changed or moved, with
every other cell locked.

eco-1: hold at 0.3 ps, and an ECO that didn't run
-------------------------------------------------

On the first routed block the flow's extraction read 1.1 ps of hold at the fast corner (a ctl_clk path), under the
ECO's margin of 2 ps, but the stage left the block as it was. Its test took the worst slack of the first path group
only, which is clk, at 7.8 ps. Sign-off's own extraction then read hold 0.8 ps worse::

    PASS  slack        36 of 36 items passed, 3750 s
    PASS  clocks       16 of 16 items passed, 6934 s
    figures: period_ns=1 setup_slack_ns=0.036067 hold_slack_ns=0.000315

eco-2: worst slack over every group, margin 3 ps
------------------------------------------------

The test now takes the worst slack over every clock and corner, and the margin is 3 ps, since sign-off reads hold
about 1 ps worse than the flow. Hold repair added 556 buffers, 1,302 nets were routed again, and the router left no
marker.

=============================== ========= =========
Figure (flow's extraction)      eco-1     eco-2
=============================== ========= =========
setup WNS, slow (ps)            38.6      38.6
worst hold, fast (ps)           1.1       7.9
hold buffers added              0         556
nets routed again               0         1,302
router markers                  0         0
cells                           181,443   181,999
utilization (%)                 62.8      62.9
=============================== ========= =========

Sign-off on eco-2 (signoff_routed.rst) read hold 7.7 ps at the fast corner, in both modes, against 0.3 ps before,
with setup unchanged at 36 ps at the slow corner.
