# Fatehabad-PCA

Fatehabad-PCA is the SRS phase-coherence analyzer of one 64-branch capture bank in a base-station test instrument's measurement ASIC. It despreads frequency-domain SRS from the upstream FFT by the Zadoff-Chu base sequence, separates up to four antenna ports, and reports the delay, phase and magnitude of every branch and port over AXI4-Stream, with AHB-Lite for configuration. This repository implements the block `pca` (top module `pca_top`) on ASAP7 at 1.0 GHz, from RTL to routed GDS and hand-off views, as one flat level with two 256x128 and four 256x64 SRAMs.

![Floorplan of pca: die and core outline, the six SRAMs by role, standard cells by unit, spare islands, pin sides (run release-5)](doc/images/pca_floorplan.png)

The picture is drawn by `flow/floorplan_picture.py` (`make picture`) from the routed database.

**State: release 1.3 is signed off.** The release run (release-5, runs/release-5.rst) rebuilt the block by `make signoff` in a clean checkout of commit 572219d with an empty build folder, once and without moving the checkout, and its verdict was SIGNOFF PASS with 28 checks passed (not applicable: lock, frozen, antenna, rebuilt, levels, faults). `signoff run signoff/pca.toml --record` on the same build wrote the new main figures to `runs/signoff.csv` (commit fe1d55e), and `signoff run signoff/pca.toml --release` on the same build at that commit gave SIGNOFF PASS with 28 checks passed. `signoff/pending` is empty. The own checks passed in the same run: scan shift through all nine chains, the four-state reset simulation, SLVT share, outline, floorplan, scan and spare-cell targets, and clock insertion delay.

Release 1.3 adds spare cells for metal-only fixes: 136 islands on a 15 by 10 grid over the core, each with two INVx2, a BUFx4f, two NAND2x1, two NOR2x1, an AOI21x1, an OAI21x1, an AOI22x1, an XNOR2x1 and a DFFHQNx1, all LVT, and a TIELOx1 that ties every input but the flop's clock. They take 200.3 um2, 1.84% of the standard-cell area, and every cell lies within 16.74 um of a spare of each type. The flops are on the `clk` tree from the start and out of the scan chains (specification, section Spare cells; integration notes, section Spare cells; `pca_spares.csv` in the hand-off). An earlier release run, release-4, failed only sign-off's electrical check, because `scan_en` met the scan enables without a port buffer. The flow now inserts one (design review L10).

The ECO stage on the routed database split one clock leaf of the CORDIC whose sink passed 55 ps of slew at TT, repaired three endpoints under 5 ps of hold by three threshold swaps, and routed the split's three clock nets in one pass with every other wire kept. No delay cell was needed, so the stage's delay-cell path is still proven only by its trial on release-2's routed database (runs/eco-2.rst). The largest hold change at an endpoint outside the changes was 0.61 ps, and the clock arrival moved by 0.04 ps away from the split and by up to 15.5 ps at the registers under it.

![Routed layout of pca: signal wires on M2 to M7 by layer, SRAMs by role (run release-5)](doc/images/pca_routed.png)

## Targets

Figures are from run release-5 (commit 572219d) unless another run is named.

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Core clock, setup at SS, 0.63 V, 100 C | 1.0 ns, no negative slack | WNS +106.6 ps, TNS 0 | release-5 | met |
| Hold at SS, TT and FF, both modes | no negative slack | +22.1 ps (SS), +13.5 ps (TT), +5.5 ps (FF) | release-5 | met |
| Throughput | at most 408 cycles a branch-symbol | 408 | release-5, bench run workload | met |
| Bit-exact results against the model | every result | 16 of 16 bench items on RTL, 24 of 24 gate-level items | release-5 | met |
| RTL against the final netlist | every register proved or on random runs | pass | release-5 | met |
| Placed cells | about 50,000 | 80,608 in sign-off's count, 1,768 spare cells among them, 84,742 with taps (78,871 at synthesis) | release-5 | over the plan, inside the ceiling |
| Outline | die at most 36,029 um2, aspect 1.499 to 1.501 | 36,028 um2, 1.500 | release-5 | met |
| Utilization | 46% at the start | 47.5% placed, 48.8% routed, spares included | release-5 | met |
| SLVT share | at most 28% of cells | 27.34% without the spares, 26.74% with them | own check, release-5 | met |
| Spare cells | 1 to 2% of the cell area, every cell within 20 um of each type | 1.84%, at most 16.74 um | own check, release-5 | met |
| Clock insertion delay | at most 350 ps at every clock pin | 279.4 ps (SS), 193.5 ps (FF) | own check, release-5 | met |
| Clock-pin slew at TT | at most 60 ps | 51.9 ps | release-5 | met |
| Static IR drop | at most 2% per rail | 1.35% VDD, 0.91% VSS (SRAM power an estimate) | release-5 | met |
| Power on the workload | reported | 52.9 mW at TT, 5.24 mW of it clock, 33.1 mW in the SRAMs (estimate) | release-5 | reported |
| Routing, DRC, LVS | no marker | 0 router markers, 0 judged DRC markers, no short or open | release-5 | met |
| CI | about 20 minutes | 15 minutes (858 s on commit 16eb709, 877 s on f0a5c7a) | CI dry run | met |

Mean clock arrival at the port registers, which the neighbours balance to (run release-5, from `build/handoff/clock_insertion.csv`):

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
