# todorokite-pce: page recompression engine

The page recompression engine rebuilds a compressed 4 KB page whose new contents no longer fit its allocation, for the
CXL memory-tiering controller, which carries two of them. It receives the old compressed page, expands it with four
decode lanes into a banked page image, counts the page's repeated 32-bit words in a banked count table with hash
chains, keeps up to 64 of them as the new dictionary, re-encodes every line with four encode lanes and streams the page
out with a new size class. The block is one flat ASAP7 design at 1.0 GHz with 17 SRAM macros around a 4 x 8 lane
crossbar.

![Routed layout](doc/images/pce_routed.png)

The routed block, 291.8 x 195.2 um, from the layout run recorded in [runs/detail_route.rst](runs/detail_route.rst):
page banks in four facing pairs around the central crossbar channel, old dictionaries on the west, count-table banks
on the east, the new dictionary in the south-east band, media pins on the south edge.

## Targets and results

The block is **not signed off**. No whole `signoff` run has been made yet. The figures below name their source:
*bench* is the sign-off bench check of commit 962a203; *synthesis* is synthesis alone at commit 962a203; *layout* is
the flow's own timing of the routed design, made from the RTL before the size cuts (working tree between commits
b480505 and 5847a06, 181,443 cells after the clock tree), with the flow's extraction, not sign-off's.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1,000 ps, setup uncertainty 30 ps | setup WNS +38.6 ps, TNS 0 | layout |
| Hold at FF | uncertainty 10 ps | WNS +1.1 ps | layout |
| Control clock | 2,000 ps, uncertainty 60 ps | setup +184.6 ps, hold +14.2 ps (SS) | layout |
| Router violations | 0 | 0 | layout |
| Sustained rate at 4 lanes | 800 cycles a page | 688 (`bench_page_cycles`) | bench |
| Page-bank read, any lane to any bank | at most 4 cycles | 4, exact, asserted in every run | bench |
| Count-table lookup | at most 5 cycles | 5, exact, asserted in every run | bench |
| Cells | about 50,000 | 100,411 at 4 lanes in the flow's synthesis (83,137 at 3 lanes) | synthesis, [runs/synthesis.rst](runs/synthesis.rst) |
| Core clock at placement, cut design | about -50 ps allowed at placement | func clk WNS -23.9 ps, TNS -94.8 ps (8 endpoints), hold +1.3 ps, shift mode met | placement in CI, commit f011b92 |
| SLVT share | at most 25% | 9.6% | placement in CI, commit f011b92 |
| Starting utilization | 52% | 52.0%, core 247.9 x 165.5 um, die 250.0 x 167.7 um | placement in CI, commit f011b92 |
| Static IR drop | at most 3% per rail | not run | |
| DRC, LVS | no class beyond a stock block's | not run | |
| Coverage | 90% lines and branches | passed | sign-off coverage check, commit 962a203 |
| Mutants | 26 of 30, 14 of 20 in control | 25 of 30, 13 of 20 | sign-off mutants check, commit 962a203 |


## Status

Closed: the specification, interface and review table (`doc/`), the reference model and the top-level bench, whose
eleven runs pass; the whole RTL at full size with 17 macros; the constraints of both modes; synthesis; the layout
stages from floorplan to GDS, with scan swap and 16 stitched chains; the project's own checks (floorplan, SLVT share,
four-state reset, scan shift, clock and lane-to-bank reports); CI.

Open, each also in [signoff/pending](signoff/pending) where the sign-off command judges it:

- The mutants check misses by one mutant in each group. The survivors are in the packer's clock-gate enables, the
  encode window's answer clear and the count-table forward select, and need directed bench cases.
- The cell count is about twice the estimate at every lane count. Three lanes come nearest but leave no margin on the
  rate.
- The cut RTL has been placed but not yet routed, and no whole sign-off run (timing with sign-off's extraction at every
  corner, power, IR drop, DRC, LVS, gate simulation, equivalence of the final netlist) has been made. The outline is
  not frozen.
- CI took 41 minutes from a clean checkout of commit cc32276 (16 steps passed), against an aim of 20 minutes ([runs/equivalence.rst](runs/equivalence.rst)).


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
| `make signoff` | the whole sign-off run and the project's own checks on the routed design |
| `make check-floorplan` | floorplan and scan rules of the placed design |
| `make lanes` | short bench runs at 3, 5 and 6 lanes |
| `bash .ci/run` | the CI checks, which are the test command of this repository |
