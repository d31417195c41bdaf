1.1 GHz speed grade
===================

The speed grade (level ``pce_fast``) is release 1.2's function laid out afresh for a 909 ps core clock and a
1,818 ps control clock, in release 1.2's outline, pins and M8 to M9 supply grid. This record keeps the timing of the
existing layouts at the new clock, each run that decided something, and the result against release 1.2.

What exists, timed at 909 ps
----------------------------

Before any layout we timed the two existing layouts with ``constraints/pce_fast/func.sdc`` (the functional
constraints with ``clk`` at 909 ps, ``ctl_clk`` at 1,818 ps and the port budgets unchanged) and with sign-off's
parasitics from the release run signoff-9, at SS in the open timer. ``scripts/path_classes.tcl`` lists every failing
endpoint by class:

* release 1.2's final layout (``build/eco/layout/final.def``, RVT for most cells after release 1.1's recovery) with
  the parasitics of level ``pce_eco``, and
* release 1.0's layout, which is the filled layout before the threshold-voltage swap (``build/flow/layout/14_final.def``,
  LVT with 9.6% SLVT), with the parasitics of level ``pce``. The swap changes no wire, so these are its parasitics.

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

The threshold voltage gives back the whole gap inside the block. Release 1.0's layout (LVT with 9.6% SLVT), placed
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
