# Fatehabad-PCA

Fatehabad-PCA is the SRS phase-coherence analyzer of one 64-branch capture bank in a base-station test instrument's measurement ASIC. It despreads frequency-domain SRS from the upstream FFT by the Zadoff-Chu base sequence, separates up to four antenna ports, and reports the delay, phase and magnitude of every branch and port over AXI4-Stream, with AHB-Lite for configuration. This repository implements the block `pca` (top module `pca_top`) on ASAP7, from RTL to routed GDS and hand-off views, as one flat level with two 256x128 and four 256x64 SRAMs. Release 2.0 is the 1.2 GHz grade (`clk` at 833 ps) and the default build, release 1.5.1 the 1.0 GHz grade, and release 3.0 the compact derivative of the 1.2 GHz grade in a die a quarter smaller, for a chip that places two instances. Release 4.0 is release 2.0 with every SRAM made of 256x32 slices, for a chip that serves all its memories with one macro type. Releases 2.1, 3.1 and 4.1 are releases 2.0, 3.0 and 4.0 built from one commit whose RTL also builds the block at two lanes (`LANES` = 2, a beat every two cycles), with the same layouts. Each release is built from its own commit.

<img src="doc/images/pca_routed_2_0.png" width="480" alt="Routed layout of pca release 2.0: signal wires on M2 to M7 by layer, SRAMs by role (run release-11)">

Release 2.0 as routed, with the signal wires on M2 to M7 by layer and the SRAMs by role (run release-11).

## State

Releases 2.1, 3.1 and 4.1 are signed off, and so are releases 4.0, 3.0, 2.0 and 1.5.1. Their release run, release-14, ran `make signoff`, `make signoff VARIANT=sram32` and `make signoff VARIANT=compact` at commit 6dd9b4c, and each gave SIGNOFF PASS with 28 checks passed, the record check among them, and passed the own checks. `signoff run --release` then gave SIGNOFF PASS with 28 checks passed on the builds of releases 2.1 and 4.1 at commit 12d237c and on that of release 3.1 at commit c1ede05, each of which holds the run's records. Their layouts repeat those of releases 2.0, 4.0 and 3.0: each final database gives a base view equal to that release's, and every stage's figures are the same, so the figures below hold for both. Release 2.0's figures are from its release run, release-11, which built commit 9294aec. `signoff run --release` on that build at commit 2517050, which holds the run's records, gave SIGNOFF PASS with 28 checks passed. Release 3.0's figures are from run release-12, which built commit 4ebd791, and `--release` on its build at commit e24b7c3 gave SIGNOFF PASS with 28 checks passed. Release 4.0's figures are from run release-13, which built commit ad1ced7 (`make signoff VARIANT=sram32`), and `--release` on its build at commit e3372d7 gave SIGNOFF PASS with 28 checks passed. `signoff/pending` holds no row. `make signoff` builds release 2.1, `make signoff VARIANT=compact` release 3.1 and `make signoff VARIANT=sram32` release 4.1. After the scripts came to find the SRAMs by query, both were rebuilt at 8 threads from commit 009f624 (run rebuild-2), and their final databases gave base views equal to `signoff/base_view_2_0.txt` and `signoff/base_view_3_0.txt`, with release-11's netlist. At commit ad1ced7 both placed exactly as in that rebuild (run rebuild-3). The history of every release and its runs is in the release notes.

## Targets

Release 2.0's figures are from run release-11, release 3.0's from run release-12 and release 4.0's from run release-13, unless another run is named. Run release-14 gave releases 2.1, 3.1 and 4.1 the same sign-off figures, so each column holds for the point release of its grade too. The limits are release 2.0's, and release 3.0's own targets are named in its cells. Release 4.0's SRAM power, and with it its power and IR drop, are estimates from a typical-only slice view with 3 mW added for each of the sixteen slices.

