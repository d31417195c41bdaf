Leakage recovery by threshold-voltage swap
==========================================

Release 1.0 was all LVT apart from 3,378 SLVT cells (2.8%), because the flow keeps RVT out of synthesis and repair.
Its setup slack at SS was +55.0 ps in func, and most paths had far more. The RVT twin of an ASAP7 cell has the same
footprint and pins and about a sixth of the leakage (SS Liberty, first leakage state: INVx1 961 pW RVT against
6,158 pW LVT, SDFHx1 3,595 against 23,694 pW). We turned that spare slack into leakage with a stage on the routed
database that swaps masters only, so that placement, clock tree and wiring stay as released. It met every target on
the first full attempt (release_1.1.rst), so the flow itself was not changed.

Method
------

The filled layout that release 1.0 signed off is now the stage ``14_final``. The new stage makes ``final`` from it
in five steps (``make final``):

============ =========== ================================================================================
Step         Tool        What it does
============ =========== ================================================================================
15_vt_hold   router      at FF, tries each register's swap alone and lists those that would take hold under
                         8 ps; none did
15_vt_swap   router      at SS, SLVT to LVT, then LVT to RVT, one cell at a time from the most slack down;
                         a swap stands if every path through the cell keeps 60 ps of setup slack and its hold
                         slack stays over 8 ps or does not fall
15_vt_check  OpenROAD    at SS, then at FF, timed as sign-off times the layout; undoes the swaps on every path
                         that breaks a guard, round by round, until none does
15_vt_apply  router      takes the checked list into the database, writes ``final``, checks the wiring
============ =========== ================================================================================

Only footprint-equal twins are swapped, found by name (``_L``, ``_R``, ``_SL``) and checked in both the LEF and the
Liberty of the corner. The clock tree keeps its flavour: every driver of a net of type CLOCK (3,301 buffers), the
762 clock gates, taps, fill and the register files are left out, so latency and skew stay as signed off. Registers
may swap. Their clock pin load falls slightly (SDFHx1 CLK 0.540 fF LVT, 0.520 fF RVT at FF), which the check and
sign-off time.

The check runs in OpenROAD because the router's timer did not agree with sign-off. On the filled layout of release 1.0,
with the same constraints and parasitics, the router read func setup at SS as +65.6 ps where sign-off read +55.0, the
output paths up to 48 ps worse and the control clock's register paths at +185.6 ps against +1,353.5 ps. OpenROAD,
set up as ``scripts/worst_paths.tcl`` is, read every interface and crossing exactly as sign-off did on release 1.0.
It takes about 150 ms to retime after a single swap, though, against a few ms in the router, so the router chooses and
OpenROAD judges.

Guards
------

The check holds, in OpenROAD's timing:

- func setup at SS at least 50 ps, which leaves 5 ps over the 45 ps target;
- each interface (media, descriptor, completion, write notify, AXI4-Lite, by direction), the control clock and both
  crossings between ``clk`` and ``ctl_clk`` within 7 ps of their slack before the swap, which leaves 3 ps to the
  10 ps that they may lose;
- hold at least 7 ps at FF (2 ps over the target) and at SS, unless it was lower before;
- no new slew or capacitance violation, since an RVT cell drives more weakly than its LVT twin.

The router's setup guard of 60 ps stands 10 ps over the check's because its timer read the port paths up to 10 ps too
well. Shift mode is not judged per swap. Its setup slack was +7,701.8 ps on a 10 ns clock, over six times the
longest data path at SS, and its hold paths are the scan and data paths that func already times at both corners.
Sign-off times both modes after the swap.

Each guard was set from a run. A first attempt decided everything in the router with both corners in one session, and
stopped when an interface fell below its floor on paths with no swapped cell; that led to the check in OpenROAD. A
hold guard of 15 ps at FF then ruled out 9,348 of 31,674 registers, because hold repair had left many ends between
8 and 15 ps; at 8 ps, under the worst hold slack before the swap (9.6 ps in the router, 9.7 in sign-off), none was
ruled out. The first full check left one slew violation behind: ``hold13109/Y``, 382.6 ps against a 320 ps limit at
SS, which a partial sign-off run (signoff-part-1) also found. The check now undoes the swap of any driver of a new
slew or capacitance violation, and that swap was undone.

