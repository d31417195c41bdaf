Worst paths of the release run
==============================

The worst paths of signoff-6 (commit 435ff99), by class, as ``make signoff`` wrote them to
``build/checks/final/timing/paths.txt`` with ``scripts/worst_paths.tcl``. The script reads sign-off's exported
database, sign-off's parasitics of one corner a session and ``constraints/func.sdc``, and its worst func setup at SS
and hold at FF equal sign-off's to 0.1 ps. Times are in ps. A path's unit comes from its instance names, and an
interface's budget is the time that the chip takes outside the block, counted from the mean clock arrival at the
block's registers.

============================== ========== ================================================================
Class                          Slack (ps) Start and end
============================== ========== ================================================================
func setup at SS, all paths    +55.0      ``media_out_ready`` to ``u_media_tx.out_data_q[79]`` (media transmit)
func hold at FF, all paths     +9.7       ``u_media_tx.out_data_q[173]`` to ``u_media_tx.skid_data_q[211]/SI``
                                          (media transmit, a scan stitch)
``ctl_clk`` setup at SS        +1,353.5   control reset to ``u_ctl_regs.rdata_q[11]``
``clk`` to ``ctl_clk``, SS     +230.3     core reset to ``u_ctl_regs.rdata_q[12]``
``ctl_clk`` to ``clk``, SS     +495.2     ``u_ctl_regs.config_enable_q`` to ``u_page_ctl.slot_state[4]``
media in, 650 ps outside       +89.7      ``media_in_data[243]`` in; +132.9 out (``media_in_ready``)
media out, 650 ps outside      +55.0      ``media_out_ready`` in; +127.5 out (``media_out_valid``)
descriptor, 450 ps outside     +96.0      ``desc_data[6]`` in; +168.1 out (``desc_ready``)
completion, 450 ps outside     +292.8     ``cpl_ready`` in; +247.2 out (``cpl_data[45]``)
write notify, 450 ps outside   +67.1      ``wnotify_addr[14]`` in; the interface has no output
AXI4-Lite, 800 ps outside      +230.3     ``axil_wvalid`` to ``axil_wready``, a path through the block
============================== ========== ================================================================

Excerpt
-------