| Target | Limit | Release 2.0, 833 ps (release-11) | Release 3.0, compact (release-12) | Release 4.0, sram32 (release-13) | Status |
|---|---|---|---|---|---|
| Core clock, setup at SS, 0.63 V, 100 C | 833 ps, no negative slack | WNS +19.1 ps, TNS 0 | WNS +7.7 ps, TNS 0 | WNS +28.9 ps, TNS 0 | met |
| Hold at SS, TT and FF, both modes | no negative slack | +34.0 ps (SS), +19.2 ps (TT), +5.4 ps (FF) | +32.0 ps (SS), +18.6 ps (TT), +5.5 ps (FF) | +29.1 ps (SS), +16.6 ps (TT), +7.5 ps (FF) | met |
| Throughput | at most 408 cycles a branch-symbol | 408 | 408 | 408 | met |
| Bit-exact results against the model | every result | 16 of 16 bench items on RTL, 24 of 24 gate-level items | the same | 16 of 16 bench items on RTL, 24 of 24 gate-level items | met |
| Two lanes (`LANES` = 2, not laid out) | every result bit-exact, a beat every two cycles (specification, section Sizing) | lane-count bench (`make bench-lanes` at 6dd9b4c): basic, settings and framing bit-exact, 816 cycles a branch-symbol | the same RTL | the same RTL | met (own check, RTL) |
| RTL against the final netlist | every register proved or on random runs | pass | pass | pass | met |
| Standard cells' energy on the workload | at most 1,494.6 nJ (release 1.5's layout before recovery) | 1,418.9 nJ, 20.59 mW over 68,908.37 ns | 1,412.9 nJ against release 2.0's 1,418.9 nJ, 20.50 mW over 68,908.37 ns | 1,452.9 nJ, 21.09 mW over 68,908.37 ns | met |
| Workload window | at most 79,884.37 ns | 68,908.37 ns | 68,908.37 ns | 68,908.37 ns | met |
| Power on the workload | no limit | 56.39 mW at TT, 5.09 mW of it clock, 35.79 mW in the SRAMs (estimate) | 56.30 mW, 4.98 mW clock, 35.79 mW SRAMs | 113.37 mW, 5.52 mW clock, 92.28 mW in sixteen slices (estimate) | reported |
| Recovery floor | setup at SS at least 50 ps through every recovered cell | 0 of 27,952 recovered cells under the floor after the ECO stage's own extraction | 0 of 26,121 | 0 of 27,990 | met |
| Placed cells | about 50,000 | 81,221 in sign-off's count, 1,768 spare cells among them | 80,782, 1,313 spare cells among them | 81,477, 1,729 spare and tie cells among them | over the plan, inside the ceiling |
| Outline | die at most 36,029 um2, aspect 1.499 to 1.501 | 36,028 um2, 1.500 | its own target: die at most 27,000 um2; 26,902 um2, 1.500 | 36,028 um2, 1.500 | met |
| Utilization | 46% at the start | 47.8% placed, 48.8% routed, spares included | its own target: 62.1% at the start (61.73% of release 2.0's synthesis); 65.7% routed | 47.9% placed, 49.0% routed | met |
| SLVT share | at most 28% of cells, on the final database | 7.13% without the spares, 6.98% with them (26.35% routed before the recovery) | 8.79%, 8.65% (26.37% routed before the recovery) | 7.15% without the spares, 7.00% with them (26.32% routed before the recovery) | met (own check) |
| Spare cells | 1 to 2% of the cell area, every cell within 20 um of each type | 1.90% at placement, a spare of each type within 16.71 um | 1.42% at placement, a spare of each type within 16.36 um on the final database (hand-off) | 1.86% at placement (133 islands), a spare of each type within 16.96 um on the final database (hand-off) | met (own check and hand-off) |
| Clock insertion delay | at most 350 ps at every clock pin | 288.3 ps (SS), 200.1 ps (FF) | 273.2 ps (SS), 181.9 ps (FF) | 300.3 ps (SS), 207.6 ps (FF), at E1's slice 0 | met (own check) |
| Clock-pin slew at TT | at most 60 ps | 50.7 ps | 52.0 ps | 42.0 ps | met |
| Max slew | at most 320 ps | 306.0 ps at SS, on a scan link from the CORDIC into the estimate buffer whose driver the recovery left alone | 314.2 ps at SS, on a scan link into a de-rotator's phase register | 275.7 ps at SS, with a 20% slew margin in the design repairs | met |
| Static IR drop | at most 2% per rail | 1.63% VDD, 1.00% VSS (SRAM power an estimate) | 0.72% VDD, 0.72% VSS, with M7 and M8 straps at 10 um | 1.65% VDD, 1.33% VSS (estimate), with M7 and M8 straps at 10 um | met |
| Routing, DRC, LVS | no marker | routing, DRC and LVS pass | pass | routing, DRC and LVS pass, stacked slices 0.48 um apart | met |
| Timing views against flat timing | unsafe difference at most 5 ps, every corner and mode, no missing arc | 0.0 ps at the stated slews and the budgets' loads, all six corners and modes | the same | 0 unsafe differences beyond 5 ps, all six corners and modes | met |
| Two-instance top, views against flat timing | each interface path within 5 ps or lower in the views | setup -7.0 to +0.1 ps, hold -103.0 to +2.6 ps, resets lower by 13.5 to 50.2 ps; 126 of 126 hold misses found with the capture clock 22 ps late at FF | two compact instances: setup -0.4 to +0.1 ps, hold -26.2 to +2.6 ps, resets lower by 14.8 to 50.1 ps; 124 of 124 hold misses found with the capture clock 24 ps late at FF | two sram32 instances: setup -0.4 to +0.1 ps, hold -29.8 to +2.5 ps, resets lower by 14.2 to 50.5 ps; 124 of 124 hold misses found with the capture clock 20 ps late at FF | met |
| CI | about 20 minutes | 21 minutes (1,282 s on commit 7771501 in a clean clone with an empty HOME; 1,626 s on 8737b8a beside release-11's detailed route) | 592 s on 30266bf in a clean clone with an empty HOME, alone on the machine, the default and the variant to global placement side by side (746 s on 7ff311f beside release-12's detailed route) | 660 s on 978394e in a clean clone with an empty HOME, alone on the machine, all three layouts side by side (841 s on 86506c4 beside a detailed route) | met |

The mean clock arrivals at the port registers, to which the neighbours balance, and the arrival of `scan_en` at the scan enables are tabled in the integration notes, sections Clock table and Scan for release 2.0 and section Compact derivative (release 3.0) for release 3.0.

## Releases

| Release | Commit | Release run | Built by |
|---|---|---|---|
| 4.1 (1.2 GHz, 256x32 slices, two-lane RTL) | 12d237c | release-14 (6dd9b4c, `--release` at 12d237c) | `git checkout 12d237c && make signoff VARIANT=sram32` (about 2 h 40 min on 8 threads beside the other two) |
| 3.1 (1.2 GHz, compact, two-lane RTL) | c1ede05 | release-14 (6dd9b4c, `--release` at c1ede05) | `git checkout c1ede05 && make signoff VARIANT=compact` (about 3 h 35 min on 8 threads beside the other two) |
| 2.1 (1.2 GHz, two-lane RTL) | 12d237c | release-14 (6dd9b4c, `--release` at 12d237c) | `git checkout 12d237c && make signoff` (about 3 h 15 min on 8 threads beside the other two) |
| 4.0 (1.2 GHz, 256x32 slices) | e3372d7 | release-13 (ad1ced7, `--release` at e3372d7) | `git checkout e3372d7 && make signoff VARIANT=sram32` (about 2 h on 8 threads) |
| 3.0 (1.2 GHz, compact) | e24b7c3 | release-12 (4ebd791, `--release` at e24b7c3) | `git checkout e24b7c3 && make signoff VARIANT=compact` (about 2 h on 8 threads) |
| 2.0 (1.2 GHz) | 2517050 | release-11 (9294aec, `--release` at 2517050) | `git checkout 2517050 && make signoff` (about 3 h on 8 threads) |
| 1.5.1 (1.0 GHz) | 1cc9391 | release-10 (8f32710, `--release` at 1cc9391) | `git checkout 1cc9391 && make signoff` (about 2 h 50 min on 8 threads) |
| 1.5 | 2adf8fe | release-9 (5c32684, `--release` at 2adf8fe) | `git checkout 2adf8fe && make signoff` (about 2 h 10 min on 8 threads) |
| 1.4 | b072dff | release-7 (a973841, `--release` at b072dff) | `git checkout b072dff && make signoff`, which rebuilds release 1.3's base from commit 572219d and the metal revision on it (about 3 h on 8 threads) |
| 1.3 | fe1d55e | release-5 (572219d, `--release` at fe1d55e) | `git checkout fe1d55e && make signoff` |

Each release is built from its own commit in a clean checkout with full history and an empty `build/`, as its release run was.

### Metal revisions

The metal-revision flow (`flow/base.mk`, `flow/metal.mk`, `scripts/metal_patch.py` and the `flow/metal_*.py` steps) stays in the tree for a later fix on a released base. Each grade has its own base commit and committed base view, made by `scripts/base_view.py` from the grade's released final database. Releases 2.1, 3.1 and 4.1 have the base views of releases 2.0, 3.0 and 4.0 (run release-14), so a revision on them names the base commits below, whose layouts are the same.

| Grade | Base commits | Base view | Made from |
|---|---|---|---|
| 1.2 GHz, 256x32 slices, release 4.0 (variant `sram32`) | e3372d7, ad1ced7 | `signoff/base_view_4_0.txt` | run release-13 |
| 1.2 GHz compact, release 3.0 (variant `compact`) | e24b7c3, 4ebd791 | `signoff/base_view_3_0.txt` | run release-12 |
| 1.2 GHz, release 2.0 | 2517050, 9294aec | `signoff/base_view_2_0.txt` | run release-11 |
| 1.0 GHz, releases 1.5 and 1.5.1 | 2adf8fe, 1cc9391 | `signoff/base_view_1_5.txt` | run release-9 |

A revision needs `BASE_COMMIT` set to one of these commits, so that `make base` rebuilds the base from history, and a patch made by `scripts/metal_patch.py` from the base's and the changed RTL's synthesized netlists, committed under `eco/` and named by `METAL_PATCH`. `flow/base.mk` maps the base commit to its grade's view (`BASE_VIEWS`) and stops on a commit without one, and `make signoff` passes that view to sign-off as the variable `base_view`. `signoff/pca.toml` must then read its files from `build/metal/`, with a `[frozen]` section whose start is the rebuilt base, `base_view` under `[vars]` and a `[[rebuilt]]` section that compares `build/base/base_view.txt` with `$base_view`, and `make signoff`, the hand-off, the picture and `scripts/own_checks.sh` must read the revision's database, as they did at commit b072dff. A fix on release 2.0's, 3.0's or 4.0's base must close at 833 ps (specification, section Spare cells).

## Tools

The project needs the installed `signoff` command, which is its sign-off: only its verdict SIGNOFF PASS counts as signed off, and the project adds no wrapper or copy of its checks. The targets that sign-off does not measure are held by the project's own checks (`scripts/own_checks.sh`, run by `make signoff` after sign-off), marked "own check" in the targets table. They stand beside the verdict and never replace it. Besides `signoff`, the project needs OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), Yosys with read_slang, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout, GNU time (`/usr/bin/time`, for the flow's stage times) and Python 3.11.

