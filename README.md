# Fatehabad-PCA

Fatehabad-PCA is the SRS phase-coherence analyzer of one 64-branch capture bank in a base-station test instrument's measurement ASIC. It despreads frequency-domain SRS from the upstream FFT by the Zadoff-Chu base sequence, separates up to four antenna ports, and reports the delay, phase and magnitude of every branch and port over AXI4-Stream, with AHB-Lite for configuration. This repository implements the block `pca` (top module `pca_top`) on ASAP7 at 1.0 GHz, from RTL to routed GDS and hand-off views, as one flat level with two 256x128 and four 256x64 SRAMs.

**State: release 1.5.1 is signed off.** Release 1.5.1 keeps release 1.5's layout and gives it timing views with which a top times setup and hold across the block's edge in both modes and at every corner. Each corner (SS, TT, FF) and mode (func, shift) has a late and an early library with the same timing groups, taken from flat timing of the routed block with its derates in every arc and at a stated slew of 20 ps, with checks tabled over the input slew and no arc on the resets. `pca_instance.sdc` sets derate 1.0 on an instance and bounds its resets. `make handoff` fails where the views are unsafe against flat timing by more than 5 ps at any corner and mode, and times a top of two instances with the views and flat (integration notes, sections Views to Limits of the timing views). The RTL, the constraints, the limits and the flow up to the routed database are release 1.5's, and `make signoff` builds release 1.5.1.

The release run (release-10, runs/release-10.rst) was `make signoff` in a clean checkout of commit 8f32710 with an empty build, on 8 threads. Its routed database equals release-9's: `scripts/base_view.py` on its final database gives `signoff/base_view.txt` to the byte, and its sign-off figures are release-9's. `make signoff` gave SIGNOFF PASS with 28 checks passed, and `signoff run --record` on its build gave SIGNOFF PASS and left `runs/signoff.csv` unchanged. `signoff run --release` on the same build at commit 1cc9391, which holds release-10's records, gave SIGNOFF PASS with 28 checks passed.

Release 1.5 (run release-9, commit 5c32684, `--release` at 2adf8fe) laid out release 1.4's function again as a full-mask release that takes 50.53 mW on sign-off's workload against 52.87 mW in release 1.4, with BUFx6f clock leaves, no dummy loads, the estimate SRAMs' hold margin on their write-data pins alone and a recovery of thresholds on the routed database (specification, sections Clock tree, Power recovery and Power; runs/release-9.rst). Its views had only late clock-to-output arcs, no derates and no mode shift (design review, H1 to H4 and V1 to V5).

Release 1.4 (run release-7, commit a973841, `--release` at b072dff) was a metal-only revision of release 1.3, made with 24 spare cells in the interconnect alone. The section Releases below says how each release is built.

![Floorplan of pca: die and core outline, the six SRAMs by role, standard cells by unit, spare islands, pin sides (run release-9)](doc/images/pca_floorplan.png)

| Release 1.5 (run release-9) | Release 1.4 (run release-7) |
|---|---|
| ![Routed layout of pca release 1.5: signal wires on M2 to M7 by layer, SRAMs by role (run release-9)](doc/images/pca_routed_1_5.png) | ![Metal revision 1.4: the patch's added wires by layer over the dimmed base, spare islands, the 24 used spares and the register block (run release-7)](doc/images/pca_metal_1_4.png) |

The floorplan picture is drawn by `flow/floorplan_picture.py` (`make picture`), the routed picture by `flow/layout_picture.py` in the final stage, and the revision's picture by `flow/metal_picture.py` (`make metal-picture`), all from routed databases. Release 1.3's routed picture (run release-5) is kept in the integration notes, section Metal revision 1.4.

## Targets

Figures are from run release-9 (commit 5c32684, `--release` at 2adf8fe, release 1.5), whose layout release 1.5.1 keeps, unless another run is named. Run release-10 (release 1.5.1) gave the same sign-off figures, all 93 of its report but the RTL simulation's run time.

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
| Timing views against flat timing | unsafe difference at most 5 ps, every corner and mode, no missing arc | 0.0 ps at the stated slews and the budgets' loads, all six corners and modes; at most 3.2 ps at 10 to 40 ps of clock slew (SS) | release-10, probes in views-1 | met |
| Two-instance top, views against flat timing | each interface path within 5 ps or lower in the views | setup -6.2 to +0.1 ps, hold -100.3 to +2.6 ps, resets lower by 11.0 to 48.6 ps; 118 of 118 hold misses found with the capture clock 28 ps late at FF | release-10 | met |
| CI | about 20 minutes | 23 minutes (1,405 s on commit 8f32710 in a clean clone with an empty HOME, beside release-10's flow) | CI dry run | met |

Mean clock arrival at the port registers, which the neighbours balance to, with 20 ps of slew at the clock pins (run release-10, from `build/handoff/clock_insertion.csv`):

| Corner | clk registers (min / mean / max) | ingress | results | hclk host |
|---|---|---|---|---|
| SS | 222.7 / 244.7 / 275.2 ps | 253.8 ps | 240.0 ps | 49.5 ps |
| TT | 174.9 / 192.0 / 217.4 ps | 200.5 ps | 187.6 ps | 39.1 ps |
| FF | 148.4 / 164.0 / 189.2 ps | 172.7 ps | 159.5 ps | 33.3 ps |

`scan_en` reaches the scan enables 84.7 to 1,886.9 ps after the port at SS, 57.1 to 1,373.2 ps at FF (run release-9, `build/handoff/scan_en_arrival.csv`; integration notes, section Scan).

## Releases

| Release | Commit | Release run | Built by |
|---|---|---|---|
| 1.5.1 | 1cc9391 | release-10 (8f32710, `--release` at 1cc9391) | `git checkout 1cc9391 && make signoff` (about 2 h 50 min on 8 threads) |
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