The check stops on a swap list that names the wrong master for a cell (``make vt-check-bad``, which makes such a
list from the stage's own and requires the error). It stops too if any guard is still broken after the rounds, or
after 20 rounds; neither happened.

The check measures the mean clock arrival, from which the port budgets count, on the layout before the swap.
Sign-off measures it on the swapped layout, where it falls 1.0 ps later at the media output register, so sign-off
reads func setup at SS as +48.7 ps where the check read +50.0.

Swaps
-----

``make vt-swaps`` (``scripts/vt_swaps.py``) on the final layout. The router's pass took 2,954 SLVT cells to LVT and
112,099 LVT cells to RVT, and left 424 and 6,217 untouched on its guards. The check undid 1,345 of the resulting
113,573 swaps at SS, for the setup guard, the interface margins and the slew violation together: 1,265 in its
first round and 80 in ten more. At FF it undid none.

========================= ========= =====
Change                    Cells     Share
========================= ========= =====
LVT to RVT                109,379   97.5%
SLVT to RVT               1,440     1.3%
SLVT to LVT               1,409     1.3%
all                       112,228
========================= ========= =====

============================== ========= ===================================================
Cell type                      Cells     Note
============================== ========= ===================================================
SDFHx1                         30,365    scan flops, 30,365 of the 31,388
INVx1                          15,510    mostly on the flops' QN outputs
AO32x1, AO332x1, AO221x1       20,069
HB1xp67, HB2xp67               9,158     hold buffers
OA332x1                        4,322
NOR2x1, AND2x2, OR2x2          7,271
other types                    25,533
============================== ========= ===================================================

By unit, only the registers carry one in their names (the gates keep synthesis's names): encode lanes 14,288,
decode lanes 4,859, packer 2,827, count-table banks 2,636, media receive 1,701, dictionary unit 1,379, page banks
1,151, crossbar 948, page control 645, lane ports 542, media transmit 485. Of the buffers that layout added, 10,575
hold buffers, 6,004 repair buffers and 444 port buffers were swapped.

The final layout holds 110,819 RVT, 11,455 LVT and 529 SLVT cells (0.4% SLVT). Of the LVT cells, 4,063 are the
clock tree and gates.

.. image:: ../doc/images/pce_vt.png

``make vt-picture`` (``flow/picture_vt.py``) draws the final layout with RVT cells in green, LVT in blue and SLVT in
orange, the clock tree in the lighter shade of its flavour. The picture finds the clock tree by instance name
(4,034 cells), not by net type as the stage does (4,063).

Leakage
-------

``make leakage`` and ``make leakage-start`` (``scripts/leakage.tcl``) on the final and the filled layout, in uW. The
filled layout is cell for cell release 1.0's.

====================== ======== ======== ======== ======== ========
Group                  Cells    SS 1.0   SS 1.1   TT 1.0   TT 1.1
====================== ======== ======== ======== ======== ========
sequential             31,388   880.2    151.4    94.5     12.5
combinational          75,091   822.9    188.2    95.0     19.3
clock tree and gates   4,063    131.4    131.4    11.9     11.9
hold buffers           11,166   28.2     5.1      3.0      0.4
tie                    1,095    0.0      0.0      0.0      0.0
standard cells         122,803  1,862.8  476.2    204.3    44.2
register files         17       2,191.3  2,191.3  2,191.3  2,191.3
====================== ======== ======== ======== ======== ========

Standard-cell leakage fell by 74.4% at SS and 78.4% at TT. The clock tree is now 28% of what is left at SS. By
flavour at SS, release 1.0's LVT cells leaked 1,621.7 uW and its SLVT cells 241.1; now LVT leaks 218.6, RVT 210.3
and SLVT 47.3. The register files have only a typical view, so theirs is the same at every corner.

The figures come from OpenSTA's power engine with the functional constraints' default activity. It weighs each
Liberty leakage state by the probabilities of the pins in its condition as if they were independent. Where a
condition names the output too, the states add up to less than one, so every cell but the flops reads low. Summing
each cell's Liberty average instead gave about 2,168 uW at SS for release 1.0, 14% more. The reduction, which
compares the same engine on both layouts, is less affected. The register files' read data have no function in their
Liberty, so the script holds those pins at a fixed pattern, and 1,511 cells still have a pin without activity
(15.1 uW at SS in release 1.0).

Timing and power
----------------

The check's figures in OpenROAD, before and after the swap, in ps:

========================= ========= ========= ========= =========
Class                     SS before SS after  FF before FF after
========================= ========= ========= ========= =========
func setup, all paths     55.0      50.0      162.5     161.1
func hold, all paths      27.2      24.7      9.7       8.4
ctl_clk                   1,353.5   1,354.5   1,626.2   1,627.0
clk to ctl_clk            230.3     231.0     554.5     555.1
ctl_clk to clk            495.2     495.0     713.1     713.1
media in, input           89.7      90.1      202.5     202.6
media in, output          132.9     132.5     213.6     213.4
media out, input          55.0      50.0      162.5     161.1
media out, output         127.5     120.6     203.5     203.4
descriptor, input         96.0      90.5      294.9     294.8
descriptor, output        168.1     168.0     324.1     324.2
completion, input         292.8     292.6     400.7     400.5
completion, output        247.2     247.7     371.9     372.0
write notify, input       67.1      62.6      281.6     281.9
AXI4-Lite                 230.3     224.8     275.9     275.4
========================= ========= ========= ========= =========

Sign-off's figures for every mode and corner, from the release run signoff-7, are in release_1.1.rst. On the same
layout, the partial run
signoff-record-1 (``--only electrical,slack,power --record``) gave setup +48.7 ps and hold +8.4 ps, both
modes and corners passing, and power 175.65 mW at TT on the workload, against 177.08 mW for release 1.0. Leakage at
TT accounts for 0.16 mW of the 1.43 mW saved. The rest is dynamic, since the RVT cells take less internal energy and
have slightly lower pin capacitance (SDFHx1 D pin 0.607 fF against 0.644 fF at FF).

What stops further swaps
------------------------

What is left in LVT and SLVT outside the clock tree, 7,392 and 529 cells, lies on the paths within about 60 ps of
the setup limit in the router's timer, or on the interfaces that reached their 7 ps margin in the check. Those
interfaces are the media output register's input from ``media_out_ready`` (+48.7 ps in sign-off, 6.3 ps below
release 1.0), the media outputs (-5.6 ps), the descriptor and write-notify inputs (-6.8 and -5.8 ps) and the
AXI4-Lite feed-through from ``axil_awvalid`` to ``axil_wready`` (-5.5 ps). Each interface's worst path after the
swap is in release_1.1.rst.

Next
----

- Count the mean clock arrival again after the swap in the check, so that its setup figure equals sign-off's
  (50.0 against 48.7 ps).
- Swap the clock tree's leaf buffers where the skew allows it: they are now 28% of the leakage left at SS.
- Time the swap in one OpenROAD session per corner with incremental updates in batches, so that one timer both
  chooses and judges.
- Measure leakage from each cell's Liberty average as well, or with the activity of the workload run, to remove the
  engine's low reading.