## Test command

```
make ci
```

CI runs it through `.ci/run` on a clean checkout, which first checks that every tool it calls is there and installs Icarus Verilog from Debian if it is missing. It checks the reference model and its committed cases, runs the four-state reset check, runs the lane-count bench (`tb/lanes.sh`) on three cases at four and at two lanes, runs the 33 mutants of the lines that release 1.4 changed against the register block's own bench and the 11 mutants of sign-off's survivors against the unit benches of their modules (`scripts/mutants_changed.py`), runs `signoff run signoff/pca.toml --only lock,design,bench,coverage,mutants`, runs the flow through global placement (which stops on an unconstrained endpoint, an unmatched constraint, an illegal macro or an unconnected supply), holds that database and the flow's settings to the floorplan, scan and spare-cell targets with `scripts/check_floorplan.py` and shows that script failing on a bad plan and on a copy of the database with damaged spare islands, and runs `signoff run --early` on the same database. It does the same for the compact variant, which takes the default's synthesized netlist and is held to its own floorplan targets, and runs `signoff run signoff/pca_compact.toml --early` on its global placement. It also runs `signoff run signoff/pca_sram32.toml --only lock,design,bench` on the 32-bit memory set's wrappers, and that variant's own synthesis, floorplan and global placement with the same floorplan checks and `--early`. The function checks and the three layouts run side by side, each flow in a serial make of its own. The whole took 660 s in a clean clone with an empty HOME at commit 978394e (CI dry run 29, alone on the machine), against 592 s before the 32-bit memory set joined (commit 30266bf, alone). The 68 s more are the variant's function checks, its own synthesis, floorplan and global placement as a third layout beside the other two, and the unit bench of its SRAM wrappers. With the lane-count bench it took 783 s at 35c44bd (dry run 33, alone on the machine), 875 s at 6dd9b4c (dry run 31, beside a release build's placement) and 1,086 s at 12d237c (dry run 32, beside a sign-off run). Beside other runs it took 841 s at 86506c4 (dry run 28, beside a detailed route) and 1,209 s at 9780fc8 (dry run 27, beside two flows and a sign-off run).

