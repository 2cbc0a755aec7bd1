# Fatehabad-PCA

Fatehabad-PCA is the SRS phase-coherence analyzer of one 64-branch capture bank in a base-station test instrument's measurement ASIC. It despreads frequency-domain SRS from the upstream FFT by the Zadoff-Chu base sequence, separates up to four antenna ports, and reports the delay, phase and magnitude of every branch and port over AXI4-Stream, with AHB-Lite for configuration. This repository implements the block `pca` (top module `pca_top`) on ASAP7 at 1.0 GHz, from RTL to routed GDS and hand-off views, as one flat level with two 256x128 and four 256x64 SRAMs.

![Floorplan of pca: die and core outline, the six SRAMs by role, standard cells by unit, pin sides (run release-2)](doc/images/pca_floorplan.png)

The picture is drawn by `flow/floorplan_picture.py` (`make picture`) from the routed database.

**State: release 1.1 is not signed off.** The release run (release-2, runs/release-2.rst) rebuilt the block in a clean checkout with an empty build folder by `make signoff`, started at commit 951a7a5. Its new ECO stage crashed in a second round of repairs, and the run was resumed once, from that stage, at commit d612c5a, which changes only the ECO script. `make signoff` gave SIGNOFF FAIL with 22 checks passed, and `signoff run signoff/pca.toml --release` on the same build, at commit 1073cee, which adds only documents and the pending rows, gave SIGNOFF FAIL with 23 checks passed and routing, DRC, LVS, slack and record failed, since a release counts every pending row as a failure. Nothing was recorded with `--record`, because the run fails the layout checks. Each miss stands in `signoff/pending` with its figure and cause:

- `pca:slack:hold/*`: hold misses by 0.56 ps at FF on one of 17,886 endpoints, the scan link from `u_cordic/result_angle[15]` to `u_estimate_buffer/queue_last[28]`. The ECO stage repaired 70 endpoints to 12 ps on the routed database, but its second detailed routing routes the clock nets again too, which moved this link from over 5 ps to -0.56 ps. This is the fourth repair tried (runs signoff-1, signoff-2, release-1, release-2).
- `pca:routing:rules/*`, `pca:drc:rule/*`, `pca:drc:gds/wires`, `pca:lvs:gds/wires`: the ECO stage wrote its database after extracting parasitics, which takes the detailed router's patch shapes off the wires. Routing shows 24,973 minimum-area markers on M2, DRC shows 22,028 markers, and 14 database shapes are missing from the GDS. Commit a9155b6 writes the database before the extraction. It has not yet been run through a whole flow.
- `pca:record:run`: no run is recorded yet, since none has passed the layout checks.

Everything else passes in release-2: setup at every mode and corner (WNS +109.2 ps at SS), hold at SS (+28.7 ps) and TT (+17.9 ps), clock-pin slew at TT (49.6 ps against 60), the RTL comparison on the layout, equivalence, gate-level simulation, crossings, power (52.4 mW on the workload at TT) and IR drop (1.37% on VDD, 0.99% on VSS), as do the own checks. The scan ports now stand beside their chains (the longest port-to-flop wire is 21.7 um, against 200.6 um in release-1), and hold repair takes 2,387 buffers in all, against 7,726 in release-1. Release 1.0 (run release-1, commit 9a9b15d) was not signed off either: it missed hold by 3 ps at FF and slew by 2.5 ps at TT, but its database has none of the routing faults above. The hand-off views are described in the integration notes (Fatehabad-PCA integration notes); those of release-2 carry the database faults above.

![Routed layout of pca, signal metals M4 and M7 (run release-2)](doc/images/pca_routed.png)

## Targets

Figures are from run release-2 (started at commit 951a7a5, resumed at d612c5a) unless another run is named.

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Core clock, setup at SS, 0.63 V, 100 C | 1.0 ns, no negative slack | WNS +109.2 ps, TNS 0 | release-2 | met |
| Hold at SS, TT and FF, both modes | no negative slack | +28.7 ps (SS), +17.9 ps (TT), -0.56 ps (FF), 1 endpoint | release-2 | open |
| Throughput | at most 408 cycles a branch-symbol | 408 | release-2, bench run workload | met |
| Bit-exact results against the model | every result | 16 of 16 bench items on RTL, 24 of 24 gate-level items | release-2 | met |
| RTL against the final netlist | every register proved or on random runs | pass | release-2 | met |
| Placed cells | about 50,000 | 79,464 in sign-off's count, 83,598 with taps (78,871 at synthesis) | release-2 | over the plan, inside the ceiling |
| Outline | die at most 36,029 um2, aspect 1.499 to 1.501 | 36,028 um2, 1.500 | release-2 | met |
| Utilization | 46% at the start | 46.9% placed, 48.3% routed | release-2 | met |
| SLVT share | at most 28% of cells | 27.1% | own check, release-2 | met |
| Clock insertion delay | at most 350 ps at every clock pin | 287.8 ps (SS), 212.4 ps (FF) | own check, release-2 | met |
| Clock-pin slew at TT | at most 60 ps | 49.6 ps | release-2 | met |
| Static IR drop | at most 2% per rail | 1.37% VDD, 0.99% VSS (SRAM power an estimate) | release-2 | met |
| Power on the workload | reported | 52.4 mW at TT, 33.1 mW of it in the SRAMs (estimate) | release-2 | reported |
| Routing, DRC, LVS | no marker | 32,429 router markers, 22,028 DRC markers, 14 shapes missing from the GDS (ECO database without patches) | release-2 | open |
| CI | about 20 minutes | 15 minutes (875 s) on commit 927e12b | CI dry run | met |

Mean clock arrival at the port registers, which the neighbours balance to (run release-2, from `build/handoff/clock_insertion.csv`):

| Corner | clk registers (min / mean / max) | ingress | results | hclk host |
|---|---|---|---|---|
| SS | 205.6 / 232.3 / 271.4 ps | 218.4 ps | 242.2 ps | 45.5 ps |
| TT | 160.9 / 183.7 / 225.9 ps | 174.7 ps | 190.6 ps | 35.7 ps |
| FF | 138.5 / 158.9 / 204.5 ps | 153.0 ps | 163.8 ps | 30.6 ps |

## Tools

The project needs the installed `signoff` command, which is its sign-off: only its verdict SIGNOFF PASS counts as signed off, and the project adds no wrapper or copy of its checks. Besides it: OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), Yosys with read_slang, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout, GNU time (`/usr/bin/time`, for the flow's stage times) and Python 3.11.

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