::

    func setup at SS, worst of all: slack +55.0
      start    media_out_ready (port, clk)
      end      u_media_tx.out_data_q[79]$_DFFE_PP_/D (media transmit, clk)
      launch   clk edge 0.0, mean clock arrival 337.8, input delay 650.0, at the pin 987.8
      data     190.0 to arrival 1177.8, in cell arcs 178.6 (9) and wires 11.3
               largest cells _125080_ AO21x2 26.6, hold15428 HB1xp67 24.3, rebuffer6327 BUFx6f 20.3
      capture  clk edge 1000.0, clock at the end 1283.1, clock uncertainty -30.0, clock reconvergence pessimism 0.0, library setup time -20.4, required 1232.7

    ctl_clk setup at SS, register to register: slack +1353.5
      start    u_ctl_reset.early_n$_DFF_P_/QN (control reset, ctl_clk)
      end      u_ctl_regs.rdata_q[11]$_SDFFE_PP0P_/D (control registers, ctl_clk)
      launch   ctl_clk edge 0.0, clock at the start register 335.0
      data     557.6 to arrival 892.6, in cell arcs 543.8 (13) and wires 13.7
               largest cells u_ctl_reset.early_n$_DFF_P_ SDFHx1 76.0, _136135_ INVx1 71.9, _118792_ AND2x2 57.2
      capture  ctl_clk edge 2000.0, clock at the end 2290.8, clock uncertainty -60.0, clock reconvergence pessimism 39.8, library setup time -24.5, required 2246.1

    clk to ctl_clk setup at SS: slack +230.3
      start    u_core_reset.early_n$_DFF_P_/QN (core reset, clk)
      end      u_ctl_regs.rdata_q[12]$_SDFFE_PP0P_/D (control registers, ctl_clk)
      launch   clk edge 1000.0, clock at the start register 1336.9
      data     638.7 to arrival 1975.6, in cell arcs 592.6 (17) and wires 46.2
               largest cells _105718_ AND3x1 73.0, u_core_reset.early_n$_DFF_P_ SDFHx2 60.9, rebuffer8867 INVx4 59.6
      capture  ctl_clk edge 2000.0, clock at the end 2290.6, clock uncertainty -60.0, clock reconvergence pessimism 0.0, library setup time -24.8, required 2205.8

    ctl_clk to clk setup at SS: slack +495.2
      start    u_ctl_regs.config_enable_q$_SDFFE_PP0P_/QN (control registers, ctl_clk)
      end      u_page_ctl.slot_state[4]$_SDFFE_PP0P_/D (page control, clk)
      launch   ctl_clk edge 0.0, clock at the start register 335.1
      data     413.5 to arrival 748.6, in cell arcs 387.1 (10) and wires 26.3
               largest cells u_ctl_regs.config_enable_q$_SDFFE_PP0P_ SDFHx1 68.3, _166209_ AO33x2 45.7, _105166_ INVx2 43.5
      capture  clk edge 1000.0, clock at the end 1289.4, clock uncertainty -30.0, clock reconvergence pessimism 0.0, library setup time -15.6, required 1243.8

    media in input ports media_in_* at SS: slack +89.7
      start    media_in_data[243] (port, clk)
      end      u_media_rx.in_data_q[243]$_DFF_P_/D (media receive, clk)
      launch   clk edge 0.0, mean clock arrival 337.8, input delay 650.0, at the pin 987.8
      data     167.0 to arrival 1154.8, in cell arcs 160.0 (3) and wires 6.9
               largest cells hold12876 HB3xp67 65.5, hold12877 HB3xp67 60.2, input9204 BUFx2 34.3
      capture  clk edge 1000.0, clock at the end 1291.2, clock uncertainty -30.0, clock reconvergence pessimism 0.0, library setup time -16.8, required 1244.5
      budget   650 of 1000 outside, so 350.0 inside from the mean clock arrival; the path takes 167.0 of the 256.7 left

    media in output ports media_in_* at SS: slack +132.9
      start    u_core_reset.early_n$_DFF_P_/QN (core reset, clk)
      end      media_in_ready (port, clk)
      launch   clk edge 0.0, clock at the start register 336.9
      data     188.0 to arrival 524.9, in cell arcs 177.4 (7) and wires 10.4
               largest cells u_core_reset.early_n$_DFF_P_ SDFHx2 60.9, output9455 BUFx3 35.2, _134030_ NOR2x1 21.1
      capture  clk edge 1000.0, clock at the end 1337.8, clock uncertainty -30.0, clock reconvergence pessimism 0.0, output external delay -650.0, required 657.8
      budget   650 of 1000 outside, so 350.0 inside from the mean clock arrival; the path takes 187.1 of the 320.0 left

    media out input ports media_out_* at SS: slack +55.0, the same path as the worst func setup above

    media out output ports media_out_* at SS: slack +127.5
      start    u_core_reset.early_n$_DFF_P_/QN (core reset, clk)
      end      media_out_valid (port, clk)
      launch   clk edge 0.0, clock at the start register 336.9
      data     193.4 to arrival 530.3, in cell arcs 170.3 (8) and wires 23.1
               largest cells u_core_reset.early_n$_DFF_P_ SDFHx2 61.6, rebuffer2071 BUFx6f 22.8, output9713 BUFx12f 20.6
      capture  clk edge 1000.0, clock at the end 1337.8, clock uncertainty -30.0, clock reconvergence pessimism 0.0, output external delay -650.0, required 657.8
      budget   650 of 1000 outside, so 350.0 inside from the mean clock arrival; the path takes 192.5 of the 320.0 left

    descriptor input ports desc_* at SS: slack +96.0
      start    desc_data[6] (port, clk)
      end      u_page_ctl.slot_aborted[0]$_SDFF_PP0_/D (page control, clk)
      launch   clk edge 0.0, mean clock arrival 337.8, input delay 450.0, at the pin 787.8
      data     345.2 to arrival 1133.0, in cell arcs 340.6 (9) and wires 4.6
               largest cells hold14858 HB4xp67 77.7, _118335_ OR5x1 52.6, _150806_ OR3x1 39.2
      capture  clk edge 1000.0, clock at the end 1282.3, clock uncertainty -30.0, clock reconvergence pessimism 0.0, library setup time -23.2, required 1229.1
      budget   450 of 1000 outside, so 550.0 inside from the mean clock arrival; the path takes 345.2 of the 441.3 left

    descriptor output ports desc_* at SS: slack +168.1
      start    u_core_reset.early_n$_DFF_P_/QN (core reset, clk)
      end      desc_ready (port, clk)
      launch   clk edge 0.0, clock at the start register 336.9
      data     352.8 to arrival 689.7, in cell arcs 321.9 (10) and wires 31.1
               largest cells u_core_reset.early_n$_DFF_P_ SDFHx2 60.9, load_slew10827 BUFx3 47.3, _126050_ AND3x2 47.3
      capture  clk edge 1000.0, clock at the end 1337.8, clock uncertainty -30.0, clock reconvergence pessimism 0.0, output external delay -450.0, required 857.8
      budget   450 of 1000 outside, so 550.0 inside from the mean clock arrival; the path takes 351.9 of the 520.0 left

    completion input ports cpl_* at SS: slack +292.8
      start    cpl_ready (port, clk)
      end      u_page_ctl.cpl_valid_q$_SDFFE_PP0P_/D (page control, clk)
      launch   clk edge 0.0, mean clock arrival 337.8, input delay 450.0, at the pin 787.8
      data     149.4 to arrival 937.2, in cell arcs 146.8 (5) and wires 2.6
               largest cells _119545_ AO221x1 40.6, input9005 HB1xp67 39.2, hold15252 HB2xp67 31.3
      capture  clk edge 1000.0, clock at the end 1282.8, clock uncertainty -30.0, clock reconvergence pessimism 0.0, library setup time -22.8, required 1230.0
      budget   450 of 1000 outside, so 550.0 inside from the mean clock arrival; the path takes 149.4 of the 442.2 left

    completion output ports cpl_* at SS: slack +247.2
      start    u_page_ctl.cpl_malformed_q$_SDFFE_PP0P_/QN (page control, clk)
      end      cpl_data[45] (port, clk)
      launch   clk edge 0.0, clock at the start register 332.9
      data     277.7 to arrival 610.6, in cell arcs 270.9 (4) and wires 6.8
               largest cells u_page_ctl.cpl_malformed_q$_SDFFE_PP0P_ SDFHx1 118.4, _105164_ INVx1 71.9, _105248_ AND2x2 45.8
      capture  clk edge 1000.0, clock at the end 1337.8, clock uncertainty -30.0, clock reconvergence pessimism 0.0, output external delay -450.0, required 857.8
      budget   450 of 1000 outside, so 550.0 inside from the mean clock arrival; the path takes 272.8 of the 520.0 left

    write notify input ports wnotify_* at SS: slack +67.1
      start    wnotify_addr[14] (port, clk)
      end      u_page_ctl.entry_aborted[1]$_SDFF_PP0_/D (page control, clk)
      launch   clk edge 0.0, mean clock arrival 337.8, input delay 450.0, at the pin 787.8
      data     375.1 to arrival 1162.9, in cell arcs 370.1 (13) and wires 4.9
               largest cells _136012_ OR5x1 56.2, _160532_ AO331x1 42.8, _104722_ AO221x1 36.8
      capture  clk edge 1000.0, clock at the end 1282.3, clock uncertainty -30.0, clock reconvergence pessimism 0.0, library setup time -22.3, required 1230.0
      budget   450 of 1000 outside, so 550.0 inside from the mean clock arrival; the path takes 375.1 of the 442.2 left

    write notify output ports wnotify_* at SS: none, the interface has no output

    AXI4-Lite input ports axil_* at SS: slack +230.3
      start    axil_wvalid (port, ctl_clk)
      end      axil_wready (port, ctl_clk)
      launch   ctl_clk edge 0.0, mean clock arrival 335.0, input delay 800.0, at the pin 1135.0
      data     109.7 to arrival 1244.7, in cell arcs 105.8 (5) and wires 3.9
               largest cells _118961_ AND4x1 30.2, _169891_ BUFx2 22.4, _118982_ AND2x2 20.0
      capture  ctl_clk edge 2000.0, clock at the end 2335.0, clock uncertainty -60.0, clock reconvergence pessimism 0.0, output external delay -800.0, required 1475.0
      budget   800 of 2000 outside on both sides, so 400.0 inside from the mean clock arrival; the path takes 109.7 of the 340.0 left

    AXI4-Lite output ports axil_* at SS: slack +230.3, the same path as the AXI4-Lite input above

    func hold at FF, worst of all: slack +9.7
      start    u_media_tx.out_data_q[173]$_DFFE_PP_/QN (media transmit, clk)
      end      u_media_tx.skid_data_q[211]$_DFFE_PP_/SI (media transmit, clk)
      launch   clk edge 0.0, clock at the start register 170.8
      data     25.6 to arrival 196.4, in cell arcs 25.4 (1) and wires 0.1
               largest cells u_media_tx.out_data_q[173]$_DFFE_PP_ SDFHx1 25.4
      capture  clk edge 0.0, clock at the end 199.3, clock uncertainty 10.0, clock reconvergence pessimism -28.3, library hold time 5.7, required 186.7

