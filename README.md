# todorokite-pce: page recompression engine

The page recompression engine rebuilds a compressed 4 KB page whose new contents no longer fit its allocation, for the
CXL memory-tiering controller, which carries two of them. It receives the old compressed page, expands it with four
decode lanes into a banked page image, counts the page's repeated 32-bit words in a banked count table with hash
chains, keeps up to 64 of them as the new dictionary, re-encodes every line with four encode lanes and streams the page
out with a new size class. The block is one flat ASAP7 design at 1.0 GHz with 17 register-file macros around a 4 x 8
lane crossbar.

![Routed layout](doc/images/pce_routed.png)

The routed block, die 250.02 x 167.67 um, from the layout of sign-off run signoff-5 (commit 9af54c1): page banks in
four facing pairs around the central crossbar channel, old dictionaries on the west, count-table banks on the east,
the new dictionary in the south-east band, media pins on the south edge.

## Targets and results

The block is **signed off**: signoff-5, `make signoff` from a clean checkout of commit 9af54c1, gave
`SIGNOFF PASS pce: 28 passed` and all seven of the project's own checks passed
([runs/signoff_final.rst](runs/signoff_final.rst)). Commits after 9af54c1 change only documents, run records and
the verdict test of the `make signoff` recipe. Every figure below comes from signoff-5; *own* marks the project's
own scripts, run by the same `make signoff` on the same layout.

