ECO of release 1.2: reserved descriptor bits and ID version 2
=============================================================

Release 1.2 refuses a page whose descriptor has any reserved bit set (bits 31 to 29 and 63 to 40) as malformed,
and reads ``ID`` as ``0x50434502``. The RTL, bench and flow of release 1.1 stay frozen, so ``make`` still rebuilds
release 1.1's layout. The change is a patch in ``eco/`` and an ECO on that layout, signed off as level ``pce_eco``.

The patch
---------

``eco/rtl.patch`` changes two lines of function. In page control, a free slot now loads its malformed flag from the
OR of the 27 reserved bits (``desc_reserved``) instead of 0, in the same cycle in which it loads address and tag. From
then on the page is handled exactly as a page whose header was malformed: it is received to its last beat, passes
through the block, sends no output page and completes with status 2 (1 if aborted). The package's ``BLOCK_ID``
goes from ``0x50434501`` to ``0x50434502``.

Four registers change their next state, listed in ``eco/registers.txt``: ``u_page_ctl.slot_malformed[0]`` and
``[1]`` (``clk``), and ``u_ctl_regs.rdata_q[0]`` and ``[1]`` (``ctl_clk``), the read data bits whose ID constant
changes. Every other register keeps its function, which the equivalence of the final netlist with the patched RTL
proves (below). ``eco/bench.patch`` changes the model and the bench; ``doc/design_review.rst`` rows E1 to E5 hold
the review of the change.

Cones into the layout
---------------------

``make eco-synth`` synthesizes the patched RTL with the release's script. Its netlist is structured differently
throughout (16,842 of 35,732 register and macro inputs have another gate structure than in release 1.1's
netlist, with the same function), so only the four registers' fan-in cones are taken.
``flow/eco_cones.py`` walks each cone back to registers, ports and macros and writes it as a list of gates, leaving
buffers out: 102 gates.

``flow/20_eco_edit.tcl`` then works on release 1.1's final database:

1. Each boundary signal is found by name: a register's output pin, or a port behind its input buffer. The 27
   reserved ports had no load, and each gets a ``BUFx2`` input buffer as the flow gives every input.
2. The gates are created (RVT later where the slack allows), the four registers' D pins are moved to the new cones,
   and every gate that no longer drives anything is removed, 27 in all, including one hold buffer and three
   repair inverters of the old cones.
3. Each gate is placed at the mean of what it connects, in 40 rounds. A boundary input takes the copy of its signal
   (the net itself, or one behind buffers or inverters) within 20 um of the nearest that has the most setup slack,
   and the start net feeds it through a tap, a buffer or inverter beside the copy's driver. Without taps, the new
   wires on the reset register's output cost the descriptor output 4.8 ps and the ``ctl_clk`` to ``clk`` crossing
   4.0 ps on sign-off's timing; with them no interface lost more than 0.6 ps. 57 start nets are tapped.
4. The fillers are taken out, the new cells legalized with every start cell locked, and each filler put back where
   no new cell stands (564 of 444,470 give way); 156 fillers of the start's kind close the gaps.