What would be tried next
------------------------

No path needs margin at sign-off. If one did, we would start as follows.

- The worst setup path (+55.0) carries ``media_out_ready`` through nine cells of about 20 ps each into the enables of
  the output and skid registers, and the capture clock reaches ``u_media_tx.out_data_q`` 54.7 ps before the mean
  arrival that the input delay counts from. We would first delay the clock of those registers by about 30 ps and
  take out the hold buffer at the port if hold allows it.
- The worst hold path (+9.7) is a scan stitch inside media transmit with one 25 ps clock-to-output arc against
  28.3 ps of clock pessimism removal. A delay cell on that scan input, or a stitch order that does not join
  neighbours, would add margin.
- The crossing from ``clk`` to ``ctl_clk`` (+230.3) runs from the core reset flop through an inverter chain and an
  AND3x1 of 73 ps into the status read multiplexer. We would upsize that gate and give the control registers their
  own copy of the reset flop. The other direction (+495.2) is a chain of x1 AND gates in the enable decode of page
  control, which would be upsized or flattened.
- Media input (+89.7) spends 126 of its 167 ps in two hold buffers, so one smaller delay cell, or an earlier clock
  at the input registers, would serve. The media outputs (+132.9, +127.5) and ``desc_ready`` (+168.1) start at the
  core reset flop, so a copy of that flop beside the south edge would shorten them.
- The descriptor input (+96.0) passes a 77.7 ps hold buffer and an OR5x1, and the write-notify input (+67.1) an
  address compare of 13 cells led by an OR5x1 and an AO331x1. We would use a smaller hold buffer and split the OR5,
  and rebuild the compare as a balanced tree.
- The completion output (+247.2) starts at an x1 flop with 118 ps of clock-to-output, which would be upsized.
- The AXI4-Lite path (+230.3) is the ready that follows valid in the same cycle. It uses 110 of the 340 ps that the
  two budgets leave, and would be registered if it ever bound.
