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

Releases 1.1, 1.3 and 1.4 are signed off. Figures of level `pce_eco`, release 1.4, come from signoff-11 at commit
3fe6110 (`make signoff-eco`, which gave the figures that signoff-eco-2 recorded), and those of levels `pce` and
`pce_fast` from signoff-10, the release run of commit d5f3acd (release 1.3), whose inputs to these levels are
unchanged. Slack is in ps at SS unless noted, with TNS 0 everywhere. Interface cells give the worst input/output path
from `scripts/worst_paths.tcl`, and *own* marks the project's other scripts.

| Target | Limit | `pce`, release 1.1 | `pce_eco`, release 1.4 | `pce_fast`, release 1.3 |
|---|---|---|---|---|
| `clk` setup, func, SS, TT, FF | 1,000 ps (`pce_fast` 909 ps), uncertainty 30 ps | +48.7, +120.4, +160.6 | +64.7, +139.2, +178.7 | +5.4, +68.0, +101.4 |
| Setup, shift, SS and FF | 10 ns | +7,642.0, +7,794.9 | +7,672.4, +7,815.3 | +7,607.1, +7,800.9 |
| Hold at SS, TT, FF, both modes | uncertainty 10 ps | +24.7, +16.0, +8.4 | +25.1, +16.0, +8.6 | +24.4, +16.1, +8.2 |
| `ctl_clk` setup, SS | 2,000 ps, uncertainty 60 ps | +1,354.5; crossings +231.0 to `ctl_clk`, +495.0 to `clk` | +1,393.2; crossings +214.7 to `ctl_clk`, +447.2 to `clk` | +1,151.8 (1,818 ps); crossings +169.9 to `ctl_clk`, +423.5 to `clk` |
| Media in, media out | 650 ps outside | +88.8/+133.8, +48.7/+121.9 | +82.3/+141.2, +66.7/+129.2 | +9.7/+78.9, +5.4/+66.1; worst `media_out_ready` to `u_media_tx.out_data_q[43]`, `media_in_data[221]` to `u_media_rx.in_data_q[221]` |
| Descriptor | 450 ps outside | +89.2/+169.3 | +122.5/+185.8; reserved bits +157.3, hold at FF +25.4 | +22.4/+102.7, `desc_data[2]` to `u_page_ctl.slot_aborted[0]` |
| Completion; write notify (input) | 450 ps outside | +291.3/+249.0; +61.3 | +309.9/+252.2; +90.6 | +195.3/+147.7; +21.1, `wnotify_addr[22]` to `u_page_ctl.entry_aborted[1]` |
| AXI4-Lite | 800 ps outside | +224.8, `axil_awvalid` to `axil_wready` | +224.2 | +59.7, `axil_awvalid` to `axil_wready` |
| SLVT share | at most 25% of cells | 0.4%, with RVT 90.2% and LVT 9.3% (own) | 0.4%, with RVT 90.6% and LVT 9.0% (own) | 1.0%, with RVT 88.9% and LVT 10.1% (own) |
| Standard-cell leakage, SS | 1.1: at least 40% below 1.0 | 476.2 uW, 74.4% below 1.0 (own) | reported: 484.7 uW SS, 45.2 uW TT (own) | reported: 525.8 uW SS, 52.0 uW TT (own) |
| Power at TT, workload run | 1.1: no higher than 1.0 | 175.65 mW, 144.8 of it in the register files | reported: 175.72 mW, 144.9 of it in the register files | reported: 187.53 mW at 1.1 GHz, 153.9 of it in the register files |
| Clock-pin slew at TT; port-register skew on `clk` | 60 ps; 50 ps | 33.1 ps; 8.5 ps | 34.8 ps; 26.8 ps | 33.6 ps; 18.7 ps (limit 45.5 ps) |
| Static IR drop, register files at 3 mW | 3% per rail | VDD 1.77%, VSS 1.73% | VDD 1.65%, VSS 1.73% | VDD 1.84%, VSS 1.84% |
| DRC, LVS, routing | no class beyond a stock block's; clean; no marker | pass on 89 of 442 windows; pass; 0 | same | pass; pass; 0 |
| `bench_page_cycles` at 4 lanes (goal) | at most 800 | 688 | 677 | 688 |
| Page interval, one-bank stream at 4 lanes | a page every 800 cycles, for every stream | 1,073 to 1,102 (own) | 753 to 770 (own) | 1,073 to 1,102, release 1.2's RTL (own) |
| Die area (goal); cells; utilization | at most 41,921 um2; about 50,000; 52% at the start | 41,920.9 um2; 100,394 in synthesis, 122,803 routed; 62.8% (own) | 41,920.9 um2, release 1.2's outline (frozen check pass); 100,696 in synthesis, 123,585 routed; 63.2% (own) | 41,920.9 um2, release 1.2's outline (frozen check pass); 100,587 in synthesis, 122,186 routed; 62.6% (own) |
| Page-bank read, any lane to any bank | at most 4 cycles | 4 for all 32 pairs, worst setup +280.6, hold at FF +19.9 (own) | 4 for all 32 pairs, worst setup +254.1 (lane 3, bank 5), hold at FF +20.7 (own) | 4 for all 32 pairs, worst setup +171.9 (lane 2, bank 7), hold at FF +20.3 (own) |
| Count-table lookup | at most 5 cycles | 5, asserted in every bench run | 5, asserted in every bench run | 5, asserted in every bench run |
| Coverage; mutants caught | 90%; 85%, and 70% of control mutants | 99.3% and 98.9%; 27 of 30, 17 of 20 | 99.3% and 99.0%; 27 of 30, 17 of 20, on release 1.4's RTL | 99.3% and 98.9%; 27 of 30, 17 of 20, on release 1.2's RTL |
| Scan; four-state reset | 16 chains; no control output unknown | 16 of 16 chains shift; 12 of 12 known (own) | 16 of 16 chains shift; 12 of 12 known (own) | 16 of 16 chains shift; 12 of 12 known (own) |
| Equivalence; hand-off views | final netlist equal to the RTL; views agree | equivalent; 23 of 23 (own) | equivalent to release 1.4's RTL; 23 of 23 (own); pin order pass | equivalent to release 1.2's RTL; 23 of 23 (own); pin order pass |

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

