# todorokite-pce: page recompression engine

The page recompression engine of a CXL memory-tiering controller rebuilds a compressed 4 KB page whose new contents
no longer fit its allocation. The controller carries two of them. Four decode lanes expand the old page into a
banked page image, a build pass counts the repeated 32-bit words in a banked count table and keeps up to 64 as the new
dictionary, and four encode lanes re-encode every line before the page streams out with a new size class. The block
is one flat ASAP7 layout at 1.0 GHz with 17 register-file macros around a 4 x 8 lane crossbar.

![Floorplan of the routed block](doc/images/pce_floorplan.png)

In the floorplan of signoff-6 (250.02 x 167.67 um), which release 1.1 keeps, page banks P0 to P7 face each other
around the crossbar. The old dictionaries D0 to D3 are on the west, the count tables C0 to C3 on the east, the new
dictionary N south-east and the media pins south. Cells are coloured by unit, and the M9 straps are red (VDD) and blue
(VSS).

## Targets and results

Releases 1.1, 1.4 and 1.5 are signed off. Every figure below comes from signoff-12, the release run of commit
ec53578 (release 1.5): `make signoff` in a clean checkout, which built the three levels and signed them off one after
the other. Levels `pce` and `pce_eco` came out byte for byte as releases 1.1 and 1.4, with the figures of their
earlier sign-offs. Slack is in ps at SS unless noted, with TNS 0 everywhere. Interface cells give the worst
input/output path from `scripts/worst_paths.tcl`, and *own* marks the project's other scripts.

| Target | Limit | `pce`, release 1.1 | `pce_eco`, release 1.4 | `pce_fast`, release 1.5 |
|---|---|---|---|---|
| `clk` setup, func, SS, TT, FF | 1,000 ps (`pce_fast` 909 ps), uncertainty 30 ps | +48.7, +120.4, +160.6 | +64.7, +139.2, +178.7 | +4.9, +71.5, +102.3 |
| Setup, shift, SS and FF | 10 ns | +7,642.0, +7,794.9 | +7,672.4, +7,815.3 | +7,602.1, +7,773.0 |
| Hold at SS, TT, FF, both modes | uncertainty 10 ps | +24.7, +16.0, +8.4 | +25.1, +16.0, +8.6 | +24.5, +15.3, +10.3 |
| `ctl_clk` setup, SS | 2,000 ps, uncertainty 60 ps | +1,354.5; crossings +231.0 to `ctl_clk`, +495.0 to `clk` | +1,393.2; crossings +214.7 to `ctl_clk`, +447.2 to `clk` | +1,134.4 (1,818 ps); crossings +195.6 to `ctl_clk`, +448.1 to `clk` |
| Media in, media out | 650 ps outside | +88.8/+133.8, +48.7/+121.9 | +82.3/+141.2, +66.7/+129.2 | +4.9/+36.6, +13.8/+39.4; worst `media_in_data[65]` to `u_media_rx.in_data_q[65]`, `media_out_ready` to `u_media_tx.out_data_q[17]` |
| Descriptor | 450 ps outside | +89.2/+169.3 | +122.5/+185.8; reserved bits +157.3, hold at FF +25.4 | +15.8/+53.3, `desc_data[60]` to `u_page_ctl.slot_malformed[0]` |
| Completion; write notify (input) | 450 ps outside | +291.3/+249.0; +61.3 | +309.9/+252.2; +90.6 | +157.1/+112.5; +11.7, `wnotify_addr[8]` to `u_page_ctl.cpl_malformed_q` |
| AXI4-Lite | 800 ps outside | +224.8, `axil_awvalid` to `axil_wready` | +224.2 | +61.7, `axil_wvalid` to `axil_awready` |
| SLVT share | at most 25% of cells | 0.4%, with RVT 90.2% and LVT 9.3% (own) | 0.4%, with RVT 90.6% and LVT 9.0% (own) | 0.5%, with RVT 89.7% and LVT 9.8% (own) |
| Standard-cell leakage, SS | 1.1: at least 40% below 1.0 | 476.2 uW, 74.4% below 1.0 (own) | reported: 484.7 uW SS, 45.2 uW TT (own) | reported: 471.1 uW SS, 43.2 uW TT (own) |
| Power at TT, workload run | 1.1: no higher than 1.0 | 175.65 mW, 144.8 of it in the register files | reported: 175.72 mW, 144.9 of it in the register files | reported: 187.63 mW at 1.1 GHz, 153.9 of it in the register files |
| Clock-pin slew at TT; port-register skew on `clk` | 60 ps; 50 ps | 33.1 ps; 8.5 ps | 34.8 ps; 26.8 ps | 34.3 ps; 14.3 ps (limit 45.5 ps) |
| Static IR drop, register files at 3 mW | 3% per rail | VDD 1.77%, VSS 1.73% | VDD 1.65%, VSS 1.73% | VDD 1.96%, VSS 1.84% |
| DRC, LVS, routing | no class beyond a stock block's; clean; no marker | pass on 89 of 442 windows; pass; 0 | same | pass on 89 of 442 windows; pass; 0 |
| `bench_page_cycles` at 4 lanes (goal) | at most 800 | 688 | 677 | 677 |
| Page interval, one-bank stream at 4 lanes | a page every 800 cycles, for every stream | 1,073 to 1,102 (own) | 753 to 770 (own) | 753 to 770 (own); 760 to 770 in the sign-off bench, also on the final netlist |
| Die area (goal); cells; utilization | at most 41,921 um2; about 50,000; 52% at the start | 41,920.9 um2; 100,394 in synthesis, 122,803 routed; 62.8% (own) | 41,920.9 um2, release 1.2's outline (frozen check pass); 100,696 in synthesis, 123,585 routed; 63.2% (own) | 41,920.9 um2, release 1.2's outline (frozen check pass); 100,988 in synthesis, 122,612 routed; 63.0% (own) |
| Page-bank read, any lane to any bank | at most 4 cycles | 4 for all 32 pairs, worst setup +280.6, hold at FF +19.9 (own) | 4 for all 32 pairs, worst setup +254.1 (lane 3, bank 5), hold at FF +20.7 (own) | 4 for all 32 pairs, worst setup +191.2 (lane 1, bank 2), hold at FF +21.4 (own) |
| Count-table lookup | at most 5 cycles | 5, asserted in every bench run | 5, asserted in every bench run | 5, asserted in every bench run |
| Coverage; mutants caught | 90%; 85%, and 70% of control mutants | 99.3% and 98.9%; 27 of 30, 17 of 20 | 99.3% and 99.0%; 27 of 30, 17 of 20, on release 1.4's RTL | 99.3% and 99.0%; 27 of 30, 17 of 20, on release 1.4's RTL |
| Scan; four-state reset | 16 chains; no control output unknown | 16 of 16 chains shift; 12 of 12 known (own) | 16 of 16 chains shift; 12 of 12 known (own) | 16 of 16 chains shift; 12 of 12 known (own) |
| Equivalence; hand-off views | final netlist equal to the RTL; views agree | equivalent; 23 of 23 (own) | equivalent to release 1.4's RTL; 23 of 23 (own); pin order pass | equivalent to release 1.4's RTL; 23 of 23 (own); pin order pass |