## Make targets

| Target | Result |
|---|---|
| `make` or `make place` | synthesis, floorplan and placement under `build/flow/` |
| `make eco` | the flow to the routed database and its ECO stage (clock slew repair, power recovery and hold repair on extracted parasitics, `5_2_eco.txt`) |
| `make grt` | the flow to global routing, with its congestion map `build/flow/5_1_grt_congestion.png` |
| `make trial-paths`, `make trial-paths-routed` | setup at SS by unit, by path class and along the 20 worst paths (`scripts/trial_paths.tcl`) on the placed, tree and global-route databases, or on the routed database before the ECO stage (run trial-3) |
| `make final` | the full-mask flow of the current RTL to the routed, filled database and GDS |
| `make bench` | the bench on the RTL through sign-off |
| `make bench-local` | the bench in Verilator without sign-off, with a run-time copy of the SRAM models |
| `make bench-lanes` | the lane-count bench, `pca_top` at four and at two lanes (`LANES`), on the cases basic, settings and framing |
| `make model-check` | the model's unit tests and a regeneration of the cases |
| `make lint` | Verilator lint of the RTL at four and at two lanes |
| `make xcheck` | the four-state Icarus simulation of both resets |
| `make early` | sign-off's constraint and tap checks on the placed database |
| `make bad-inputs` | every own check run on its bad input, each expected to fail, with one planted bad timing view of each kind |
| `make handoff` | the hand-off views under `build/handoff/`, the late and early timing views of every corner and mode checked against flat timing, and the two-instance top (integration notes, sections Views, Comparison with flat timing and Two-instance test) |
| `make picture` | the floorplan picture under `build/flow/` (the final stage draws `build/flow/6_final.png`) |
| `make base BASE_COMMIT=C` | a released base, rebuilt from the tree of commit C under `build/base/src` by that tree's own make, which sees none of this tree's make variables (a checkout without that commit stops) |
| `make metal BASE_COMMIT=C METAL_PATCH=P` | a metal revision on that base under `build/metal/`: the patch computed again and compared with P, applied, its nets routed in checked rounds with every other net held, and the final views |
| `make metal-pads`, `make metal-picture` | a revision's new M1 landing pads against their pins' shapes and access points (`scripts/m1_pads.py`), and its picture |
| `make mutants-changed` | the mutants of the lines changed for release 1.4, against `tb/core_regs_tb.sv` |
| `make mutants-survivors` | the survivors of sign-off's mutant run, against the unit benches of the CORDIC, de-rotator, tracking filter and the 32-bit memory set's SRAM wrappers |
| `make signoff` | the full-mask flow, the hand-off views, the picture, the whole sign-off run and the own checks |
| `VARIANT=compact` on any target above that builds, checks or hands off a layout | the same for release 3.0, the compact derivative, with `flow/compact.mk` over `flow/config.mk`, results under `build/flow/results/asap7/pca/compact/`, stamps under `build/flow/stamps-compact/`, pictures under `build/flow/compact/`, the hand-off under `build/handoff-compact/` and sign-off by `signoff/pca_compact.toml` under `build/signoff/pca_compact/` |
| `VARIANT=sram32` on the same targets | the same for release 4.0, the 32-bit memory set, with the wrappers of `rtl/sram32/` named by `design_sram32.json` (synthesized on its own), `flow/sram32.mk` over `flow/config.mk`, results under `build/flow/results/asap7/pca/sram32/`, stamps under `build/flow/stamps-sram32/`, pictures under `build/flow/sram32/`, the hand-off under `build/handoff-sram32/` and sign-off by `signoff/pca_sram32.toml` under `build/signoff/pca_sram32/` |

A stage of the flow is redone when the content of its inputs changes. Synthesis drops the source paths from the netlist, so a checkout anywhere maps the same cells.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface description, design review, testbench plan, integration notes, release notes, and their pictures under `doc/images/` |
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
