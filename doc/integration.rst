Integration notes
=================

The controller carries two instances of ``pce``. Each is a hard block with its own supply pins on M9 and signal pins on
M3 to M7, and it is placed as delivered, in R0 or MY. This note lists what the chip needs from its surroundings and what
the hand-off contains. The ports and registers are specified in ``doc/interface.rst``.

Hand-off views
--------------

``make handoff`` writes every view into ``build/handoff/``:

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - layout
     - ``pce.gds``
   * - abstract
     - ``pce.lef``
   * - timing views, one per corner
     - ``pce_SS.lib``, ``pce_TT.lib``, ``pce_FF.lib``
   * - scan-inserted netlist
     - ``pce.v``
   * - parasitics
     - ``pce_SS.spef``, ``pce_FF.spef``
   * - constraints by mode
     - ``pce_func.sdc``, ``pce_shift.sdc``
   * - south-edge pin order
     - ``pce_south_pins.txt``, one pin a line, west to east
   * - lane-to-bank table
     - ``pce_lane_bank.csv``, routed worst slack and latency in cycles for each lane and page bank

Clocks and resets
-----------------

``ctl_clk`` must be ``clk`` divided by 2 with its rising edges aligned to rising edges of ``clk``. The block times every path
between the two clocks as a synchronous path, so the chip must balance the two clock pins: the block's constraints take the
two at the same insertion point, and any skew between the pins comes off the 1,000 ps of the crossing paths.

Both resets are synchronous to their clocks and are registered twice inside the block. They need the input delay given in
the constraints (see ``constraints/``), the minimum lengths of ``doc/interface.rst``, and no relation to each other.

Port timing
-----------

The media ports are registered right at the pins and leave 350 ps inside the block on each side. The page-move engine's
flip-flops must therefore sit within the 650 ps of the channel budget on the chip side, with no pipeline station between
them. The descriptor, completion and notify ports leave 550 ps inside, and the AXI4-Lite port 1,200 ps of the control
period. Driving cells and loads are those of the constraints (a BUFx2 drive, 10 fF on media pins and 5 fF on the others).

Scan
----

There are 16 chains, ``scan_in[i]`` to ``scan_out[i]``. Chain 15 is clocked by ``ctl_clk`` and the others by ``clk``. In shift
mode ``scan_en`` and ``test_mode`` are 1 and both clock pins carry the 100 MHz tester clock. ``test_mode`` opens every clock
gate, so capture cycles reach every flip-flop.

Power
-----

The requirements take each memory macro as 3 mW for IR analysis, and the static drop stays within 3% of the supply on each
rail. Sign-off adds those 3 mW to each macro's Liberty power, 8.5 mW a macro in all, so its drop figure is on the safe side of
the requirement's. The M9 supply straps are 2.0 um wide at a 7.2 um pitch, VDD and VSS in turn. The chip's own grid must feed
the M9 pins at the bump pitch assumed in the sign-off configuration (``signoff/pce.toml``, ``[power]``: columns 43.2 um
apart, VDD and VSS columns interleaved, rows 43.2 um apart), and its drop adds to the block's.