The leakage and power targets compare releases 1.0 and 1.1, so for the later layouts they are only reported. The
one-bank stream is the bench's `one_bank` test (`make rate-lanes`, `make rate-lanes-bad`): pages of 64 wide words of
one count-table bank, each 16 times, back to back. It runs in the sign-off bench as part of `directed` at four lanes.

## Releases

| Release | Commit | Level | Sign-off run | Record |
|---|---|---|---|---|
| 1.0 | 435ff99 | `pce`, all LVT but 2.8% SLVT | signoff-6 | [runs/release_1.0.rst](runs/release_1.0.rst) |
| 1.1 | 754b7ad | `pce`, 1.0 with 112,228 cells swapped for leakage | signoff-7, rebuilt by signoff-9 | [runs/release_1.1.rst](runs/release_1.1.rst) |
| 1.2 | 1a2485b | `pce_eco`, a functional ECO of 1.1 | signoff-9 | [runs/release_1.2.rst](runs/release_1.2.rst) |
| 1.3 | d5f3acd | `pce_fast`, the 1.1 GHz speed grade of 1.2 at 909 ps, with levels `pce` and `pce_eco` | signoff-10 | [runs/release_1.3.rst](runs/release_1.3.rst), [runs/speed_grade.rst](runs/speed_grade.rst) |
| 1.4 | 3fe6110 | `pce_eco`, release 1.2's function with the encode budget, laid out afresh at 1.0 GHz in 1.2's outline and pins | signoff-eco-2 (record), signoff-11 | [runs/release_1.4.rst](runs/release_1.4.rst), [runs/encode_budget.rst](runs/encode_budget.rst) |
| 1.5 | ec53578 | `pce_fast`, the 1.1 GHz speed grade of 1.4 at 909 ps, with levels `pce` and `pce_eco` | signoff-12 | [runs/release_1.5.rst](runs/release_1.5.rst) |

