# Fatehabad-PCA

Fatehabad-PCA is the SRS phase-coherence analyzer of one 64-branch capture bank in a base-station test instrument's measurement ASIC. It despreads frequency-domain SRS from the upstream FFT by the Zadoff-Chu base sequence, separates up to four antenna ports, and reports the delay, phase and magnitude of every branch and port over AXI4-Stream, with AHB-Lite for configuration. This repository implements the block `pca` (top module `pca_top`) on ASAP7 at 1.0 GHz, from RTL to routed GDS and hand-off views, as one flat level with two 256x128 and four 256x64 SRAMs.

**State: release 1.5 is signed off.** Release 1.5 lays out release 1.4's function again from its RTL, as a full-mask release that takes less power, at the same 1.0 GHz, in the same outline and under the same limits. The RTL, the register map and `ID` (0x50434102) are release 1.4's. The power comes from three levers chosen from the breakdown of release 1.4's power by class (runs/power-1.rst): a clock tree with BUFx6f leaves of at most 20 sinks within 50 um and no dummy loads, the estimate SRAMs' hold margin on their write-data pins alone, and a recovery of thresholds on the routed database ahead of the hold repair, which keeps setup at SS at 50 ps or more and the slew on each swapped cell's output nets within 280 ps (specification, sections Clock tree, Power recovery and Power). `make signoff` builds release 1.5.

The release run (release-9, runs/release-9.rst) was `make signoff` in a clean checkout of commit 5c32684 with an empty build, on 8 threads. `signoff run --record` on its build failed only on the pending row left by release-8, under which nothing failed any more. The record and the row's removal are commit 2adf8fe, and `signoff run --release` at 2adf8fe gave SIGNOFF PASS with 28 checks passed. The block takes 50.53 mW on sign-off's workload against 52.87 mW in release 1.4. The standard cells take 1,393.7 nJ over the same 79,884.37 ns window, 88.2% of release 1.4's 1,580.4 nJ, within the goal of 90%. Setup at SS is +53.0 ps, above the 50 ps floor that a later metal fix needs, and hold at FF +7.8 ps. The first release run, release-8 (runs/release-8.rst), also downsized buffers and inverters. Their nets had to be routed again, which took setup at SS to +36.4 ps, and its threshold swaps with no slew guard left 45 pins over the 320 ps max slew at SS, so it failed electrical (design review, P9). The fix was tried on release-8's routed database (trial-2, runs/trial-2.rst) before release-9.

Release 1.4 (run release-7, commit a973841, `--release` at b072dff) was a metal-only revision of release 1.3, made with 24 spare cells in the interconnect alone. The section Releases below says how each release is built.

![Floorplan of pca: die and core outline, the six SRAMs by role, standard cells by unit, spare islands, pin sides (run release-9)](doc/images/pca_floorplan.png)

