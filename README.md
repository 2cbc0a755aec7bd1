# Fatehabad-PCA

Fatehabad-PCA is the SRS phase-coherence analyzer of one 64-branch capture bank in a base-station test instrument's measurement ASIC. It despreads frequency-domain SRS from the upstream FFT by the Zadoff-Chu base sequence, separates up to four antenna ports, and reports the delay, phase and magnitude of every branch and port over AXI4-Stream, with AHB-Lite for configuration. This repository implements the block `pca` (top module `pca_top`) on ASAP7 at 1.0 GHz, from RTL to routed GDS and hand-off views, as one flat level with two 256x128 and four 256x64 SRAMs.

![Floorplan of pca: die and core outline, the six SRAMs by role, standard cells by unit, pin sides (run release-3)](doc/images/pca_floorplan.png)

The picture is drawn by `flow/floorplan_picture.py` (`make picture`) from the routed database.

**State: release 1.2 is signed off.** The release run (release-3, runs/release-3.rst) rebuilt the block by `make signoff` in a clean checkout of commit 19e776f with an empty build folder, once and without moving the checkout. Every check that judges the design passed in that run, and its verdict was SIGNOFF FAIL only because the pending rows for hold, routing, DRC and LVS still stood with nothing failing under them, and record was open because no run had been recorded. Those rows were removed (commit 5018e40), the run was recorded with `signoff run signoff/pca.toml --record` on the same build (`runs/signoff.csv`, commit 41b3ea9), and `signoff run signoff/pca.toml --release` on the same build at commit 41b3ea9 gave SIGNOFF PASS with 28 checks passed (not applicable: lock, frozen, antenna, rebuilt, levels, faults). `signoff/pending` is empty. The own checks passed in the same run: scan shift through all nine chains, the four-state reset simulation, SLVT share, outline, floorplan and scan targets, and clock insertion delay.

The ECO stage on the routed database found six endpoints under 5 ps of hold (two scan links, three SRAM inputs, one functional path) and repaired them with seven threshold swaps on six cells, which move no wire, so no cell was added and no net was routed again. The largest change of hold at an endpoint outside the swapped cells' fanout was 0.06 ps, and of clock arrival 0.05 ps. Where swaps fall short, the stage adds delay cells and routes only their nets. Release-3 did not need that step. It was tried on release-2's routed database with the swaps left out (runs/eco-2.rst): 136 delay cells on 174 nets routed in one pass of 23 minutes, with every other wire kept, and signoff's routing, DRC and LVS passed on the result. That needed two fixes after release-3's commit (1aed5e3): a guide for each changed net inside one routing cell, which the global router leaves without one, and markers that touch only kept clock wires counted apart. The stage of 1aed5e3 has not yet been through a whole flow, and in that trial the hold of one endpoint outside the changes moved by 1.42 ps, more than the 1 ps aimed at.

![Routed layout of pca: signal wires on M2 to M7 by layer, SRAMs by role (run release-3)](doc/images/pca_routed.png)

## Targets

Figures are from run release-3 (commit 19e776f) unless another run is named.

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Core clock, setup at SS, 0.63 V, 100 C | 1.0 ns, no negative slack | WNS +111.8 ps, TNS 0 | release-3 | met |
| Hold at SS, TT and FF, both modes | no negative slack | +28.2 ps (SS), +17.6 ps (TT), +6.5 ps (FF) | release-3 | met |
| Throughput | at most 408 cycles a branch-symbol | 408 | release-3, bench run workload | met |
| Bit-exact results against the model | every result | 16 of 16 bench items on RTL, 24 of 24 gate-level items | release-3 | met |
| RTL against the final netlist | every register proved or on random runs | pass | release-3 | met |
| Placed cells | about 50,000 | 79,476 in sign-off's count, 83,610 with taps (78,871 at synthesis) | release-3 | over the plan, inside the ceiling |
| Outline | die at most 36,029 um2, aspect 1.499 to 1.501 | 36,028 um2, 1.500 | release-3 | met |
| Utilization | 46% at the start | 46.9% placed, 48.3% routed | release-3 | met |
| SLVT share | at most 28% of cells | 27.10% | own check, release-3 | met |
| Clock insertion delay | at most 350 ps at every clock pin | 281.2 ps (SS), 205.3 ps (FF) | own check, release-3 | met |
| Clock-pin slew at TT | at most 60 ps | 49.5 ps | release-3 | met |
| Static IR drop | at most 2% per rail | 1.34% VDD, 0.97% VSS (SRAM power an estimate) | release-3 | met |
| Power on the workload | reported | 52.4 mW at TT, 33.1 mW of it in the SRAMs (estimate) | release-3 | reported |
| Routing, DRC, LVS | no marker | 0 router markers, 0 judged DRC markers, no short or open | release-3 | met |
| CI | about 20 minutes | 14 minutes (834 s on commit 19e776f, 838 s on 5b79993) | CI dry run | met |

Mean clock arrival at the port registers, which the neighbours balance to (run release-3, from `build/handoff/clock_insertion.csv`):

| Corner | clk registers (min / mean / max) | ingress | results | hclk host |
|---|---|---|---|---|
| SS | 205.3 / 232.6 / 265.1 ps | 218.1 ps | 243.7 ps | 45.6 ps |
| TT | 160.8 / 184.0 / 219.3 ps | 174.4 ps | 191.9 ps | 35.8 ps |
| FF | 138.4 / 159.1 / 197.6 ps | 152.7 ps | 164.9 ps | 30.7 ps |

## Tools

The project needs the installed `signoff` command, which is its sign-off: only its verdict SIGNOFF PASS counts as signed off, and the project adds no wrapper or copy of its checks. Besides it: OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), Yosys with read_slang, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout, GNU time (`/usr/bin/time`, for the flow's stage times) and Python 3.11.

## Test command

```
make ci
```

CI runs it through `.ci/run` on a clean checkout, which first checks that every tool it calls is there and installs Icarus Verilog from Debian if it is missing. It checks the reference model and its committed cases, runs the four-state reset check, runs `signoff run signoff/pca.toml --only lock,design,bench,coverage,mutants`, runs the flow through global placement (which stops on an unconstrained endpoint, an unmatched constraint, an illegal macro or an unconnected supply), holds that database and the flow's settings to the floorplan, scan and spare-cell targets with `scripts/check_floorplan.py` and shows that script failing on a bad plan and on a copy of the database with damaged spare islands, and runs `signoff run --early` on the same database.

## Make targets

| Target | Result |
|---|---|
| `make` or `make place` | synthesis, floorplan and placement under `build/flow/` |
| `make eco` | the flow to the routed database and its ECO stage (hold and clock slew repair on extracted parasitics, `5_2_eco.txt`) |
| `make grt` | the flow to global routing, with its congestion map `build/flow/5_1_grt_congestion.png` |
| `make final` | the flow to the routed, filled database and GDS |
| `make bench` | the bench on the RTL through sign-off |
| `make bench-local` | the bench in Verilator without sign-off, with a run-time copy of the SRAM models |
| `make model-check` | the model's unit tests and a regeneration of the cases |
| `make lint` | Verilator lint of the RTL |
| `make xcheck` | the four-state Icarus simulation of both resets |
| `make early` | sign-off's constraint and tap checks on the placed database |
| `make bad-inputs` | every own check run on its bad input, each expected to fail |
| `make handoff` | the hand-off views under `build/handoff/` (integration notes, section Views) |
| `make picture` | the floorplan picture under `build/flow/`, spare islands included |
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
