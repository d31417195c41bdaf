1.1 GHz speed grade
===================

The speed grade of release 1.3 (level ``pce_fast``) is release 1.2's function laid out afresh for a 909 ps core clock
and a 1,818 ps control clock, in release 1.2's outline, pins and M8 to M9 supply grid. This record keeps the timing
of the existing layouts at the new clock, each run that decided something, and the result against release 1.2.
Release 1.5 builds the speed grade from release 1.4's RTL with the same flow and settings (``release_1.5.rst``).

What exists, timed at 909 ps
----------------------------

Before any layout we timed the two existing layouts with ``constraints/pce_fast/func.sdc`` (the functional
constraints with ``clk`` at 909 ps, ``ctl_clk`` at 1,818 ps and the port budgets unchanged) and with sign-off's
parasitics from the release run signoff-9, at SS in the open timer. ``scripts/path_classes.tcl`` lists every failing
endpoint by class:

* release 1.2's final layout (``build/eco/layout/final.def``, RVT for most cells after release 1.1's recovery) with
  the parasitics of level ``pce_eco``, and
* release 1.0's layout, which is the filled layout before the threshold-voltage swap (``build/flow/layout/14_final.def``,
  LVT with 2.8% SLVT), with the parasitics of level ``pce``. The swap changes no wire, so these are its parasitics.

Hold does not depend on the period, since every hold check of both modes is the same edge pair at 909 ps as at
1,000 ps. Release 1.2 holds +8.4 ps at FF (signoff-9) and release 1.0 +9.7 ps (signoff-6), and the same script at FF
finds no endpoint of release 1.0's layout under +5 ps with the 909 ps constraints.

.. list-table:: Failing setup endpoints at SS, 909 ps
   :header-rows: 1

   * - Class
     - Release 1.0 layout: endpoints, worst ps
     - Release 1.2 layout: endpoints, worst ps
   * - media output port, ``media_out_ready`` input to the output registers' enables
     - 262, -36.0
     - 266, -42.3
   * - write notify input, address compare into page control
     - 3, -23.9
     - 5, -30.0
   * - descriptor input
     - none
     - 1, -1.8
   * - encode lane to encode lane
     - 5, -9.3
     - 1,312, -27.4
   * - count-table bank read into its update register (same-bucket forwarding)
     - none
     - 131, -23.6
   * - page control, dictionary unit, packer, receive unit, each within itself
     - none
     - 217, -24.3 (page control)
   * - between units (reset fan-out, page ports, dictionary to lanes and others)
     - none
     - 141, -14.9 (core reset to packer)
   * - lane-to-bank reads (crossbar, banks, return mux)
     - none
     - none
   * - ``ctl_clk`` register to register, and both crossings
     - none
     - none
   * - all
     - 270, -36.0
     - 2,073, -42.3

The threshold voltage gives back the whole gap inside the block. Release 1.0's layout (LVT with 2.8% SLVT), placed
and routed for 1,000 ps, fails at 909 ps only on two input interfaces and on five paths of one encode lane. Release
1.1's swap to RVT took about 6 ps from the two interfaces, 18 ps from the encode lanes, and enough from page control,
the dictionary unit, the packer, the receive unit, the count table and the reset fan-out to make them fail too. A fresh layout with LVT and
SLVT cells, as release 1.0 was built, therefore needs no change of floorplan for the lanes, the page banks or the
count table.

The two input interfaces are what placement and the clock tree must fix. The worst media path runs from
``media_out_ready`` through its input buffer and a tree of inverters to the enable multiplexers of the 256 output
data registers, which spread along the east half of the south edge:

.. code-block:: text

   650.0  987.8 v input external delay
   ...          media_out_ready -> input buffer -> AO21 -> 3 inverters (fan-out 28)
    20.0 1161.6 ^ _149527_/Y (AND2x4_ASAP7_75t_SL)
    16.1 1177.7 ^ _149762_/Y (AO331x1_ASAP7_75t_SL)
         1177.8   data arrival time
   clock at u_media_tx.out_data_q[79] 1192.1, uncertainty -30.0, setup -20.4
         1141.7   data required time
          -36.0   slack (VIOLATED)

The data path inside the block takes 190 ps, of which 80 ps are the port buffer and the enable logic. The rest of
the loss is the clock. The input delay counts from the mean clock arrival of the port registers with the late derate
(337.8 ps), while the capturing register is clocked on a branch that arrives at 283.1 ps with the early derate. The
5% derates on about 300 ps of clock insertion cost some 30 ps on every port path. A shorter insertion buys only a
tenth of its change there, and the last cells of the path are SLVT already, so the enable tree itself must get
shorter: rebuilt for 909 ps and placed along the row of output registers. The write-notify path is a 29-bit address
compare that runs through eleven cells of page control. Page control stands by the west pins, so the loss is in the
cells, which synthesis for 909 ps can restructure.

Runs
----