| Release 1.5 (run release-9) | Release 1.4 (run release-7) |
|---|---|
| ![Routed layout of pca release 1.5: signal wires on M2 to M7 by layer, SRAMs by role (run release-9)](doc/images/pca_routed_1_5.png) | ![Metal revision 1.4: the patch's added wires by layer over the dimmed base, spare islands, the 24 used spares and the register block (run release-7)](doc/images/pca_metal_1_4.png) |

The floorplan picture is drawn by `flow/floorplan_picture.py` (`make picture`), the routed picture by `flow/layout_picture.py` in the final stage, and the revision's picture by `flow/metal_picture.py` (`make metal-picture`), all from routed databases. Release 1.3's routed picture (run release-5) is kept in the integration notes, section Metal revision 1.4.

## Targets

Figures are from run release-9 (commit 5c32684, `--release` at 2adf8fe, release 1.5), unless another run is named.

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Core clock, setup at SS, 0.63 V, 100 C | 1.0 ns, no negative slack | WNS +53.0 ps, TNS 0 (release 1.4: +59.2 ps) | release-9 | met |
| Hold at SS, TT and FF, both modes | no negative slack | +36.4 ps (SS), +21.0 ps (TT), +7.8 ps (FF) | release-9 | met |
| Throughput | at most 408 cycles a branch-symbol | 408 | release-9, bench run workload | met |
| Bit-exact results against the model | every result | 16 of 16 bench items on RTL, 24 of 24 gate-level items | release-9 | met |
| RTL against the final netlist | every register proved or on random runs | pass | release-9 | met |
| Standard cells' energy on the workload | at most 90% of release 1.4's 1,580.4 nJ (1,422.3 nJ) | 1,393.7 nJ (88.2%), 17.45 mW over 79,884.37 ns | release-9 | met |
| Workload window | at most release 1.4's 79,884.37 ns | 79,884.37 ns | release-9 | met |
| Power on the workload | below release 1.4's 52.87 mW | 50.53 mW at TT, 4.40 mW of it clock, 33.1 mW in the SRAMs (estimate) | release-9 | met |
| Recovery floor | setup at SS at least 50 ps through every recovered cell | 0 of 33,277 recovered cells under the floor after the ECO stage's own extraction | release-9 | met |
| Placed cells | about 50,000 | 80,902 in sign-off's count, 1,768 spare cells among them | release-9 | over the plan, inside the ceiling |
| Outline | die at most 36,029 um2, aspect 1.499 to 1.501 | 36,028 um2, 1.500 | release-9 | met |
| Utilization | 46% at the start | 47.7% placed, 48.7% routed, spares included | release-9 | met |
| SLVT share | at most 28% of cells | 1.73% without the spares, 1.69% with them | own check, release-9 | met |
| Spare cells | 1 to 2% of the cell area, every cell within 20 um of each type | 1.85%, a spare of each type within 16.74 um | own check and hand-off, release-9 | met |
| Clock insertion delay | at most 350 ps at every clock pin | 286.1 ps (SS), 198.1 ps (FF) | own check, release-9 | met |
| Clock-pin slew at TT | at most 60 ps | 45.8 ps | release-9 | met |
| Max slew | at most 320 ps | 278.6 ps at SS | release-9 | met |
| Static IR drop | at most 2% per rail | 1.24% VDD, 0.91% VSS (SRAM power an estimate) | release-9 | met |
| Routing, DRC, LVS | no marker | routing, DRC and LVS pass | release-9 | met |
| CI | about 20 minutes | 20 minutes (1,225 s on commit 14083c1 in a clean clone with an empty HOME) | CI dry run | met |

Mean clock arrival at the port registers, which the neighbours balance to (run release-9, from `build/handoff/clock_insertion.csv`):

| Corner | clk registers (min / mean / max) | ingress | results | hclk host |
|---|---|---|---|---|
| SS | 218.0 / 240.0 / 270.5 ps | 249.0 ps | 235.3 ps | 45.2 ps |
| TT | 171.0 / 188.0 / 213.3 ps | 196.4 ps | 183.7 ps | 35.5 ps |
| FF | 145.4 / 161.0 / 186.0 ps | 169.5 ps | 156.5 ps | 30.5 ps |

`scan_en` reaches the scan enables 84.7 to 1,886.9 ps after the port at SS, 57.1 to 1,373.2 ps at FF (run release-9, `build/handoff/scan_en_arrival.csv`; integration notes, section Scan).

## Releases

| Release | Commit | Release run | Built by |
|---|---|---|---|
| 1.5 | 2adf8fe | release-9 (5c32684, `--release` at 2adf8fe) | `git checkout 2adf8fe && make signoff` (about 2 h 10 min on 8 threads) |
| 1.4 | b072dff | release-7 (a973841, `--release` at b072dff) | `git checkout b072dff && make signoff`, which rebuilds release 1.3's base from commit 572219d and the metal revision on it (about 3 h on 8 threads) |
| 1.3 | fe1d55e | release-5 (572219d, `--release` at fe1d55e) | `git checkout fe1d55e && make signoff` |

Each release is built from its own commit in a clean checkout with full history and an empty `build/`, as its release run was.

The metal-revision flow (`flow/base.mk`, `flow/metal.mk`, `scripts/metal_patch.py` and the `flow/metal_*.py` steps) stays in the tree for a later fix on release 1.5's base. It needs `BASE_COMMIT` set to release 1.5's commit, so that `make base` rebuilds the base from history, and a patch made by `scripts/metal_patch.py` from the base's and the changed RTL's synthesized netlists, committed under `eco/` and named by `METAL_PATCH`. `signoff/pca.toml` must then read its files from `build/metal/`, with a `[frozen]` section whose start is the rebuilt base and a `[[rebuilt]]` section that compares `build/base/base_view.txt` with `signoff/base_view.txt`, and `make signoff`, the hand-off, the picture and `scripts/own_checks.sh` must read the revision's database, as they did at commit b072dff. `signoff/base_view.txt` holds release 1.5's base view, made by `scripts/base_view.py` from the final database of run release-9.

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
| `make eco` | the flow to the routed database and its ECO stage (clock slew repair, power recovery and hold repair on extracted parasitics, `5_2_eco.txt`) |
| `make grt` | the flow to global routing, with its congestion map `build/flow/5_1_grt_congestion.png` |
| `make final` | the full-mask flow of the current RTL to the routed, filled database and GDS |
| `make bench` | the bench on the RTL through sign-off |
| `make bench-local` | the bench in Verilator without sign-off, with a run-time copy of the SRAM models |
| `make model-check` | the model's unit tests and a regeneration of the cases |
| `make lint` | Verilator lint of the RTL |
| `make xcheck` | the four-state Icarus simulation of both resets |
| `make early` | sign-off's constraint and tap checks on the placed database |
| `make bad-inputs` | every own check run on its bad input, each expected to fail, with one planted bad timing view of each kind |
| `make handoff` | the hand-off views under `build/handoff/`, the late and early timing views of every corner and mode checked against flat timing, and the two-instance top (integration notes, sections Views, Comparison with flat timing and Two-instance test) |
| `make picture` | the floorplan picture under `build/flow/` (the final stage draws `build/flow/6_final.png`) |
| `make base BASE_COMMIT=C` | a released base, rebuilt from the tree of commit C under `build/base/src` by that tree's own make, which sees none of this tree's make variables (a checkout without that commit stops) |
| `make metal BASE_COMMIT=C METAL_PATCH=P` | a metal revision on that base under `build/metal/`: the patch computed again and compared with P, applied, its nets routed in checked rounds with every other net held, and the final views |
| `make metal-pads`, `make metal-picture` | a revision's new M1 landing pads against their pins' shapes and access points (`scripts/m1_pads.py`), and its picture |
| `make mutants-changed` | the mutants of the lines changed for release 1.4, against `tb/core_regs_tb.sv` |
| `make mutants-survivors` | the survivors of sign-off's mutant run, against the unit benches of the CORDIC, de-rotator and tracking filter |
| `make signoff` | the full-mask flow, the hand-off views, the picture, the whole sign-off run and the own checks |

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
| `eco/` | the patch of metal revision 1.4 (release 1.4 only), generated by `scripts/metal_patch.py` |
| `runs/` | the run table, the records of runs that decided something, and the recorded sign-off figures |