| Target | Limit | Measured (signoff-5) |
|---|---|---|
| Core clock, setup at SS, 5% OCV | 1,000 ps, uncertainty 30 ps | WNS +55.0 ps, TNS 0 (func); shift +7,701.8 ps, TNS 0 |
| Setup at TT and FF | as above | +122.3 ps and +162.5 ps, TNS 0 |
| Hold at SS, TT, FF | uncertainty 10 ps | +27.2, +15.2, +9.7 ps, TNS 0, both modes |
| Control clock | 2,000 ps, uncertainty 60 ps | within the figures above (both clocks timed together) |
| Port budgets (media 650 ps, descriptor 450 ps, AXI4-Lite 800 ps) | as stated | met, in the setup and hold figures |
| Clock-pin slew at TT | 60 ps | 33.7 ps |
| Port-register skew against the mean | 50 ps on clk, 100 ps on ctl_clk (func) | 8.6 ps |
| Static IR drop, each register file at 3 mW added to its Liberty power | 3% per rail | VDD 1.78%, VSS 1.73% |
| DRC | no class beyond a stock block's | pass, 89 of 442 windows |
| LVS | clean | pass, register files as black boxes |
| Routing | no open, short or marker | 0, 0, 0; global route without overflow |
| Power at TT, workload run | none stated | 177.1 mW, 144.8 mW of it in the register files |
| SLVT share | at most 25% of cells | 2.8% (own) |
| Cells | about 50,000 (estimate) | 100,394 in synthesis, 122,803 placed and routed |
| Utilization | 52% at the start | core sized for 52% from synthesis, 62.8% routed with scan, tree and repair (own) |
| Sustained rate at 4 lanes | 800 cycles a page | 688 (`bench_page_cycles`) |
| Page-bank read, any lane to any bank | at most 4 cycles | 4 for all 32 pairs, worst routed setup slack 450.9 ps (own) |
| Count-table lookup | at most 5 cycles | 5, asserted in every bench run |
| Coverage | 90% of lines and branches | 99.3% and 98.9% |
| Mutants caught | 85%, 70% of control mutants | 90% (27 of 30), 85% (17 of 20) |
| Scan | 16 chains, full scan | 16 of 16 chains shift on the final netlist, 31,388 flops (own) |
| Four-state reset | no control output unknown | 12 of 12 outputs known (own) |
| Equivalence, final netlist to RTL | equivalent | equivalent (sign-off's equiv and the own check) |

The lane-to-bank table of the hand-off, every pair's routed worst slack and latency, is written by `make signoff`
to `build/checks/final/timing/lane_bank.csv`; the table of signoff-5 is in
[runs/lane_bank_signoff5.csv](runs/lane_bank_signoff5.csv). The block is flat, so there is no hierarchy to time flat.
The SDC does not limit slew on clock paths (no `set_max_transition -clock_path`), so no own clock-slew script is
needed; sign-off's clocks check reads the clock-pin slew above. The power grid and the hold margin that closed the
last misses are in [runs/grid.rst](runs/grid.rst).

## Status

Closed: the specification, interface and review table (`doc/`); the reference model and the top-level bench; the whole
RTL at full size with 17 macros; the constraints of both modes; synthesis; the layout stages from floorplan to GDS
with scan swap and 16 stitched chains, clock trees built by script with the register-file clock pins on the register
tree, global route without overflow, a scripted ECO stage and the hand-off views (`make views`); the project's own
checks; `make signoff`; CI with coverage and mutants (16 of 16 steps passed at commit 9af54c1 in 16 min 51 s from a
clean checkout); a whole sign-off run with SIGNOFF PASS. signoff/pending is empty.

Open:

- The RTL freeze and its outline are proposed below and wait for the outline to join the locked targets.
- make signoff has not been run end to end since its verdict test was corrected (signoff_final.rst).
- The cell count is about twice the estimate of 50,000; the sign-off size check allows 150,000.

### Known misses and weaknesses

- Six mutants of sign-off's draw survive the bench (numbers from the mutants check of the last whole run), each
  without a better test yet. Four are believed to change nothing that the ports can show, for the reason given,
  which neither a proof nor a test confirms: 18 (one page bank's write clock inverted, which moves the write half a
  cycle and shows only to a read of the same row in the next cycle), 26 (the count's saturation value; the
  specification sends a word to the dictionary only when its count crosses 2), 94 and 95 (a line-size table entry's
  clock gate left shut during reset, which shows only if an entry is read before its line's size arrives). For 23
  (one merge bit of the encode window stuck at 0) and 91 (the narrow-word shift of slot 14 in decode lane 1) no bench
  case yet reaches the difference, and whether any input does is not known.
- The register files have typical-only timing and no layout: their timing, power and the drop at them are estimates,
  and DRC and LVS take them as black boxes. The drc check ran on a sample of 89 of the die's 442 windows.
- Equivalence and the rtl check compare with scan_en = 0 and test_mode = 0; the scan chains are checked by the own
  scan shift simulation.

## RTL freeze

Proposed for the RTL as it stands since commit 962a203 ([runs/rtl_freeze.rst](runs/rtl_freeze.rst)), signed off in
signoff-5, with the outline that 52% utilization gave: die 250.02 x 167.67 um (die_area_um2 41,921),
core 247.86 x 165.51 um (core_area_um2 41,023). After the freeze an RTL change needs a reason from a report, a
review or a failing test.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, `pce.sv` the top |
| `models/` | simulation models of the two register-file macros and the clock-gate cell |
| `tb/` | top-level testbench, reference model, unit benches in `tb/unit/` |
| `constraints/` | SDC by mode, `func.sdc` and `shift.sdc` |
| `flow/` | layout stages and their settings |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools ([tools/README.rst](tools/README.rst)) |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and records |

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and the four tools named in
[tools/README.rst](tools/README.rst), with OpenROAD, OpenSTA, Yosys, Verilator and KLayout, all installed on the ASAP7
machine, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `build/` holds every result and is never
committed.

## Use

| Command | What it does |
|---|---|
| `make synth` | synthesis |
| `make place` | floorplan, macros, pins, power grid, taps, scan swap, global placement, scan stitching, detailed placement |
| `make timing-place` | timing at placement, both modes |
| `make route`, `make gds` | clock tree, global and detailed routing, ECO, fill, and the GDS |
| `make views` | hand-off views: LEF, netlist, SDC by mode, and Liberty and SPEF for each corner |
| `make signoff` | the whole flow to GDS and views, the whole sign-off run, then the project's own checks on the final layout; figures in `build/checks/final/figures.txt` |
| `make readme-picture` | the picture above, from the routed layout |
| `make check-floorplan` | floorplan and scan rules of the placed design |
| `make lanes` | short bench runs at 3, 5 and 6 lanes |
| `bash .ci/run` | the CI checks, which are the test command of this repository (about 17 minutes) |
