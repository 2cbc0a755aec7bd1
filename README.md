# Fatehabad-PCA

Fatehabad-PCA is the SRS phase-coherence analyzer of one 64-branch capture bank in a base-station test instrument's measurement ASIC. It despreads frequency-domain SRS from the upstream FFT by the Zadoff-Chu base sequence, separates up to four antenna ports, and reports the delay, phase and magnitude of every branch and port over AXI4-Stream, with AHB-Lite for configuration. This repository implements the block `pca` (top module `pca_top`) on ASAP7 at 1.0 GHz, from RTL to routed GDS and hand-off views, as one flat level with two 256x128 and four 256x64 SRAMs.

![Floorplan of pca: die and core outline, the six SRAMs by role, standard cells by unit, spare islands, pin sides (run release-5)](doc/images/pca_floorplan.png)

The picture is drawn by `flow/floorplan_picture.py` (`make picture`) from the routed database.

**State: release 1.4 is signed off.** Release 1.4 is a metal-only revision of release 1.3. `FRAME_ERRORS` becomes clearable with a new `SATURATED` bit, and `ID` reads 0x50434102 (interface description, section Registers). The change is made with 24 spare cells in the interconnect alone, and every base layer of release 1.3 is kept. The release run (release-7, runs/release-7.rst) was `make signoff` in a clean checkout of commit a973841 with an empty build folder, once and without stopping it. It rebuilt release 1.3's base from its own commit 572219d, built the revision on it, and routed the patch in three checked rounds (3, 1 and 0 markers on patch nets). Sign-off gave SIGNOFF FAIL with 29 checks passed, failing only on the pending routing row of release-6, which nothing failed under any more. `signoff run --record` on the same build wrote `runs/signoff.csv`, and the row was removed (commit b072dff). `signoff run signoff/pca.toml --release` on the same build at b072dff gave SIGNOFF PASS with 30 checks passed, and `signoff/pending` is empty. Release-6 (commit 754d9ef), whose patch nets were routed in one pass, had failed routing on 13 corner-spacing markers between patch wires and held wires (design review, L14).

The base's identity with release 1.3 is checked on every run. The rebuilds of 572219d gave the same base view (`signoff/base_view.txt`, made by `scripts/base_view.py` from release-5's own database) and the same stage figures as release-5, to the last digit, and sign-off's rebuilt check compares the two views. The base's make runs under `env -i`, so that none of this tree's make variables reach it (runs/base-make.rst). The patch (`eco/metal_1_4.patch`, written by `scripts/metal_patch.py` and checked against a fresh run on every build) changes the masks M1 to M5 and V1 to V4 and leaves V5 to M9 and the cell layers as they are. V4 and M5 change only because `req_address[3]` is routed again whole. Keeping its base wire and routing only the new branches was tried and failed in the route stage (runs/metal-1.rst, third trial). M1 changes at 38 new landing pads that reach past their pins and at 112 old pads removed, although every such pin has an access point whose pad stays inside it (`make metal-pads`). The patch uses the spares of islands 087, 099, 100, 101 and 113, with `SATURATED` in the spare flop `spare_100_ff0`, which is outside the scan chains. Sign-off's `nets_rerouted` is 48, the patch's nets, with no cell added, removed, moved or resized. The written netlist has 80,614 instances, as release 1.3's written the same way (sign-off's count 80,608 against 78,871 for release 1.3's synthesized netlist, which was its `files.synth`). The integration notes, section Metal revision 1.4, give the spares, the masks, the worst path through the patch and the test cost of the spare flop.

Release 1.3's release run (release-5, runs/release-5.rst, commit 572219d) gave SIGNOFF PASS with 28 checks passed, and `--release` at fe1d55e gave SIGNOFF PASS. Release 1.3 added the 136 spare islands that release 1.4 uses (specification, section Spare cells).