5. The new cells are sized on the worst path through them, one change at a time, to 60 ps of setup on ``clk`` paths
   and 240 ps on ``ctl_clk`` paths (the router's timer read the new crossing paths 18 ps worse than sign-off).
   Slew and capacitance are repaired on the new nets only, every start cell and net under dont_touch. Hold at FF
   needs no delay cell (+53.9 ps at sign-off). Each new cell then goes to RVT if every path through it keeps the
   guards and 8 ps of hold at FF, else to LVT; SLVT stays only where neither holds.
6. The nets whose pins changed lose their wires and are routed again by the incremental global route.

``flow/21_eco_route.tcl`` routes in detail (0 markers, a few seconds) and ``flow/22_eco_final.tcl`` writes the final
layout, GDS and views follow as for release 1.1 (``make eco-views``).

Cells and nets
--------------

From ``make eco-cells`` (``scripts/eco_cells.py``, start: release 1.1's ``final.def``):

=========================== ========================================================================
Added, 186                  102 cone gates, 27 input buffers, 57 taps; by flavour 155 RVT, 23 LVT, 8
                            SLVT; the largest groups 60 ``BUFx2`` and 58 ``INVx1`` (RVT)
Removed, 27                 the old cones' dead gates: 3 ``AO221x1``, 3 ``AO32x1`` (LVT), 3 ``INVx1``, 3
                            ``OA331x1``, 2 ``AND5x1``, 2 ``AO32x1`` (RVT), 2 ``INVx2``, 2 ``OA332x1`` and 7
                            others, one ``HB1xp67`` among them
Resized, moved              0 and 0 start cells; no register or clock gate added
Fillers                     564 removed, 156 added
Nets rerouted               332: 314 that the stage changed, 18 neighbours; 27 nets removed
=========================== ========================================================================

The 18 neighbours are nets that the detailed router moved to make way, each with a cell within 3.7 um of a new
cell; one is a clock net (``clknet_0__032686_``), whose tree cells and sinks are unchanged. Sign-off's frozen
check counts the same: 186 added, 27 removed (listed under ``except`` in ``signoff/pce_eco.toml``), 0 resized,
0 moved, 359 nets rerouted (332 and the 27 removed gates' nets), and no change to pins, pin order, outline, clock
tree or the M8, V8 and M9 layers.

.. image:: ../doc/images/pce_eco.png
   :width: 700

The picture (``make eco-picture``, ``flow/picture_eco.py``) shows the west part of the die. The reserved pins sit
at the two west corners; the OR tree of the 25 bottom pins lies near them and climbs to the ``slot_malformed``
registers beside the lower west register file, and the ``rdata_q`` cones with their taps lie under the top edge.

Timing of the new paths
-----------------------

On sign-off's parasitics of the final layout (``make worst-paths`` on the slack run eco-slack-3, SS for setup, FF
for hold):

============================================ ========== ===============
Path                                         Slack ps   Where
============================================ ========== ===============
reserved ``desc_data`` to ``slot_malformed``   +100.4   setup at SS
reserved ``desc_data`` to ``slot_malformed``    +53.9   hold at FF
============================================ ========== ===============

The worst one runs from ``desc_data[60]`` through six cells into ``slot_malformed[0]``, the largest an OR4 (73.0
ps), an OA331 (72.6) and an OR3 (55.9): 339.0 ps of the 439.4 ps left after the 450 ps budget.

Before and after
----------------

Sign-off slack run eco-slack-3 on the ECO layout against signoff-7 (release 1.1), SS unless noted, ps:

============================= ============= =============
Figure                        Release 1.1   ECO layout
============================= ============= =============
func setup, worst (TNS 0)     +48.7         +48.7
func hold at FF               +8.4          +8.4
ctl_clk, register to register +1,354.5      +1,377.0
media in, input / output      +88.8/+133.8  +88.8/+133.8
media out, input / output     +48.7/+121.9  +48.7/+121.8
descriptor, input / output    +89.2/+169.3  +89.2/+169.4
completion, input / output    +291.3/+249.0 +293.2/+248.4
write notify, input           +61.3         +61.0
AXI4-Lite, input / output     +224.8/+224.8 +224.9/+224.9
clk to ctl_clk                +231.0        +238.4
ctl_clk to clk                +495.0        +498.4
standard-cell leakage, SS, uW 476.2         477.1
============================= ============= =============

The clk to ``ctl_clk`` crossing gained 7.4 ps because the removed gates no longer load the early reset register's
copies that release 1.1's worst crossing path takes. Leakage (``make leakage`` on the ECO layout) rose 0.20%, from
476.17 to 477.14 uW.

What failed on the way
----------------------

- Structural comparison of the two synthesized netlists could not find the changed registers: synthesis
  restructured 16,842 cones. The list comes from the patch, and equivalence with the patched RTL covers a register
  that it might miss.
- RVT for every new gate left the reserved-bit path at -134.5 ps on the router's timer; the gates now start in
  the synthesized flavour and go to RVT by slack.
- The stock timing repair on the whole design, even with the start cells under dont_touch, swapped pins of start
  gates and left 1,494 far-away nets without wires. The stage now sizes only its own cells.
- The legalizer moved 2,851 locked fillers; the fillers are now taken out and put back.
- The stock filler placement asks for RVT fillers beside RVT cells, which the start layout never needed; the
  stage closes its gaps with the start's fillers.
- The layout stages leave the scan controls free, which made the ECO stage read shift paths as functional
  (-55.3 ps); the ECO stages load the functional constraints as sign-off does (``flow/eco_common.tcl``).
- A size change on a start register slipped through a name check on escaped names; the sizing now takes only
  cells whose name the stage gave.
- Without taps (slack run eco-slack-1) the descriptor output lost 4.8 ps, the media input's ready output 3.7 ps
  and the ``ctl_clk`` to ``clk`` crossing 4.0 ps, all inside the 5 ps allowed but with little to spare.
- Taps chosen by slack alone within 100 um gave long routes from the early reset copies and took the new crossing
  paths to +183.7 ps (eco-slack-2); the choice is now limited to 20 um over the nearest copy, and the ``ctl_clk``
  guard raised to 240 ps.

Sign-off
--------

A whole sign-off run of this layout in the working build (signoff-eco-1, ``make signoff-eco SIGNOFF_FLAGS=--record``,
76 min) gave::

    SIGNOFF PASS pce_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    figures: bench_page_cycles=688 synth_cells=1.0047e+05 die_area_um2=41921 core_area_um2=41023 cell_area_um2=21031
    wire_length_um=1.0704e+06 power_mw=175.66 period_ns=1 setup_slack_ns=0.04874 hold_slack_ns=0.008444

It wrote the level's record, which had none before, and the project's twelve checks of the layout then passed
(``make eco-checks``). Level ``pce`` alone, from a clean checkout of commit 44ef568 with the two-level Makefile
(signoff-8, ``make signoff-pce``, 117 min), gave ``SIGNOFF PASS pce: 30 passed; not applicable: antenna, rebuilt,
levels, faults``, 13 of 13 of the project's checks, and a final DEF byte for byte release 1.1's (md5 3a059e46...).
The release run, ``make signoff`` of both levels in a clean checkout of commit 1a2485b (signoff-9, 182 min), then
gave ``SIGNOFF PASS pce: 30 passed`` and ``SIGNOFF PASS pce_eco: 30 passed`` (the record check now among the
passed), all of the project's checks of both levels, and the same final DEFs as the working build
(release_1.2.rst).

Not checked here: the ECO's own timing stages read the router's timer, whose ``ctl_clk`` figures differ from
sign-off's, so every figure above comes from sign-off's parasitics.
