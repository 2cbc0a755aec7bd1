# Fatehabad-PCA

Fatehabad-PCA is the SRS phase-coherence analyzer of one 64-branch capture bank in a base-station test instrument's measurement ASIC. It despreads frequency-domain SRS from the upstream FFT by the Zadoff-Chu base sequence, separates up to four antenna ports, and reports the delay, phase and magnitude of every branch and port over AXI4-Stream, with AHB-Lite for configuration. This repository implements the block `pca` (top module `pca_top`) on ASAP7 at 1.0 GHz, from RTL to routed GDS and hand-off views, as one flat level with two 256x128 and four 256x64 SRAMs.

![Floorplan of pca: die and core outline, the six SRAMs by role, standard cells by unit, pin sides (run release-1)](doc/images/pca_floorplan.png)

The picture is drawn by `flow/floorplan_picture.py` (`make picture`) from the routed database.

**State: release 1.0, not signed off.** The release run (release-1, runs/release-1.rst) rebuilt the block in a clean checkout with an empty build folder by `make signoff`, with the flow and sign-off inputs of commit d49097c, and then ran `signoff run signoff/pca.toml --release` at commit 41c9832, which changes only documents and the pending list. The release verdict is SIGNOFF FAIL with 25 checks passed and slack, clocks and record failed, since a release counts every pending row as a failure. Those three items stand in `signoff/pending`, each with its best figure, cause and the attempts behind it:

- `pca:slack:hold/*`: hold misses by 3 ps at FF on one of 17,886 endpoints, from `scan_in[5]` to the first flop of chain 5, which lies 100 um from the scan pins. Three repair settings were tried (runs signoff-1, signoff-2, release-1).
- `pca:clocks:slew/*`: one of 8,651 clock pins has 62.5 ps of slew at TT against 60 ps. Three trees were tried.
- `pca:record:run`: no run is recorded yet. A run is recorded with `--record` once it passes the layout checks, which release-1 does not.

Everything else passes in release-1: setup at every mode and corner (WNS +88.1 ps at SS), the RTL comparison on the layout, equivalence, gate-level simulation, crossings, routing, DRC, LVS, power (52.6 mW on the workload at TT) and IR drop (1.27% on VDD, 0.91% on VSS), as do the own checks. The hand-off views are described in the integration notes (Fatehabad-PCA integration notes).

![Routed layout of pca, signal metals M4 and M7 (run release-1)](doc/images/pca_routed.png)

## Targets

Figures are from run release-1 (flow and sign-off inputs of commit d49097c) unless another run is named.

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Core clock, setup at SS, 0.63 V, 100 C | 1.0 ns, no negative slack | WNS +88.1 ps, TNS 0 | release-1 | met |
| Hold at SS, TT and FF, both modes | no negative slack | +0.01 ps (SS), +0.03 ps (TT), -3.0 ps (FF), 1 endpoint | release-1 | open |
| Throughput | at most 408 cycles a branch-symbol | 408 | release-1, bench run workload | met |
| Bit-exact results against the model | every result | 16 of 16 bench items on RTL, 24 of 24 gate-level items | release-1 | met |
| RTL against the final netlist | every register proved or on random runs | pass | release-1 | met |
| Placed cells | about 50,000 | 84,819 in sign-off's count, 88,953 with taps (78,871 at synthesis) | release-1 | over the plan, inside the ceiling |
| Outline | die at most 36,029 um2, aspect 1.499 to 1.501 | 36,028 um2, 1.500 | release-1 | met |
| Utilization | 46% at the start | 46.9% placed, 49.4% routed | release-1 | met |
| SLVT share | at most 28% of cells | 25.4% | own check, release-1 | met |
| Clock insertion delay | at most 350 ps at every clock pin | 306.8 ps (SS), 218.5 ps (FF) | own check, release-1 | met |
| Clock-pin slew at TT | at most 60 ps | 62.5 ps on 1 of 8,651 pins | release-1 | open |
| Static IR drop | at most 2% per rail | 1.27% VDD, 0.91% VSS (SRAM power an estimate) | release-1 | met |
| Power on the workload | reported | 52.6 mW at TT, 33.1 mW of it in the SRAMs (estimate) | release-1 | reported |
| Routing, DRC, LVS | no marker | 0, pass, pass | release-1 | met |
| CI | about 20 minutes | 16 minutes (957 s) on commit ef4594f | CI dry run | met |

Mean clock arrival at the port registers, which the neighbours balance to (run release-1, from `build/handoff/clock_insertion.csv`):

| Corner | clk registers (min / mean / max) | ingress | results | hclk host |
|---|---|---|---|---|
| SS | 234.1 / 258.5 / 291.9 ps | 247.2 ps | 261.4 ps | 46.4 ps |
| TT | 183.4 / 204.2 / 236.9 ps | 196.3 ps | 205.7 ps | 36.5 ps |
| FF | 156.9 / 176.4 / 211.5 ps | 171.1 ps | 176.6 ps | 31.4 ps |

## Tools

The project needs the installed `signoff` command, which is its sign-off: only its verdict SIGNOFF PASS counts as signed off, and the project adds no wrapper or copy of its checks. Besides it: OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), Yosys with read_slang, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout and Python 3.11.

## Test command

```
make ci
```

CI runs it through `.ci/run` on a clean checkout, which first checks that every tool it calls is there and installs Icarus Verilog from Debian if it is missing. It checks the reference model and its committed cases, runs the four-state reset check, runs `signoff run signoff/pca.toml --only lock,design,bench,coverage,mutants`, runs the flow through global placement (which stops on an unconstrained endpoint, an unmatched constraint, an illegal macro or an unconnected supply), holds that database and the flow's settings to the floorplan and scan targets with `scripts/check_floorplan.py` and shows that script failing on a bad plan, and runs `signoff run --early` on the same database.

## Make targets

| Target | Result |
|---|---|
| `make` or `make place` | synthesis, floorplan and placement under `build/flow/` |
| `make eco` | the flow to the routed database and its ECO stage (hold and clock slew repair on extracted parasitics, `5_2_eco.txt`) |
| `make final` | the flow to the routed, filled database and GDS |
| `make bench` | the bench on the RTL through sign-off |
| `make bench-local` | the bench in Verilator without sign-off, with a run-time copy of the SRAM models |
| `make model-check` | the model's unit tests and a regeneration of the cases |
| `make lint` | Verilator lint of the RTL |
| `make xcheck` | the four-state Icarus simulation of both resets |
| `make early` | sign-off's constraint and tap checks on the placed database |
| `make bad-inputs` | every own check run on its bad input, each expected to fail |
| `make handoff` | the hand-off views under `build/handoff/` (integration notes, section Views) |
| `make picture` | the floorplan picture under `build/flow/` |
| `make signoff` | the flow to GDS, the hand-off views, the picture, the whole sign-off run and the own checks |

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
| `runs/` | the run table, the records of runs that decided something, and the recorded sign-off figures |
