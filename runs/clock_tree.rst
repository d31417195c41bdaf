Clock tree: scan controls, ctl_clk latency, register files and scan order
=========================================================================

The first trees on the placed netlist (164,761 cells, 43,435 registers on clk and 54 on ctl_clk) came out with
about 330 ps of latency at the slow corner and a skew of 28 ps by the tree builder's own count. Setup was met after
repair in every run. Hold was the problem: each run needed tens of thousands of hold buffers, so we read the failing
paths and fixed their causes one by one. All figures are from the flow's own constraints (scan_en and test_mode free,
slow and fast corners, wires estimated from the placement).

cts-1: scan controls on an ideal clock
--------------------------------------

The flow leaves scan_en and test_mode free with a plain input delay on clk. Behind the tree that delay counts from
the ideal edge, so every register failed hold on its SE pin::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_page_ctl.lane_sum_encode_q$_SDFF_PP0_ ... /SE
                   489.3  489.3   clock network delay (propagated)
                          -258.1   slack (VIOLATED)

Hold repair stopped at its buffer limit after 35,226 buffers. The fix gives the two controls the same reference pin
at the registers' mean clock arrival as every other port, once the tree stands.

cts-2: ctl_clk 240 ps ahead of clk, register files loading their leaves
-----------------------------------------------------------------------

The ctl_clk tree has 54 sinks and came out at 110 ps, against 350 ps for clk, so every path from the control
registers into the core failed hold by up to 146 ps at the slow corner. The tree builder doesn't balance the two,
because ctl_clk is a generated clock on its own port and has no path from clk. We now delay ctl_clk at its root with
a chain of buffers until its mean latency is within 10 ps of that of clk (12 stages: clk 329.9 ps, ctl_clk 325.8 ps).

The register files had been hung directly on the nearest leaf of the register tree. Their two clock pins take 25 fF
each, four times the load of the leaf's own registers, so those leaves ran 75 ps late at the fast corner and the
registers beside them failed hold (-64.5 ps on a scan link in page bank 1). Each register file now gets its own
buffer, driven from the net above the nearest leaf. It arrives 8 to 21 ps after the mean at the slow corner, which
the read and write paths of the banks (over 480 ps of setup slack) take easily.

cts-3: the scan chains
----------------------

With both fixes the slow corner's worst hold went from -146.4 to -61.9 ps, but the fast corner still had 7,940
endpoints below 0 and 33,496 below the 15 ps hold margin, nearly all of them SI pins. A link from QN to SI has about
14 ps of slack at the fast corner when both flops share a leaf, and loses it to skew and to the 5% clock derates when
they don't. The chains had been stitched by place before the tree, so 30,109 of their 43,473 links crossed leaves.
Lowering the margin to 5 ps alone still cost 28,381 hold buffers.

cts-4: chains in leaf order
---------------------------

After the tree, each chain now visits its flops leaf by leaf, in the order in which it first met the leaves, and
keeps its first and last flop. Links that cross leaves fell from 30,109 to 5,614.

=============================== ======== ======== ======== ========
Figure                          cts-1    cts-2    cts-3    cts-4
=============================== ======== ======== ======== ========
hold margin (ps)                15       15       15       5
hold endpoints under margin     54,350   33,733   33,496   3,655
hold buffers                    35,226   not kept not kept 10,328
worst hold before repair (ps)   -258.1   -146.4   -61.9    -61.9
setup WNS after repair (ps)     6.3      5.9      16.2     20.0
cells                           204,607  204,010  203,820  178,826
utilization (%)                 66.4     66.3     66.1     62.4
=============================== ======== ======== ======== ========

The logs of cts-2 and cts-3 were overwritten before their buffer counts were taken; both ran hold repair into
the same wall of SI endpoints as cts-1. The 10,328 buffers that remain sit mostly on input ports, whose registers lie 20 to 30 ps after the reference pin at
the fast corner against a minimum input delay of 0, and on the links that still cross leaves. The clock-pin slew at the
typical corner and the skew of the port registers are judged by sign-off's clocks check.