Release 1.2's ECO stages (`make eco-final`) still build its layout, from which the drop-in checks of levels
`pce_eco` and `pce_fast` start. Its own sign-off targets (`eco-views`, `eco-checks`, `eco-cells`, `eco-picture`,
`eco-equivalence-bad`), with `scripts/eco_cells.py`, `flow/picture_eco.py`, `tests/cases/eco_cells_bad.py` and
`eco/design.json`, are no longer needed by level `pce_eco`. They stay in the tree, outside the build and CI, and run
at commit d5f3acd. Release 1.3's speed grade was built by a flow without ECO scripts of its own, and builds at that
commit too.

## Status

Closed:

- Specification, review and integration notes in `doc/`, reference model, bench, constraints, synthesis, layout to
  GDS, hand-off views, pin order and lane-to-bank table.
- RTL at full size, frozen at 962a203 ([runs/rtl_freeze.rst](runs/rtl_freeze.rst)). Releases 1.2 and 1.4 change it
  by the patches in `eco/`, which `make` applies to copies.
- `make signoff`, and CI with coverage and mutants, the one-bank stream at 3 to 6 lanes and its failure on the
  earlier RTL, and the flows of levels `pce_fast` and `pce_eco` through placement (40 of 40 steps at ec53578 in 23 min 31 s,
  from a clean checkout with an empty HOME).
- Releases 1.0, 1.1 ([runs/leakage_recovery.rst](runs/leakage_recovery.rst)), 1.2
  ([runs/eco_desc_reserved.rst](runs/eco_desc_reserved.rst)), 1.3 ([runs/speed_grade.rst](runs/speed_grade.rst))
  and 1.4 ([runs/encode_budget.rst](runs/encode_budget.rst), [runs/release_1.4.rst](runs/release_1.4.rst)).
  `signoff/pending` is empty.
- Release 1.5: the speed grade built from release 1.4's RTL, so that it too completes the one-bank stream within
  800 cycles a page at four lanes (753 to 770), laid out afresh at 909 ps in release 1.2's outline, pins and supply
  grid. Its sign-off bench fails on the earlier RTL (`make fast-bench-bad`). One `make signoff` from a clean
  checkout of ec53578 gave SIGNOFF PASS at all three levels with every own check passing
  ([runs/release_1.5.rst](runs/release_1.5.rst)). `signoff lock` passes.

Open:

- Level `pce` (release 1.1, the frozen design) keeps the fixed encode cap, so the one-bank stream completes only every
  1,073 to 1,102 cycles on it.
- The speed grade keeps +4.9 ps of setup at SS, on the media input `media_in_data[65]`, whose two hold buffers
  take 124 ps of the path.
- The cell count is about twice the estimate, and six mutants survive the bench.
- Estimates and unchecked items stand in "Known limitations" of [doc/integration.rst](doc/integration.rst).

## Build and test

The project needs the machine's `signoff` command, which is its sign-off, and the four tools named in
[tools/README.rst](tools/README.rst), with OpenROAD, OpenSTA, Yosys, Verilator and KLayout, all installed on the ASAP7
machine, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `build/` holds every result and is never
committed.

| Command | What it does |
|---|---|
| `make synth`, `place`, `timing-place`, `route`, `fill`, `final`, `gds` | the flow stages, `final` being the threshold-voltage swap |
| `make views`, `check-views` | hand-off views (LEF, netlist, SDC, Liberty and SPEF by corner) and their agreement |
| `make signoff` | every level's layout and views (side by side under `make -j`), then each level's sign-off and own checks in turn (`signoff-pce`, `signoff-eco`, `signoff-fast` for one), figures in `build/checks/` |
| `make pin-order`, `lane-bank-table`, `worst-paths`, `check-floorplan`, `leakage`, `leakage-start`, `vt-swaps` | the project's layout checks |
| `make eco-rtl`, `eco-bench`, `eco-synth`, `eco-final` | release 1.2's patched RTL and bench and its ECO layout under `build/eco/` |
| `make rate-rtl`, `rate-bench`, `rate-synth`, `rate-place`, `rate-route`, `rate-final`, `rate-views`, `eco-checks`, `rate-pictures` | release 1.4, level `pce_eco`, under `build/rate/` |
| `make rate-lanes`, `rate-lanes-bad` | release 1.4's short runs and one-bank stream at 3 to 6 lanes, and the stream failing on release 1.2's RTL |
| `make fast-synth`, `fast-place`, `fast-route`, `fast-final`, `fast-views`, `fast-checks`, `fast-pictures` | the speed grade, level `pce_fast`, under `build/fast/` |
| `make fast-bench-bad` | the speed grade's sign-off bench (`directed`) failing on the one-bank stream with release 1.3's RTL |
| `make floorplan-picture`, `routed-picture`, `readme-picture`, `vt-picture` | pictures (numpy, ImageMagick) |
| `make lanes` | short bench runs at 3, 5 and 6 lanes |
| `bash .ci/run` | the CI checks, which are the test command of this repository (about 20 minutes) |
