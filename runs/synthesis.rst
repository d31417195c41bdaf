Synthesis: cell count and lane count
====================================

The first synthesis of the whole engine, at four lanes, gave 156,889 cells with 39,858 registers and 28,736 um2 of
cells, three times the estimate of 50,000. Synthesis of each unit alone showed where they went:

=============================== ========== =========
Unit (four lanes, area build)   Cells      Registers
=============================== ========== =========
encode lanes (4)                76,400     19,480
decode lanes (4)                22,000      6,510
packer                          15,670      4,610
receive unit                     8,900      2,720
count-table banks (4)           10,750      2,390
dictionary unit                  5,050      1,260
=============================== ========== =========

The encode lane held four 512-bit line buffers and a window that took two words a cycle with a comparator for each
word and entry. The packer kept a line buffer for each lane port and a 768-bit shift stage, and the decode lane three
line registers. The layout of that netlist grew to 181,999 cells, and its sign-off had to be run in groups, of which
power and ir did not end (signoff_routed.rst). No run of this project measured the memory of a whole sign-off run at
that size, so memory is not the recorded reason. The units were cut before the outline is frozen to bring the count
toward the estimate: two line buffers and a one-word window input in the encode lane, three line buffers and rotated
line writes in the packer, a 16-granule line register in the receive unit, and two line registers in the decode lane.
No function was removed.

Cell count of the whole engine by lane count, after the cuts (commit 962a203, synthesis alone at SS, LVT and SLVT,
1,000 ps):

======= ========== ========== ========== ===================================
LANES   Cells      Registers  Area um2   Workload page_cycles (limit 800)
======= ========== ========== ========== ===================================
3       83,137     25,980     18,024     793
4       99,131     30,982     20,987     688
5       116,399    36,084     24,104     645
6       131,861    41,099     27,039     624
======= ========== ========== ========== ===================================

Three lanes come nearest to 50,000 cells, but their sustained rate of 793 cycles leaves under 1% against the
800-cycle requirement, so the design stays at four lanes, frozen so. No lane count reaches 50,000, and the figure is
reported as it is. In the synthesis used by signoff-5, 15,707 of the 100,411 cells are inverters, and 9,451 of them take a
register's inverted output directly, because the flip-flops that have a scan twin have only an inverted output
(counted by ``scripts/cells_by_unit.py`` and a reading of the netlist; the plan's size table is in the specification).

The page_cycles figures at 3, 5 and 6 lanes come from workload runs of the top-level bench built with the define
PCE_LANES, made while the encode lane was cut and before the packer's last change. The figure at four lanes is from the
sign-off bench run of commit 962a203.

Timing at placement
-------------------

place-1, the first placement of the full design (156,889 cells), missed clk by 65.8 ps at SS in func mode, on nine
endpoints. The worst paths ran from ``wnotify_addr`` into the completion counters of page control, and from the first
core reset stage through the gate on ``media_out_valid``. Page control was changed to register the notify match before
the counters, and the output stage to gate valid after its register. place-2 (152,962 cells) met both modes:

========= ========= ================ ========= =========
Mode      Clock     Setup WNS (ps)   TNS       Hold WNS
========= ========= ================ ========= =========
func      clk       +31.6            0         +1.4
func      ctl_clk   +225             0         +25.7
shift     clk       +7,816           0         +1.4
shift     ctl_clk   +7,584           0         +25.7
========= ========= ================ ========= =========

The worst path left is ``media_out_ready`` into the output stage's space flag (+31.6 ps), the port path that the plan
gives about 175 ps of 311 at SS. These figures are before the size cuts; the cut design is placed by CI at every
landing and its figures are in the CI log.
