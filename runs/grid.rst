Power grid against static drop, and the ECO's hold margin
=========================================================

signoff-4 (signoff_make.rst) failed on static drop, 3.12% on VDD and 3.21% on VSS against 3%, and on one hold
endpoint at the fast corner, by 0.063 ps.

Reading the drop
----------------

The sign-off command's voltage files of signoff-4 (``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``) were read by
instance. All 17 register files are the worst points of both rails, 12 to 22 mV, while the largest drop of any
standard cell in a 10 x 12 um bin is 14 mV, next to a register file, and 2 to 9 mV away from them. Sign-off charges
each register file 8.5 mW: its Liberty clock power, about 5.5 mW at 1 GHz on both clock pins, plus the 3 mW of
power.macro_mw, which sign-off adds. The 17 files draw 144.8 of the block's 176.6 mW.

A register file's supply is on M4 stripes across its whole width. The core grid crossed an 8.36 um wide file with one
or two M5 strap pairs (5.4 um pitch), and the current then ran along the M6 straps to the nearest M7 strap of its net,
up to 5.4 um away at the 10.8 um M7 pitch. The worst files stand at the east and west edges, 20 um from the nearest
bump column of the failing net.

Changes (commit b292282)
------------------------

- Over each register file, M5 straps at a 1.08 um pitch joined to its M4 stripes, and M7 straps at 3.6 um joined to
  M6 and M8, so that no M6 path to an M7 strap is longer than 1.8 um.
- The core grid stops 1 um from each file, half its placement halo. With the full 2 um, the rails of the rows just
  beside the halo lost their vias to M5 (the grid stage warned of 12 such rails, one beside each of the 12 larger
  files).
- M8 and M9 straps 2.0 um wide in place of 1.6, at the same 7.2 um pitch, since those layers carry no signal.
- The ECO's hold margin 8 ps in place of 3 (commit 3dea356): sign-off read the failing endpoint 3.5 ps worse than the
  ECO's own estimate before its detailed route.

Layout runs
-----------

grid-1 stopped in the detailed-routing stage, whose global route from scratch left one M4 edge one track over
(21 of 21 used) at x = 120 um, y = 15 um in the media band, the edge that had set M4's reserve to 20% before. The
via stacks from the M2 rails up to the core's M5 strap pair there take M4 tracks. grid-2 keeps 15% of M4 for the
router and routed without overflow.

=============================== ============ ============
Figure (flow's extraction)      signoff-4    grid-2
=============================== ============ ============
overflow before detailed route  0            0
router markers                  0            0
setup WNS, slow (ps)            42.7         53.4
worst hold, fast (ps)           2.1          9.6
hold buffers added by the ECO   1,025        1,714
nets routed again by the ECO    2,074        3,368
cells                           121,865      122,803
utilization (%)                 62.7         62.8
=============================== ============ ============

Sign-off checks on grid-2
-------------------------

Two runs of the sign-off command with ``--only`` and their own output folders, on the final layout of grid-2
(commit b292282), each ended SIGNOFF FAIL only because the rows of signoff/pending that named these items no
longer had a failure under them; the rows are now removed.

``--only power,ir`` (42 minutes)::

    pass drop/VDD 1.784 % (at most 3), 12.5 mV at g_ct_bank[2].u_ct_bank.u_sram.g_macro.u_macro_clock (230.364, 76.95)
    pass drop/VSS 1.732 % (at most 3), 12.1 mV at g_dec_lane[0].u_dec_lane.u_old_dict.g_macro.u_macro (5.476, 119.76)
    figures: power_mw=177.08

``--only slack`` (30 minutes), worst slack in ns, TNS 0 everywhere:

========= ======== ======== ======== ========
Mode      Setup SS Hold SS  Setup FF Hold FF
========= ======== ======== ======== ========
func      0.0550   0.0272   0.1625   0.0097
shift     7.7018   0.0272   7.8120   0.0097
========= ======== ======== ======== ========

The drop fell from 3.12% and 3.21% to 1.78% and 1.73%, and the worst VDD point is no longer a register file but
the clock buffer beside count-table bank 2. The worst hold endpoint is now a media output skid register's scan
input, at +9.7 ps.