Release 1.2's ECO stages (`make eco-final`) still build its layout, from which the drop-in checks of levels
`pce_eco` and `pce_fast` start. Its own sign-off targets (`eco-views`, `eco-checks`, `eco-cells`, `eco-picture`,
`eco-equivalence-bad`), with `scripts/eco_cells.py`, `flow/picture_eco.py`, `tests/cases/eco_cells_bad.py` and
`eco/design.json`, are no longer needed by level `pce_eco`. They stay in the tree, outside the build and CI, and run
at commit d5f3acd.

## Status

Closed:

- Specification, review and integration notes in `doc/`, reference model, bench, constraints, synthesis, layout to
  GDS, hand-off views, pin order and lane-to-bank table.
- RTL at full size, frozen at 962a203 ([runs/rtl_freeze.rst](runs/rtl_freeze.rst)). Releases 1.2 and 1.4 change it
  by the patches in `eco/`, which `make` applies to copies.
- `make signoff`, and CI with coverage and mutants, the one-bank stream at 3 to 6 lanes and the flows of levels
  `pce_fast` and `pce_eco` through placement (39 of 39 steps at 3fe6110 in 19 min 29 s, from a clean checkout with an empty HOME).
- Releases 1.0, 1.1 ([runs/leakage_recovery.rst](runs/leakage_recovery.rst)), 1.2
  ([runs/eco_desc_reserved.rst](runs/eco_desc_reserved.rst)) and 1.3 ([runs/speed_grade.rst](runs/speed_grade.rst)).
  `signoff/pending` is empty.
- Release 1.4: the encode budget, so that every stream of pages completes a page within 800 cycles at four lanes
  (753 to 770 for the one-bank stream), laid out afresh at 1.0 GHz as level `pce_eco` in release 1.2's outline, pins
  and supply grid, SIGNOFF PASS with its own checks and views ([runs/encode_budget.rst](runs/encode_budget.rst),
  [runs/release_1.4.rst](runs/release_1.4.rst)). `signoff lock` passes.

Open:

- Levels `pce` (release 1.1) and `pce_fast` (release 1.3) keep the fixed encode cap, so the one-bank stream
  completes only every 1,073 to 1,102 cycles on them. The speed grade has not been laid out with the encode budget.
- The speed grade keeps +5.4 ps of setup at SS, on the media output's ready input.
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
| `make signoff` | each level from the flow to its own checks (`signoff-pce`, `signoff-eco`, `signoff-fast` for one), figures in `build/checks/` |
| `make pin-order`, `lane-bank-table`, `worst-paths`, `check-floorplan`, `leakage`, `leakage-start`, `vt-swaps` | the project's layout checks |
| `make eco-rtl`, `eco-bench`, `eco-synth`, `eco-final` | release 1.2's patched RTL and bench and its ECO layout under `build/eco/` |
| `make rate-rtl`, `rate-bench`, `rate-synth`, `rate-place`, `rate-route`, `rate-final`, `rate-views`, `eco-checks`, `rate-pictures` | release 1.4, level `pce_eco`, under `build/rate/` |
| `make rate-lanes`, `rate-lanes-bad` | release 1.4's short runs and one-bank stream at 3 to 6 lanes, and the stream failing on release 1.2's RTL |
| `make fast-synth`, `fast-place`, `fast-route`, `fast-final`, `fast-views`, `fast-checks`, `fast-pictures` | release 1.3's speed grade under `build/fast/` |
| `make floorplan-picture`, `routed-picture`, `readme-picture`, `vt-picture` | pictures (numpy, ImageMagick) |
| `make lanes` | short bench runs at 3, 5 and 6 lanes |
| `bash .ci/run` | the CI checks, which are the test command of this repository (about 20 minutes) |
