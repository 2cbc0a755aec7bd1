# Fatehabad-PCA

Fatehabad-PCA is the SRS phase-coherence analyzer of one 64-branch capture bank in a base-station test instrument's measurement ASIC. It despreads frequency-domain SRS from the upstream FFT by the Zadoff-Chu base sequence, separates up to four antenna ports, and reports the delay, phase and magnitude of every branch and port over AXI4-Stream, with AHB-Lite for configuration. This repository implements the block `pca` (top module `pca_top`) on ASAP7 at 1.0 GHz, from RTL to routed GDS, as one flat level with two 256x128 and four 256x64 SRAMs.

![Routed layout of pca, signal metals M4 and M7 (run route-1)](doc/images/pca_routed.png)

The design is not signed off. The RTL, testbench, constraints and flow through placement are in place, and routing and the first whole sign-off run are the next work. Open items stand in `signoff/pending` and `tb/pending`.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.0 ns | setup WNS +89.6 ps, ideal clocks | place-1 |
| Throughput | at most 408 cycles a branch-symbol | 408 | bench run workload |
| Bit-exact results against the model | every result | 12 of 12 bench runs pass | signoff bench |
| Ingress register to estimate-buffer write | at most 9 cycles | 7 cycles | specification, pipeline table |
| Placed cells | about 50,000 | 80,763 | place-1 |
| Outline | 3:2 | core 225.99 x 150.66 um | place-1 |
| Starting utilization | 46% | 45.97% | place-1 |
| SLVT share | at most 28% of cells | 25.3% | place-1 |
| Clock insertion delay | at most 350 ps | not measured, no clock tree yet | |
| Static IR drop | at most 2% per rail | not measured by sign-off yet | |
| Setup and hold, every mode and corner | no negative slack | not measured by sign-off yet | |

## Tools

The project needs the installed `signoff` command, which is its sign-off: only its verdict SIGNOFF PASS counts as signed off, and the project adds no wrapper or copy of its checks. Besides it: OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), Yosys with read_slang, OpenROAD, Verilator 5, Icarus Verilog, KLayout and Python 3.11.

## Test command

```
make ci
```

CI runs it through `.ci/run` on a clean checkout. It checks the reference model and its committed cases, runs the four-state reset check, runs `signoff run signoff/pca.toml --only lock,design,bench,mutants`, runs the flow through detailed placement (which stops on an unconstrained endpoint, an unmatched constraint, an illegal macro or an unconnected supply), holds the placed design to the floorplan targets with `scripts/check_floorplan.py` and shows that script failing on a bad plan, and runs `signoff run --early` on the placed database.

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

A stage of the flow is redone when the content of its inputs changes.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface description, design review, testbench plan |
| `rtl/` | SystemVerilog, one module per file, and the sine-table generator |
| `model/` | the bit-exact Python reference model and the case generator |
| `tests/cases/` | generated stimulus and expected results, and the own checks' bad inputs |
| `tb/` | the self-checking testbench and the four-state reset bench |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | ORFS configuration and hook scripts |
| `scripts/` | own checks of targets that sign-off does not measure |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `runs/` | the run table and the records of runs that decided something |