fast-1: first layout at 909 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The patched RTL synthesized at 909 ps gives 100,604 cells (21,257.6 um2), against 100,489 at 1,000 ps, so the
period costs the netlist almost nothing. The flow ran with level ``pce``'s settings, release 1.2's outline and the
new constraints. Placement put 108,959 cells at 60.2% with 10.1% SLVT, and the media output's ready input again set
the worst slack after the tree (-36.8 ps before repair, +0.2 ps after, in the router's timer). Two things stopped
the layout from being the speed grade:

* Detailed routing did not start. Its own global route ended with no edge over capacity, but its congestion report
  held one edge from the route of the global-route stage, whose markers are stored with the layout and written
  again by a later route that leaves none (``GRT-1279``). ``flow/12_detail_route.tcl`` now removes the stored markers
  before it routes, and the route then passed.
* The pin placer put the west and north pins (descriptor, completion, write notify, AXI4-Lite) from the new
  netlist, so AXI4-Lite pins moved against release 1.2 and ``make pin-order`` failed. The level now places every
  pin from ``doc/pin_order.rst``, the committed pin order of release 1.2, in ``flow/3_pins_from_order.tcl``, with
  the pin placer's 84 nm depth for those groups.

Sign-off's slack check on the filled layout (``--only slack``) read setup +5.3 ps at SS, +67.3 at TT and +98.2 at
FF, and hold +7.2 ps at FF, so the timing itself closed at the first try.

fast-2: release 1.2's pins
~~~~~~~~~~~~~~~~~~~~~~~~~~

With the pins from the pin order the layout routed with no marker and 122,489 cells (62.7%), and the router's timer
read +2.1 ps of setup and +8.3 ps of hold at FF. Sign-off's slack check read +0.1 ps of setup at SS and +9.5 ps of
hold at FF. The worst paths are again the ready input into the output registers. In the open timer:

.. code-block:: text

   650.0  984.7 v input external delay
    18.9 1008.1 v input9356/Y (BUFx6f_ASAP7_75t_SL)
   ...          AOI21, 4 inverters and a buffer, all SLVT, along the output row
    20.8 1122.9 ^ remap12615/Y (AO22x1_ASAP7_75t_SL)
    24.9 1147.8 ^ hold25485/Y (HB1xp67_ASAP7_75t_L)
         1147.9   data arrival time
          -2.8   slack (VIOLATED)

The enable tree and its multiplexer now take 138 ps where release 1.0's took 190, but the ECO's hold repair put a 25
ps delay cell in front of the register. At FF the same path holds +25.0 ps with it and +13.4 ps without, so the cell
was not needed for sign-off's hold and took the whole setup margin. Hold repair in the flow sees the port paths more
pessimistically than sign-off, and leaves setup at zero in its own timer, which reads up to 10 ps better than sign-off
there.
The threshold-voltage swap of fast-2 then stopped, as it must: its check in the open timer read +0.1 ps on the ready
paths before the swap and -0.1 ps after it, under the 5 ps guard, and there was no slack left to give.

fast-3: hold repair that leaves setup
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Hold repair in the tree, global-route and ECO stages now keeps 10 ps of setup in the router's timer on every path
that it pads (``hold_repair_setup_margin``), the same 10 ps by which that timer reads port paths better than
sign-off. The rest of the flow is fast-2's. The router's timer read +9.3 ps of setup after the ECO and +3.5 ps of hold
at FF, where a few port inputs kept less than the ECO's 8 ps hold margin. Sign-off's slack check:

.. list-table:: Sign-off's slack on the filled layouts, ps
   :header-rows: 1

   * - Run
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - fast-1
     - +5.3
     - +67.3
     - +98.2
     - +26.1
     - +15.3
     - +7.2
   * - fast-2
     - +0.1
     - +62.9
     - +95.9
     - +27.7
     - +16.4
     - +9.5
   * - fast-3
     - +6.3
     - +68.0
     - +101.4
     - +24.3
     - +16.1
     - +7.8

The hold that the flow left under its own margin was not short at sign-off (+7.8 ps at FF), and the ready paths got
their setup back. fast-3 is the layout that goes on to the threshold-voltage swap and sign-off.

Threshold-voltage swap
~~~~~~~~~~~~~~~~~~~~~~

The swap of release 1.1 ran on fast-3 with the guards of the level: setup at SS may not fall under 5 ps in the open
timer (15 ps in the router's timer), nor hold at FF under 7 ps (8 ps). It took 111,503 cells to a slower flavour in
the router's timer, and the check in the open timer undid 399 of them on the ready paths and the media inputs, where
setup stood at 6.3 ps, so 111,104 stand: 106,331 LVT to RVT, 2,469 SLVT to LVT and 2,304 SLVT to RVT. The open timer
read setup 6.3 ps before and 6.1 ps after at SS, and hold 7.8 ps before and 8.2 ps after at FF.

.. list-table:: Standard cells without taps and fill, ``make leakage`` on the layouts before and after the swap
   :header-rows: 1

   * - Layout
     - LVT
     - RVT
     - SLVT
     - Leakage SS, uW
     - Leakage TT, uW
   * - filled, before the swap (``14_final.def``)
     - 116,251 (95.1%)
     - 0
     - 5,935 (4.9%)
     - 1,962.8
     - 222.6
   * - final
     - 12,389 (10.1%)
     - 108,635 (88.9%)
     - 1,162 (1.0%)
     - 525.8
     - 52.0

The swap took 73.2% of the standard cells' leakage at SS. The 1,162 SLVT cells that stay are on the media output's
ready paths and the media inputs along the south edge (``doc/images/pce_fast_vt.png``), and the LVT cells are the
clock tree (3,938 cells, kept as built) and the paths under the guard.

Sign-off
--------

``make signoff-fast`` ran sign-off at ``-j 4`` on the final layout of fast-3 and then the project's own checks.
Run signoff-fast-1 passed 29 checks and failed the record check, because ``runs/signoff.csv`` had no row for the new
level yet. Run signoff-fast-2 is the same make target with ``--record``, on the same layout at commit 3b36dbe, and writes
those rows. It took 70 minutes, sign-off and own checks, and gave the same figures and own-check results as
signoff-fast-1. Its report lines:

.. code-block:: text

   SIGNOFF PASS pce_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  frozen       6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   figures: bench_page_cycles=688 synth_cells=1.0059e+05 die_area_um2=41921 core_area_um2=41023 cell_area_um2=20945
   wire_length_um=1.0383e+06 power_mw=187.53 period_ns=0.909 setup_slack_ns=0.00542 hold_slack_ns=0.008247

.. list-table:: Release 1.2 (signoff-9) against the speed grade (signoff-fast-2), slack in ps
   :header-rows: 1

   * - Figure
     - Release 1.2, 1,000 ps
     - Speed grade, 909 ps
   * - func setup SS, TT, FF
     - +48.7, +119.8, +161.4
     - +5.4, +68.0, +101.4
   * - hold SS, TT, FF, both modes
     - +24.7, +16.0, +8.4
     - +24.4, +16.1, +8.2
   * - shift setup SS, FF
     - +7,642.0, +7,794.9
     - +7,607.1, +7,800.9
   * - ``ctl_clk`` register to register; ``clk`` to ``ctl_clk``; ``ctl_clk`` to ``clk``
     - +1,354.5; +238.4; +498.4
     - +1,151.8; +169.9; +423.5
   * - media in, input and output
     - +88.8, +133.8
     - +9.7, +78.9
   * - media out, input and output
     - +48.7, +121.8
     - +5.4, +66.1
   * - descriptor, input and output
     - +89.2, +169.4
     - +22.4, +102.7
   * - completion, input and output
     - +293.2, +248.4
     - +195.3, +147.7
   * - write notify, input
     - +61.0
     - +21.1
   * - AXI4-Lite
     - +224.9
     - +59.7
   * - lane-to-bank table, worst setup SS and hold FF, 4 cycles for all 32 pairs
     - +280.6, +19.9
     - +171.9 (lane 2, bank 7), +20.3
   * - port-register skew on ``clk``, SS; clock-pin slew, TT
     - 9.7; 33.1
     - 18.7 (limit 45.5); 33.6
   * - static IR drop, VDD and VSS
     - 1.77%, 1.73%
     - 1.84%, 1.84%
   * - power at TT, workload run (register files)
     - 175.66 mW (144.5)
     - 187.53 mW (153.9)
   * - standard-cell leakage SS, TT
     - 477.1, 44.3 uW
     - 525.8, 52.0 uW
   * - SLVT, LVT, RVT share
     - 0.4%, 9.3%, 90.2%
     - 1.0%, 10.1%, 88.9%
   * - cells routed; utilization
     - 122,962; 62.8%
     - 122,186; 62.6%

The worst setup path is still the media output's ready input into the output registers (``media_out_ready`` to
``u_media_tx.out_data_q[43]``), and the worst media input ``media_in_data[221]`` to its register. Both keep the port
budgets at SS with their 259 ps inside. The own checks all passed: four-state reset 12 of 12, floorplan 113 of 113,
SLVT 1.0%, scan shift 16 of 16 chains, equivalence of the final netlist with the patched RTL, views 23 of 23, pin
order against ``doc/pin_order.rst``, leakage and the swap table.

Release 1.3 (commit d5f3acd) was signed off by signoff-10, ``make signoff`` of all three levels in a clean checkout
(release_1.3.rst). It laid out the speed grade again to the same final DEF as the layout above
(md5 692c67d298c8f34f1ec8656314b1f3e1), and gave SIGNOFF PASS with the figures of signoff-fast-2 and the record check
passing; levels ``pce`` and ``pce_eco`` came out byte for byte as releases 1.1 and 1.2 and passed as well.

What stays open: the setup margin of 5.4 ps at SS is thin, and it sits on the media ports, where the budgets leave
259 ps inside.