| Release 1.3 (run release-5) | Release 1.4 (run release-7) |
|---|---|
| ![Routed layout of pca: signal wires on M2 to M7 by layer, SRAMs by role (run release-5)](doc/images/pca_routed.png) | ![Metal revision 1.4: the patch's added wires by layer over the dimmed base, spare islands, the 24 used spares and the register block (run release-7)](doc/images/pca_metal_1_4.png) |

The revision's picture is drawn by `flow/metal_picture.py` (`make picture`) from its database and release 1.3's base.

## Targets

Figures are from run release-7 (commit a973841, release 1.4) unless another run is named.

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Core clock, setup at SS, 0.63 V, 100 C | 1.0 ns, no negative slack | WNS +59.2 ps, TNS 0 (release 1.3: +106.6 ps) | release-7 | met |
| Hold at SS, TT and FF, both modes | no negative slack | +22.1 ps (SS), +13.5 ps (TT), +5.5 ps (FF) | release-7 | met |
| Throughput | at most 408 cycles a branch-symbol | 408 | release-7, bench run workload | met |
| Bit-exact results against the model | every result | 16 of 16 bench items on RTL, 24 of 24 gate-level items | release-7 | met |
| RTL against the final netlist | every register proved or on random runs | pass, the new RTL against the revised netlist | release-7 | met |
| Metal revision | base layers of release 1.3 kept, only the patch's nets routed | frozen and rebuilt pass, 48 nets rerouted, no cell added, removed, moved or resized | release-7 | met |
| Placed cells | about 50,000 | 80,608 in sign-off's count, 1,768 spare cells among them, 24 used | release-7 | over the plan, inside the ceiling |
| Outline | die at most 36,029 um2, aspect 1.499 to 1.501 | 36,028 um2, 1.500 | release-7 | met |
| Utilization | 46% at the start | 47.5% placed, 48.8% routed, spares included | release-7 | met |
| SLVT share | at most 28% of cells | 27.34% without the spares, 26.74% with them | own check, release-7 | met |
| Spare cells | 1 to 2% of the cell area, every cell within 20 um of each type | 1.84%; free spares of the used types up to 24.2 um away after the patch (16.74 um before) | own check and hand-off, release-7 | met at release 1.3, 24.2 um left free |
| Clock insertion delay | at most 350 ps at every clock pin | 279.4 ps (SS), 193.5 ps (FF) | own check, release-7 | met |
| Clock-pin slew at TT | at most 60 ps | 51.9 ps | release-7 | met |
| Static IR drop | at most 2% per rail | 1.35% VDD (SRAM power an estimate) | release-7 | met |
| Power on the workload | reported | 52.9 mW at TT, 5.24 mW of it clock, 33.1 mW in the SRAMs (estimate) | release-7 | reported |
| Routing, DRC, LVS | no marker | routing, DRC and LVS pass (release-6: 13 corner-spacing markers in the routing check) | release-7 | met |
| CI | about 20 minutes | 17 minutes (1,039 s on commit 0af957e, beside the release run) | CI dry run | met |

Mean clock arrival at the port registers, which the neighbours balance to (run release-5, from `build/handoff/clock_insertion.csv`; the revision keeps the clock tree):

| Corner | clk registers (min / mean / max) | ingress | results | hclk host |
|---|---|---|---|---|
| SS | 210.3 / 236.0 / 264.2 ps | 246.4 ps | 242.6 ps | 46.0 ps |
| TT | 164.0 / 186.4 / 212.1 ps | 195.3 ps | 191.0 ps | 36.2 ps |
| FF | 139.8 / 160.9 / 186.4 ps | 169.7 ps | 163.9 ps | 31.1 ps |

`scan_en` reaches the scan enables 77.3 to 2,008.5 ps after the port at SS, 47.3 to 1,454.0 ps at FF (run release-5, `build/handoff/scan_en_arrival.csv`; integration notes, section Scan).

## Tools

The project needs the installed `signoff` command, which is its sign-off: only its verdict SIGNOFF PASS counts as signed off, and the project adds no wrapper or copy of its checks. Besides it: OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), Yosys with read_slang, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout, GNU time (`/usr/bin/time`, for the flow's stage times) and Python 3.11.

## Test command

```
make ci
```

CI runs it through `.ci/run` on a clean checkout, which first checks that every tool it calls is there and installs Icarus Verilog from Debian if it is missing. It checks the reference model and its committed cases, runs the four-state reset check, runs the 33 mutants of the lines that release 1.4 changed against the register block's own bench and the 7 mutants of sign-off's survivors against the unit benches of their modules (`scripts/mutants_changed.py`), runs `signoff run signoff/pca.toml --only lock,design,bench,coverage,mutants`, runs the flow through global placement (which stops on an unconstrained endpoint, an unmatched constraint, an illegal macro or an unconnected supply), holds that database and the flow's settings to the floorplan, scan and spare-cell targets with `scripts/check_floorplan.py` and shows that script failing on a bad plan and on a copy of the database with damaged spare islands, and runs `signoff run --early` on the same database.

## Make targets

| Target | Result |
|---|---|
| `make` or `make place` | synthesis, floorplan and placement under `build/flow/` |
| `make eco` | the flow to the routed database and its ECO stage (hold and clock slew repair on extracted parasitics, `5_2_eco.txt`) |
| `make grt` | the flow to global routing, with its congestion map `build/flow/5_1_grt_congestion.png` |
| `make final` | the full-mask flow of the current RTL to the routed, filled database and GDS (not part of release 1.4) |
| `make bench` | the bench on the RTL through sign-off |
| `make bench-local` | the bench in Verilator without sign-off, with a run-time copy of the SRAM models |
| `make model-check` | the model's unit tests and a regeneration of the cases |
| `make lint` | Verilator lint of the RTL |
| `make xcheck` | the four-state Icarus simulation of both resets |
| `make early` | sign-off's constraint and tap checks on the placed database |
| `make bad-inputs` | every own check run on its bad input, each expected to fail |
| `make handoff` | the hand-off views under `build/handoff/` (integration notes, section Views) |
| `make picture` | the floorplan picture and the picture of the metal revision under `build/flow/` |
| `make base` | release 1.3's base, rebuilt from the tree of commit 572219d under `build/base/src` by that tree's own make, which sees none of this tree's make variables (a checkout without that commit stops) |
| `make metal` | the metal revision 1.4 on that base under `build/metal/`: the patch computed again and compared, applied, its nets routed in checked rounds with every other net held, and the final views |
| `make metal-pads` | the revision's new M1 landing pads against their pins' shapes and access points (`scripts/m1_pads.py`) |
| `make mutants-changed` | the mutants of the lines changed for release 1.4, against `tb/core_regs_tb.sv` |
| `make mutants-survivors` | the survivors of sign-off's mutant run, against the unit benches of the CORDIC, de-rotator and tracking filter |
| `make signoff` | the base, the revision, the hand-off views, the picture, the whole sign-off run and the own checks |

A stage of the flow is redone when the content of its inputs changes. Synthesis drops the source paths from the netlist, so a checkout anywhere maps the same cells.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface description, design review, testbench plan, integration notes |
| `rtl/` | SystemVerilog, one module per file, and the sine-table generator |
| `model/` | the bit-exact Python reference model and the case generator |
| `tests/cases/` | generated stimulus and expected results, and the own checks' bad inputs |
| `tb/` | the self-checking testbench and the four-state reset bench |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | ORFS configuration, hook scripts, hand-off and picture rules |
| `scripts/` | own checks of targets that sign-off does not measure, and the hand-off view scripts |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `eco/` | the patch of metal revision 1.4, generated by `scripts/metal_patch.py` |
| `runs/` | the run table, the records of runs that decided something, and the recorded sign-off figures |
