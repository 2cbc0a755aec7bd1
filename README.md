# Fatehabad-PCA

Fatehabad-PCA is the SRS phase-coherence analyzer of one 64-branch capture bank in a base-station test instrument's measurement ASIC. It despreads frequency-domain SRS from the upstream FFT by the Zadoff-Chu base sequence, separates up to four antenna ports, and reports the delay, phase and magnitude of every branch and port over AXI4-Stream, with AHB-Lite for configuration. This repository implements the block `pca` (top module `pca_top`) on ASAP7 at 1.0 GHz, from RTL to routed GDS, as one flat level with two 256x128 and four 256x64 SRAMs.

![Routed layout of pca, signal metals M4 and M7 (run route-1)](doc/images/pca_routed.png)

The design is not signed off. The first whole sign-off run (signoff-1, on the routed database of run route-1 from commit 16338be) passed 24 checks, timing at every mode and corner among them, and failed rtl, power, ir, clocks and record. Those items stand in `signoff/pending` with their figures and causes. The RTL is frozen at commit 7e2edcc with a die of 232.47 x 154.98 um (36,028 um2), and that commit also holds the RTL fix that the rtl and power items call for. Commit c7e59f2 narrows the clock-tree clusters for the clocks item. Neither has been laid out and signed off yet: run route-2 with both reached the clock tree, and on its stitched database the rtl comparison now fails on CORDIC and tracking-filter registers instead, with the bench passing on that netlist (runs/route-2.rst).

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS, 0.63 V, 100 C | 1.0 ns, no negative slack | WNS +46.6 ps | signoff-1 |
| Hold at SS and FF, both modes | no negative slack | WNS +7.5 ps | signoff-1 |
| Throughput | at most 408 cycles a branch-symbol | 408 | signoff-1, bench run workload |
| Bit-exact results against the model | every result | 12 of 12 bench runs pass on RTL and both netlists | signoff-1 |
| Ingress register to estimate-buffer write | at most 9 cycles | 7 cycles | specification, pipeline table |
| Placed cells | about 50,000 | 92,582 (80,259 at synthesis) | route-1 |
| Outline | 3:2 | die 232.47 x 154.98 um | signoff-1 |
| Starting utilization | 46% | 45.97% | place-1 |
| SLVT share | at most 28% of cells | 22.5% | own check on route-1 |
| Clock insertion delay | at most 350 ps | 335.3 ps (SS), 239.3 ps (FF) | own check on route-1 |
| Clock-pin slew at TT | at most 60 ps | 70.3 ps on 22 pins, open | signoff-1 |
| Static IR drop | at most 2% per rail | not measured, the power run failed | signoff-1 |
| Routing, DRC, LVS | no marker | 0, pass, pass | signoff-1 |

The own checks that sign-off does not make (`scripts/own_checks.sh`: scan shift through all nine chains, four-state reset simulation, SLVT share, outline, floorplan and scan targets, insertion delay at both corners, clock slew) all passed on route-1.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only its verdict SIGNOFF PASS counts as signed off, and the project adds no wrapper or copy of its checks. Besides it: OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), Yosys with read_slang, OpenROAD, Verilator 5, Icarus Verilog, KLayout and Python 3.11.

## Test command

```
make ci
```

CI runs it through `.ci/run` on a clean checkout. It checks the reference model and its committed cases, runs the four-state reset check, runs `signoff run signoff/pca.toml --only lock,design,bench,coverage,mutants`, runs the flow through detailed placement (which stops on an unconstrained endpoint, an unmatched constraint, an illegal macro or an unconnected supply), holds the placed design to the floorplan targets with `scripts/check_floorplan.py` and shows that script failing on a bad plan, and runs `signoff run --early` on the placed database.

## Make targets

| Target | Result |
|---|---|
| `make` or `make place` | synthesis, floorplan and placement under `build/flow/` |
| `make bench` | the bench on the RTL through sign-off |
| `make bench-local` | the bench in Verilator without sign-off, with a run-time copy of the SRAM models |
| `make model-check` | the model's unit tests and a regeneration of the cases |
| `make xcheck` | the four-state Icarus simulation of both resets |
| `make early` | sign-off's constraint and tap checks on the placed database |
| `make bad-inputs` | every own check run on its bad input, each expected to fail |
| `make signoff` | the flow to GDS, the hand-off views, the whole sign-off run and the own checks |
| `make handoff` | GDS, abstract LEF, Liberty per corner, netlist, SPEF, SDC and the insertion-delay tables under `build/handoff/` |

A stage of the flow is redone when the content of its inputs changes.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface description, design review, testbench plan, integration notes |
| `rtl/` | SystemVerilog, one module per file, and the sine-table generator |
| `model/` | the bit-exact Python reference model and the case generator |
| `tests/cases/` | generated stimulus and expected results, and the own checks' bad inputs |
| `tb/` | the self-checking testbench and the four-state reset bench |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | ORFS configuration and hook scripts |
| `scripts/` | own checks of targets that sign-off does not measure |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `runs/` | the run table and the records of runs that decided something |
