# todorokite-pce: page recompression engine

The page recompression engine rebuilds a compressed 4 KB page whose new contents no longer fit its allocation, for the
CXL memory-tiering controller, which carries two of them. It receives the old compressed page, expands it with four
decode lanes into a banked page image, counts the page's repeated 32-bit words in a banked count table with hash
chains, keeps up to 64 of them as the new dictionary, re-encodes every line with four encode lanes and streams the page
out with a new size class. The block is one flat ASAP7 design at 1.0 GHz with 17 register-file macros around a 4 x 8
lane crossbar.

![Floorplan of the routed block](doc/images/pce_floorplan.png)

The floorplan of the released layout, die 250.02 x 167.67 um, drawn by `flow/picture_floorplan.py` from the final DEF
of sign-off run signoff-6 (commit 435ff99), whose placement release 1.1 keeps: page banks P0 to P7 in four facing
pairs around the central crossbar channel, old dictionaries D0 to D3 on the west, count-table banks C0 to C3 on the
east, the new dictionary N in the south-east band. Standard cells are coloured by unit, pins are marked outside the
edge by interface (media on the south edge), and the M8/M9 supply straps are the thin red (VDD) and blue (VSS) lines.
The cells of release 1.1 by threshold voltage are drawn in [doc/images/pce_vt.png](doc/images/pce_vt.png), and the cells
that the ECO of release 1.2 added and removed in [doc/images/pce_eco.png](doc/images/pce_eco.png).

## Targets and results

Release 1.2 is **signed off**: signoff-9, `make signoff` from a clean checkout of commit 1a2485b, gave
`SIGNOFF PASS pce: 30 passed` for level `pce` (release 1.1, rebuilt unchanged) and `SIGNOFF PASS pce_eco: 30 passed`
for level `pce_eco` (release 1.2), each with both goals and the record check, and all of the project's checks of
both levels passed ([runs/release_1.2.rst](runs/release_1.2.rst)). Release 1.2 is release 1.1's layout with a
functional ECO; its targets against release 1.1 are in the section [Release 1.2](#release-12) below. Commits after
1a2485b change only documents and run records.

Release 1.1 is signed off by signoff-7, `make signoff` from a clean checkout of commit 754b7ad, which gave
`SIGNOFF PASS pce: 30 passed` with both goals, the record check and the frozen check, and all thirteen of the
project's own checks passed ([runs/release_1.1.rst](runs/release_1.1.rst)); signoff-9 rebuilt it byte for byte. It
is release 1.0's layout with 112,228 cells swapped to a twin of another threshold voltage for leakage
([runs/leakage_recovery.rst](runs/leakage_recovery.rst)). The table below is level `pce`, release 1.1: every figure
comes from signoff-7 (signoff-9 gave the same), with release 1.0's (signoff-6, commit 435ff99) beside it where the
swap moved it; *own* marks the project's own scripts, run by the same `make signoff` on the same layout. TNS is 0 in
every mode and corner.

| Target | Limit | Measured (signoff-7) | Release 1.0 |
|---|---|---|---|
| Core clock `clk`, setup at SS, 5% OCV | 1,000 ps, uncertainty 30 ps | WNS +48.7 ps (func); shift +7,642.0 ps | +55.0; +7,701.8 |
| Setup at TT and FF | as above | +120.4 ps and +160.6 ps (func) | +122.3, +162.5 |
| Hold at SS, TT, FF | uncertainty 10 ps | +24.7, +16.0, +8.4 ps, both modes | +27.2, +15.2, +9.7 |
| Control clock `ctl_clk`, setup at SS | 2,000 ps, uncertainty 60 ps | WNS +1,354.5 ps inside `ctl_clk`; crossings +231.0 ps (`clk` to `ctl_clk`), +495.0 ps (`ctl_clk` to `clk`) (own) | +1,353.5; +230.3, +495.2 |
| Media input and output, SS | 650 ps outside | inputs +88.8 ps (`media_in_*`), +48.7 ps (`media_out_ready`); outputs +133.8 ps, +121.9 ps (own) | +89.7, +55.0; +132.9, +127.5 |
| Descriptor, SS | 450 ps outside | input +89.2 ps, output +169.3 ps (own) | +96.0, +168.1 |
| Completion, SS | 450 ps outside | input +291.3 ps, output +249.0 ps (own) | +292.8, +247.2 |
| Write notify, SS | 450 ps outside | input +61.3 ps, no output (own) | +67.1 |
| AXI4-Lite, SS | 800 ps outside | +224.8 ps, the `axil_awvalid` to `axil_wready` feed-through (own) | +230.3 |
| Standard-cell leakage | at least 40% below release 1.0 at SS (release 1.1) | 476.2 uW at SS, 44.2 uW at TT, 74.4% and 78.4% below release 1.0 (own); register files 2,191.3 uW more | 1,862.8, 204.3 uW |
| Threshold-voltage mix | SLVT at most 25% of cells | RVT 90.2%, LVT 9.3% (4,063 of them the clock tree), SLVT 0.4% (own) | LVT 97.2%, SLVT 2.8% |
| Clock-pin slew at TT | 60 ps | 33.1 ps | 33.7 |
| Port-register skew against the mean | 50 ps on clk, 100 ps on ctl_clk (func) | 8.5 ps, 0.4 ps | 8.6, 0.5 |
| Static IR drop, each register file at 3 mW added to its Liberty power | 3% per rail | VDD 1.77%, VSS 1.73% | 1.78%, 1.73% |
| DRC | no class beyond a stock block's | pass, 89 of 442 windows | pass |
| LVS | clean | pass, register files as black boxes | pass |
| Routing | no open, short or marker | 0, 0, 0; wiring as in release 1.0 (frozen check, 23 of 23) | 0, 0, 0 |
| Power at TT, workload run | no higher than release 1.0 (release 1.1) | 175.65 mW, 144.8 mW of it in the register files | 177.1 |
| Outline (goal at the RTL freeze) | die_area_um2 at most 41,921 | 41,920.9 um2, die 250.02 x 167.67 um | same |
| Sustained rate at 4 lanes (goal) | 800 cycles a page | 688 (`bench_page_cycles`) | same |
| Cells | about 50,000 (estimate) | 100,394 in synthesis, 122,803 placed and routed (see the planned size in `doc/spec.rst`) | same |
| Utilization | 52% at the start | 62.8% routed with scan, tree and repair (own) | same |
| Page-bank read, any lane to any bank | at most 4 cycles | 4 for all 32 pairs, worst setup +280.6 ps at SS, worst hold +19.9 ps at FF (own) | 4; +450.9, +13.5 |
| Count-table lookup | at most 5 cycles | 5, asserted in every bench run | same |
| Coverage | 90% of lines and branches | 99.3% and 98.9% | same |
| Mutants caught | 85%, 70% of control mutants | 90% (27 of 30), 85% (17 of 20) | same |
| Scan | 16 chains, full scan | 16 of 16 chains shift on the final netlist, 31,388 flops (own) | same |
| Four-state reset | no control output unknown | 12 of 12 outputs known (own) | same |
| Equivalence, final netlist to RTL | equivalent | equivalent (sign-off's equiv and the own check) | same |
| Hand-off views | agree with each other | 23 of 23 view checks (own) | same |

The interface rows give each interface's worst path against its budget, the time that the chip takes outside the
block, from `scripts/worst_paths.tcl` on sign-off's own parasitics; the paths themselves, with what would be tried if
one needed margin, are in [runs/worst_paths.rst](runs/worst_paths.rst) for release 1.0, and their start and end
points after the swap in [runs/release_1.1.rst](runs/release_1.1.rst). The lane-to-bank table and the pin order of
every edge are hand-off documents in `doc/` ([doc/integration.rst](doc/integration.rst),
[doc/pin_order.rst](doc/pin_order.rst)). The block is flat, so there is no hierarchy to time flat.

## Release 1.2

Release 1.2 makes the block refuse a page whose descriptor has a reserved bit set (bits 31 to 29 or 63 to 40), as
malformed with status 2, and reads `ID` as `0x50434502` ([doc/interface.rst](doc/interface.rst)). The RTL, bench and
flow of release 1.1 stay frozen. The change is `eco/rtl.patch` and `eco/bench.patch`, which make applies to copies
under `build/eco/`, and an ECO on release 1.1's final layout (`flow/20_eco_edit.tcl` to `22_eco_final.tcl`): the
fan-in cones of the four changed registers are synthesized from the patched RTL and copied into the layout, 27 dead
gates are removed, the 186 new cells are placed in free sites with no start cell moving, and 332 nets are routed
again ([runs/eco_desc_reserved.rst](runs/eco_desc_reserved.rst)). It is signed off as level `pce_eco`
(`signoff/pce_eco.toml`), with the same limits and a frozen table against release 1.1's layout. Its views are built
under `build/eco/` (`make eco-views`), and the integration notes give the behaviour change and the new `ID`.

Release 1.2 is commit 1a2485b, signed off by signoff-9: `make signoff` in a clean checkout of that
commit, 182 minutes for both levels, gave `SIGNOFF PASS pce_eco: 30 passed; not applicable: antenna, rebuilt,
levels, faults`, and the twelve project checks of the ECO layout passed. Its final DEF is byte for byte that of
signoff-eco-1, the earlier sign-off of the same layout in the working build, which wrote the level's record
(commit e881232); the release run's record check passed against it. Figures of signoff-9, SS unless noted, with the
interfaces from `scripts/worst_paths.tcl` on sign-off's parasitics in the same run:

| Target | Limit | Release 1.2 (signoff-9) | Release 1.1 (signoff-7) |
|---|---|---|---|
| func setup, TNS 0 | at least +45 ps at SS | +48.7 ps SS, +119.8 TT, +161.4 FF | +48.7, +120.4, +160.6 |
| Hold, both modes | at least +5 ps at FF | +24.7 SS, +16.0 TT, +8.4 FF | same |
| shift setup | 10 ns | +7,642.0 ps SS, +7,794.9 FF | +7,642.0, +7,794.9 |
| Descriptor input with its new paths | at least +45 ps | +89.2 ps; reserved bits +100.4 ps, hold at FF +53.9 ps (own) | +89.2 |
| Other interfaces, both crossings | within 5 ps of release 1.1 | media in +88.8/+133.8, media out +48.7/+121.8, descriptor output +169.4, completion +293.2/+248.4, write notify +61.0, AXI4-Lite +224.9/+224.9, clk to ctl_clk +238.4, ctl_clk to clk +498.4 (own) | +88.8/+133.8, +48.7/+121.9, +169.3, +291.3/+249.0, +61.3, +224.8/+224.8, +231.0, +495.0 |
| Lane-to-bank table | 32 of 32 pairs at 4 cycles | 32 of 32, worst setup +280.6 ps at SS, worst hold +19.9 ps at FF (own) | same |
| Own checks of the layout | as in release 1.1 | 12 of 12 (`make signoff`): reset 12 of 12, floorplan 113, SLVT, scan 16 of 16, clocks, lane table, worst paths, equivalence, views 23 of 23, pin order, leakage, ECO cells 5 of 5 | 13 of 13 |
| Standard-cell leakage at SS | at most 1% above 476.2 uW | 477.1 uW, +0.20% (own) | 476.2 |
| SLVT share | at most 25% | 0.4% (537 of 122,962 cells) | 0.4% |
| Power at TT | within 0.5 mW of 175.65 mW | 175.66 mW | 175.65 |
| Port-register skew, clock-pin slew at TT | 50 ps on clk; 60 ps | 9.7 ps (the two malformed flags now read descriptor ports); 33.1 ps | 8.5; 33.1 |
| Frozen | no start cell moved, removals only from the replaced cones | 186 added, 27 removed (listed under `except`), 0 resized, 0 moved, 359 nets rerouted; pins, pin order, outline, clock tree, M8 to M9 unchanged | 23 of 23 |
| DRC, LVS, routing, IR drop | as release 1.1 | DRC pass on 89 of 442 windows, LVS pass, 0 router markers, IR 1.77% | same |
| Equivalence, final netlist to the patched RTL | equivalent | sign-off's equiv and rtl pass; own check EQUIVALENT, and NOT-EQUIVALENT against release 1.1's RTL (`make eco-equivalence-bad`) | equivalent |
| Bench, coverage, mutants on the patched RTL | 12 runs under 40 s; 90%; 85% and 70% | 12 runs in 24.0 s, 688 page cycles; 99.3% and 98.9%; 90% (27 of 30) and 85% (17 of 20), the six survivors of release 1.1 | 688; same |

## Release 1.1

Release 1.1 is the layout, views and documents of commit 754b7ad, built and signed off by signoff-7
([runs/release_1.1.rst](runs/release_1.1.rst)). After fill, the stage `15_vt_swap` swaps each cell whose paths have
slack to spare to its RVT twin (and SLVT cells back to LVT), chosen in the router's timer and checked in OpenROAD as
sign-off times the layout, with guards of 50 ps setup at SS, 7 ps hold at FF and at most 7 ps lost on any interface
or crossing. The clock tree and clock gates keep their flavour. Sign-off's frozen check holds the result to the
filled layout: no cell added, moved or removed, the clock tree, pins, pin order, outline and every wiring layer
unchanged. `make signoff` in a clean checkout of 754b7ad rebuilds it, and its GDS, abstract LEF, netlist, Liberty
and SPEF take the new cells. A chip timing session must read the Liberty files of all three flavours
([doc/integration.rst](doc/integration.rst)).

## Release 1.0

Release 1.0 is the layout, views and documents of commit 435ff99, built and signed off by signoff-6
([runs/release_1.0.rst](runs/release_1.0.rst)), all LVT but 2.8% SLVT. `make signoff` in a clean checkout of that
commit still rebuilds it: GDS,
abstract LEF, the scan-inserted netlist, the SDC of each mode, and Liberty and SPEF for the slow, typical and fast
corners, in `build/flow/`. The integration notes ([doc/integration.rst](doc/integration.rst)) give the outline and
pins, supplies and bumps, power, clocks, resets, port budgets, scan and the views.

Signed off by the sign-off command in both releases: function (bench, coverage, mutants, gate-level simulation, equivalence, rtl and
structure checks), timing in both modes at SS, TT and FF with sign-off's extraction, clocks, electrical rules,
placement, grid, routing, static IR drop, power, DRC on the command's sample of windows, LVS, both goals and the
record, and in release 1.1 the frozen layout. Checked by the project's own scripts in the same run: four-state
reset, floorplan rules, SLVT share, scan shift through every chain, clock and port-register latency, the
lane-to-bank table, the worst paths, equivalence of the final netlist, agreement of the views and the pin order,
and in release 1.1 leakage before and after the swap and the table of swaps.

Estimates: the register files have only typical timing views (10% derate either way), their power is their typical
Liberty power plus the requirements' 3 mW, and DRC and LVS take them as black boxes; DRC is judged on 89 of 442
windows. Not run: capture timing with `test_mode` at 1 and `scan_en` at 0 (only the functional and shift modes are
constrained), antenna rules (the kit has none), and any timing of the two instances together at the chip.

## Status

Closed: the specification with the planned size, interface and review table (`doc/`); the reference model and the
top-level bench; the whole RTL at full size with 17 macros, frozen at commit 962a203
([runs/rtl_freeze.rst](runs/rtl_freeze.rst)) with its outline as a goal of the locked limits; the constraints of
both modes; synthesis; the layout stages from floorplan to GDS; the hand-off views and their agreement check; the
pin order and lane-to-bank documents; the integration notes; `make signoff`; CI with coverage and mutants (23 of 23
steps passed at commit c8ace14 in 11 min 9 s from a clean checkout with an empty HOME); release 1.0; the leakage
recovery by threshold-voltage swap, with its leakage script and record; release 1.1; for release 1.2, the change in
`doc/interface.rst`, its review (rows E1 to E5 of `doc/design_review.rst`), the RTL and bench patches, the ECO stages,
level `pce_eco` with its record, and release 1.2, signed off by signoff-9 at commit 1a2485b with both levels.
signoff/pending is empty.

Open:

- The cell count is about twice the estimate of 50,000 (the reasons are in the planned size of `doc/spec.rst`); the
  sign-off size check allows 150,000.
- The six surviving mutants below.

### Known misses and weaknesses

- Leakage figures come from OpenSTA's power engine, which weighs Liberty leakage states as if the pins of each
  condition were independent, so every cell but the flops reads low (about 14% of the standard-cell total at SS in
  release 1.0, by each cell's Liberty average). The reduction compares the same engine on both layouts.
- The swap check measures the mean clock arrival, from which port budgets count, before the swap, and read func
  setup at SS as +50.0 ps where sign-off read +48.7 ps on the swapped layout.
- Shift mode is not judged per swap, only by sign-off after it (setup slack over 7.6 ns).
- The ECO's list of changed registers (`eco/registers.txt`) is written from the patch. A structural comparison of
  the two synthesized netlists cannot find them, because synthesis restructured 16,842 cones with the same function;
  a register missing from the list would show as a failed equivalence with the patched RTL.
- The ECO stage decides on the router's timer, which read the new `ctl_clk` paths 18 ps worse than sign-off; its
  guards allow for that, and every figure reported for release 1.2 comes from sign-off's parasitics.
- The patched bench's twelve runs took 24.0 s in signoff-9, 25.1 s in signoff-eco-1 and up to 32.6 s on a loaded
  machine, against the 40 s bar.
- Make warns that the ECO's view rules override release 1.1's when the own checks run with the ECO's view folder
  (in `build/checks/eco/figures.txt`); the ECO's rules are the ones meant.

- Six mutants of sign-off's draw survive the bench. The dictionary test now ends with corner cases aimed at them
  (counts past the saturation value, narrow first words before long payloads, lookups shared by a lane's next lines,
  a core reset with both page slots taken). Run against sign-off's mutated build, each survivor still passes every
  test. Each is believed unable to reach the ports, for the reason given; neither a proof nor an assertion in the
  bench shows it:
  - 18, one page bank's write clock inverted: the write moves half a cycle, which only a read and a write of the
    same row at one edge could show, and page control's ordering never issues that pair (a monitor outside the
    project counted none in any test).
  - 23, an encode merge no longer marks its entry as used: the line that allocated the entry already marked it, and
    a later line that merges into it packs only after that line (a shadow monitor saw no difference in any cycle).
  - 26, the count saturates at 0x7F instead of 0xFF: a count is only compared with 2, and both values are above it
    (the difference is reached in the workload, directed and dictionary tests).
  - 91, the narrow-word shift of slot 14 in decode lane 1: an encoded line has at most 14 payload granules, in slots
    0 to 13, so slot 14 holds only bits above the payload, which word 14 overwrites before the line is written.
  - 94 and 95, a line-size entry's clock gate left shut during reset: every packed page has all 64 codes of its
    slot written by its own encode pass before the packer reads them, also after a reset in mid-page.
- The register files have typical-only timing and no layout: their timing, power and the drop at them are estimates,
  and DRC and LVS take them as black boxes. The drc check ran on a sample of 89 of the die's 442 windows.
- Equivalence and the rtl check compare with scan_en = 0 and test_mode = 0; the scan chains are checked by the own
  scan shift simulation. Capture with test_mode at 1 and scan_en at 0 is not timed.
- Sign-off's rtl check is not a full proof: 8 of its 97,002 compare points (free-entry counts of the encode windows)
  rest on 20,000 random cycles. Its equiv check and the own equivalence check passed on a proof.
- In a plain timing session the kit's clock gate drops its clock arc when SE is held at 1, which leaves shift mode's
  gated flops untimed; the view check reads the sequential libraries without that arc's condition, and the
  integration notes tell the integrator to do the same.

## RTL freeze

The RTL is frozen as it stands since commit 962a203 ([runs/rtl_freeze.rst](runs/rtl_freeze.rst)), with the outline
that 52% utilization gave: die 250.02 x 167.67 um (die_area_um2 41,921, now a goal of `signoff/pce.limits.toml`),
core 247.86 x 165.51 um (core_area_um2 41,023). An RTL change now needs a reason from a report, a review or a failing
test, named in its commit message and its run record. None has been made since the freeze. Release 1.2 changes the
behaviour as an ECO, by patches in `eco/` applied to copies of the frozen RTL and bench, so that the frozen files
and release 1.1's layout stay as they are.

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
| `make route`, `make fill` | clock tree, global and detailed routing, ECO, and fill (`14_final`) |
| `make final`, `make gds` | the threshold-voltage swap that makes the final layout, and its GDS |
| `make views` | hand-off views: LEF, netlist, SDC by mode, and Liberty and SPEF for each corner |
| `make signoff` | for each level in turn, `pce` (release 1.1) and `pce_eco` (release 1.2): the whole flow to GDS and views, the whole sign-off run, then the project's own checks on the final layout; figures in `build/checks/final/figures.txt` and `build/checks/eco/figures.txt` |
| `make floorplan-picture` | the picture above, from the final layout (needs numpy and ImageMagick) |
| `make routed-picture` | a picture of the routed wiring, in `build/flow/layout/routed.png` (`make readme-picture` writes a smaller copy to `doc/images/`, which is no longer committed) |
| `make check-views` | agreement of the hand-off views: LEF with the DEF, Liberty with the netlist, netlist, SDC and SPEF in a fresh timing session |
| `make pin-order` | the pin order of every edge from the layout, against `doc/pin_order.rst` |
| `make lane-bank-table`, `make worst-paths` | the lane-to-bank table, and the worst paths of the sign-off run |
| `make check-floorplan` | floorplan and scan rules of the placed design |
| `make leakage`, `make leakage-start` | standard-cell leakage at SS and TT by flavour and group, of the final layout and of the filled layout before the swap |
| `make vt-swaps`, `make vt-picture` | the swaps by flavour, unit and cell type, and the picture of the cells by flavour (`doc/images/pce_vt.png`) |
| `make lanes` | short bench runs at 3, 5 and 6 lanes |
| `make eco-rtl`, `make eco-bench`, `make eco-synth` | release 1.2's patches applied to copies under `build/eco/`, and the patched RTL synthesized |
| `make eco-final`, `make eco-views` | the ECO of release 1.1's final layout (cones, placement, route), and its GDS and hand-off views under `build/eco/` |
| `make signoff-pce`, `make signoff-eco` | `make signoff` for one level; `make eco-checks` repeats the project's checks of the ECO layout |
| `make eco-cells`, `make eco-picture` | the cells and nets that the ECO changed against its start, and the picture of its cells (`doc/images/pce_eco.png`) |
| `bash .ci/run` | the CI checks, which are the test command of this repository (about 14 minutes) |
