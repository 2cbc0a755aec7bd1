Fatehabad-PCA release notes
===========================

``pca`` (top module ``pca_top``) is released as a flat hard block on ASAP7. Each release is built by its release run from its own commit, in a clean checkout with an empty build folder, and it is signed off only when ``signoff run --release`` on that run's build gives SIGNOFF PASS. The commit that holds a run's records can follow the commit that was built, and the release commit is the one at which ``--release`` ran. Fatehabad-PCA, section Releases, gives the command that builds each release, and the run table gives the commit and figures of each finished run named here.

Releases 2.1, 3.1 and 4.1
-------------------------

Releases 2.1, 3.1 and 4.1 are releases 2.0, 3.0 and 4.0 built from one commit, 6dd9b4c, whose RTL also builds the block at two lanes. With ``LANES`` = 2 the ingress takes a beat every two cycles, the two lanes take each beat in two halves and the DFT gathers two cycles of lane outputs, so a branch-symbol takes 816 cycles and every result is bit-exact against the model (specification, section Sizing). The lane-count bench checks both counts in CI (Fatehabad-PCA testbench, section Lane-count bench). At four lanes the RTL elaborates as before, and the synthesized netlists of the default and of the 32-bit memory set equal those of the earlier RTL byte for byte. The interface description and the specification also state the response of an AHB access that meets a core reset, and ten rules that they had left unstated.

The release run, release-14, was ``make signoff``, ``make signoff VARIANT=sram32`` and ``make signoff VARIANT=compact`` at commit 6dd9b4c, each in a clean checkout with an empty build on 8 threads. Each layout repeats its release's, with base views equal to ``signoff/base_view_2_0.txt`` and ``signoff/base_view_4_0.txt`` and the same figures at every stage, so the figures of releases 2.0, 3.0 and 4.0 stand for releases 2.1, 3.1 and 4.1. Each gave SIGNOFF PASS with 28 checks passed, the record check among them, and the own checks passed. ``signoff run --release`` on the three builds gave SIGNOFF PASS with 28 checks passed, at commit 12d237c for releases 2.1 and 4.1 and at commit c1ede05 for release 3.1, each of which holds the run's records. The lane-count bench, the eight mutants of the two-lane lines that it kills and what it leaves out are in runs/release-14.rst.

Release 4.0
-----------

Release 4.0 (commit e3372d7) is the flow variant ``sram32`` (``make signoff VARIANT=sram32``), release 2.0's RTL, constraints, outline and ``clk`` at 833 ps, with the two 256x128 and four 256x64 SRAMs built from sixteen ``fakeram7_256x32`` slices through the wrappers of ``rtl/sram32/``, for a chip that serves all its memories with one macro type (specification, section 32-bit memory set). Its locked limits are release 2.0's with 3 mW for each slice (``signoff/pca_sram32.limits.toml``), and its configuration is ``signoff/pca_sram32.toml``. The SRAM power, and with it the block's power and IR drop, is an estimate, since the slice's timing view is typical only.

Run trial-5 built it four times from clean checkouts. The first attempt (commit 009f624) missed the gate at global route by 0.1 ps on ``s_axis_tvalid`` into the ZC store's clock gate. The second (37e9e5b), with the ingress port buffers at their pins and a 5 ps repair margin, missed it by 2.1 ps on ``m_axis_tready`` into the egress registers. The third (92ebb56), with ``m_axis_tready``'s port buffer placed as BUFx6f, met the gate and went through sign-off, which failed on four M4 spacing markers where each upper slice's lowest pin met the abutting slice below it, on max slew (33 pins over 320 ps at SS, on a repair buffer with 85 loads) and on the record row. The fourth (52d0df4) stacks the slices 0.48 um apart and routed with no marker. Commit ad1ced7 adds a 20% slew margin to the design repairs.

The release run, release-13, was ``make signoff VARIANT=sram32`` in a clean checkout of commit ad1ced7 with an empty build, on 8 threads, in 1 h 54 min. Global route gave +5.2 ps at SS with no overflow, and the routed database +27.8 ps before the ECO stage. Sign-off gave SIGNOFF FAIL with 27 checks passed, and only the record check failed, because ``runs/signoff.csv`` had no row for ``pca_sram32``. The own checks passed. ``signoff run --record`` on its build gave SIGNOFF PASS with 27 checks passed and wrote the variant's figures under ``pca_sram32`` in ``runs/signoff.csv``, and ``signoff run --release`` on the same build at commit e3372d7, which holds these records, gave SIGNOFF PASS with 28 checks passed. Setup at SS is +28.9 ps, hold at FF +7.5 ps, max slew 275.7 ps at SS, the block takes 113.37 mW on the workload (92.28 mW in the slices) and the standard cells 1,452.9 nJ, and the IR drop is 1.65% on VDD and 1.33% on VSS. Its layout and views are described in the integration notes, section 32-bit memory set (release 4.0).

``make signoff`` still builds release 2.0 and ``make signoff VARIANT=compact`` release 3.0. Run rebuild-2 rebuilt both from commit 009f624 and matched their base views, and at commit ad1ced7 both placed exactly as in that rebuild (run rebuild-3).

Release 3.0
-----------

Release 3.0 (commit e24b7c3) is the compact derivative of the 1.2 GHz grade, for a chip that places two instances. It is the flow variant ``compact`` (``make signoff VARIANT=compact``), with release 2.0's RTL, reference model, bench, constraints, port budgets, pin sides and SRAM roles in a 3:2 die of 200.88 x 133.92 um (26,902 um2, release 2.0: 36,028 um2), where the synthesized area fills 62.1% of the core. Its settings (``flow/compact.mk``) give the outline, the M7 and M8 supply straps at half release 2.0's pitch, the ``clk`` pin moved off E2, a placement density of 0.70, a 13 by 9 spare grid, the ingress port buffers at their pins and a 5 ps setup margin in the repairs (specification, section Compact derivative). It takes the default's synthesized netlist, and it keeps release 2.0's SRAM corners, orientations and pin sides in the smaller die.

Run trial-4 stopped its first attempt (commit a35e178) at global route, at -14.7 ps at SS on ``s_axis_tvalid`` into the ZC store's clock gate. The second attempt (commit 4ebd791) reached +5.1 ps at global route and +9.8 ps routed, a gap of 4.7 ps, and went on as the release run.

The release run, release-12, was ``make signoff VARIANT=compact`` in a clean checkout of commit 4ebd791 with an empty build, on 8 threads. It gave SIGNOFF FAIL with 27 checks passed, and only the record check failed, because ``runs/signoff.csv`` had no row for ``pca_compact``. The own checks passed. ``signoff run --record`` on its build gave SIGNOFF PASS with 27 checks passed and wrote the derivative's figures under ``pca_compact`` in ``runs/signoff.csv``, and ``signoff run --release`` on the same build at commit e24b7c3, which holds these records, gave SIGNOFF PASS with 28 checks passed. Its layout and views are described in the integration notes, section Compact derivative (release 3.0).

``make signoff`` still builds release 2.0. Run rebuild-1 rebuilt it at 8 threads from commit 4ebd791, and its final database gave a base view equal to ``signoff/base_view_2_0.txt``. Sign-off was not run on that build.

Release 2.0
-----------

Release 2.0 (commit 2517050) is the block's 1.2 GHz grade: ``clk`` at 833 ps in mode func, the crossings' and resets' bounds at 833 ps, the bench's clock at 833 ps, and every other limit of the specification as it was. Synthesis hands ABC the 833 ps period too, but the ABC speed script of ORFS does not use a delay target, so the netlist is release 1.5.1's to the byte, and the flow's repairs close the period. The flow is release 1.5.1's, with its power recovery at the same 50 ps floor.

Its trial at 833 ps, run trial-3, found no failing path after the clock tree, at global route (+0.5 ps at SS) or routed (+19.26 ps), so the RTL is release 1.5.1's, unchanged. Trial-3 read the databases of the same build as the release run.

The release run, release-11, was ``make signoff`` in a clean checkout of commit 9294aec with an empty build, on 8 threads. It gave SIGNOFF FAIL with 27 checks passed, and only the record check failed, because ``runs/signoff.csv`` held release 1.5.1's figures at 1.0 ns. The own checks passed. ``signoff run --record`` on its build gave SIGNOFF PASS with 27 checks passed and renewed ``runs/signoff.csv`` with the grade's figures, and ``signoff run --release`` on the same build at commit 2517050, which holds release-11's records, gave SIGNOFF PASS with 28 checks passed.

Release 1.5.1
-------------

Release 1.5.1 (commit 1cc9391) stays the 1.0 GHz grade. It keeps release 1.5's layout and gives it timing views with early and late arcs in both modes and at every corner (integration notes, sections Views to Limits of the timing views). Run views-1 built and compared the new views on release-9's routed database at commit 8f32710. The release run, release-10, was ``make signoff`` at commit 8f32710 and gave SIGNOFF PASS with 28 checks passed, and ``--release`` on its build at commit 1cc9391 gave SIGNOFF PASS with 28 checks passed. Its layout equals release-9's, so its sign-off figures are release-9's, with ``clk`` at 1.0 ns:

.. list-table::
   :header-rows: 1

   * - Target
     - Release 1.5.1 (release-10)
   * - Core clock, setup at SS, 0.63 V, 100 C (1.0 ns)
     - WNS +53.0 ps, TNS 0
   * - Hold at SS, TT and FF, both modes
     - +36.4, +21.0, +7.8 ps
   * - Throughput
     - 408 cycles a branch-symbol
   * - Bit-exact results against the model
     - 16 of 16 bench items on RTL, 24 of 24 gate-level items
   * - RTL against the final netlist
     - pass
   * - Standard cells' energy on the workload
     - 1,393.7 nJ, 17.45 mW over 79,884.37 ns
   * - Workload window
     - 79,884.37 ns
   * - Power on the workload
     - 50.53 mW, 4.40 mW clock, 33.09 mW SRAMs
   * - Recovery floor
     - 0 of 33,277 recovered cells under 50 ps
   * - Placed cells
     - 80,902
   * - Outline
     - 36,028 um2, 1.500
   * - Utilization, placed and routed
     - 47.7%, 48.7%
   * - SLVT share, without and with the spares
     - 1.73%, 1.69%
   * - Spare cells
     - 1.85% of the cell area, a spare of each type within 16.74 um
   * - Clock insertion delay at SS and FF
     - 286.1, 198.1 ps
   * - Clock-pin slew at TT
     - 45.8 ps
   * - Max slew
     - 278.6 ps at SS
   * - Static IR drop
     - 1.24% VDD, 0.91% VSS
   * - Routing, DRC, LVS
     - pass
   * - Timing views against flat timing
     - 0.0 ps, and at most 3.2 ps at 10 to 40 ps of clock slew (SS, run views-1)
   * - Two-instance top, views against flat timing
     - setup -6.2 to +0.1 ps, hold -100.3 to +2.6 ps, resets 11.0 to 48.6 ps lower, 118 of 118 hold misses found with the capture clock 28 ps late
   * - CI
     - 1,405 s at commit 8f32710

The clock arrivals at release 1.5.1's port registers are tabled in the documents of commit 1cc9391.

Release 1.5
-----------

Release 1.5 (commit 2adf8fe) laid out release 1.4's function again as a full-mask release. It takes 50.53 mW on sign-off's workload against 52.87 mW in release 1.4, with BUFx6f clock leaves, no dummy loads, the estimate SRAMs' hold margin on their write-data pins alone and a recovery of thresholds on the routed database (specification, sections Clock tree, Power recovery and Power). Its limits were at most 1,422.3 nJ of standard-cell energy on the workload and a power below release 1.4's 52.87 mW. Its views had only late clock-to-output arcs, no derates and no mode shift (design review, H1 to H4 and V1 to V5), which release 1.5.1 replaced.

Run trial-1 built the clock-tree and hold levers, took sign-off's power on its routed database before the ECO stage and tried the recovery. The first release run, release-8 (commit 925d4d8), also downsized buffers and inverters and failed the electrical check on max slew at SS, so release 1.5 was not signed off from it. Run trial-2 took the recovery to threshold swaps alone, with a 280 ps slew guard, on release-8's routed database. The second release run, release-9, was ``make signoff`` at commit 5c32684. It failed only the electrical check on release-8's pending row, under which nothing failed any more, and ``--release`` on its build at commit 2adf8fe, which removes the row, gave SIGNOFF PASS with 28 checks passed.

.. figure:: images/pca_routed_1_5.png
   :width: 600

   Routed layout of release 1.5, signal wires on M2 to M7 by layer and the SRAMs by role (run release-9, ``flow/layout_picture.py`` in the final stage)

Release 1.4
-----------

Release 1.4 (commit b072dff) was a metal-only revision of release 1.3, made with 24 spare cells in the interconnect alone. A write to ``FRAME_ERRORS`` clears the count and ``SATURATED``, which is new in bit 16 and set by a framing error at a count of 0xFFFF (integration notes, section Metal revision 1.4, which also holds release 1.4's revision picture and release 1.3's routed picture). Run metal-1 tried the patch on release 1.3's base. The first release run, release-6 (commit 754d9ef, ``--release`` at 442b172), failed the routing check on 13 corner-spacing markers between patch wires and held wires. Run base-make found why the first base rebuild restarted its synthesis, and the base's make has since run without this tree's make variables. The second release run, release-7, was ``make signoff`` at commit a973841, which routes the patch nets in checked rounds, and ``--release`` on its build at commit b072dff gave SIGNOFF PASS with 30 checks passed. Run power-1 split release 1.4's standard-cell power by class on release-7's build.

Release 1.3
-----------

Release 1.3 (commit fe1d55e) added the spare islands, judged at global route in run spares-1. The first release run, release-4 (commit 6e2618b), failed only the electrical check, on the ``scan_en`` port buffer. The second, release-5, was ``make signoff`` at commit 572219d, with the ``scan_en`` port buffered ahead of the repair after placement, and ``--release`` on its build at commit fe1d55e gave SIGNOFF PASS with 28 checks passed. Release 1.3's base, rebuilt from commit 572219d, is the base of release 1.4.

Release 1.2
-----------

Release 1.2 (commit 41b3ea9) carried the ECO stage in three sessions with threshold swaps first, a hold uncertainty of 36 ps at the estimate SRAMs' clock pins in the repairs before routing, and shift constraints that hold the scan enable at the scan flops only. Run eco-2 tried the stage on release-2's routed database. The release run, release-3, was ``make signoff`` at commit 19e776f and failed only on pending rows under which nothing failed. The rows were removed at commit 5018e40, and ``--release`` on the same build at commit 41b3ea9 gave SIGNOFF PASS with 28 checks passed. Its base layout has no spare cells.

Release 1.1
-----------

Release 1.1 was never signed off. Its release run, release-2, started at commit 951a7a5 with the scan ports beside their chains, a hold margin of 12 ps and the new ECO stage after detailed routing, and it was resumed at commit d612c5a from the ECO stage, after that stage had crashed in its second round. ``--release`` at commit 1073cee gave SIGNOFF FAIL with 23 checks passed, failing routing, DRC, LVS, slack and record, because the ECO stage wrote its database after the extraction had taken the router's patch shapes off every wire. Run eco-1 had tried the stage on release-1's database.

Release 1.0
-----------

Release 1.0 was never signed off. Its release run, release-1, started at commit 51fa814 and carried on at commit d49097c from the clock-tree stage. The release verdict, taken at commit 41c9832, was SIGNOFF FAIL with 25 checks passed, failing slack on a hold miss of 3 ps at FF from ``scan_in[5]``, with the clock slew and the record open. The runs before it, place-1 to signoff-2, built the first placements, clock trees and routed layouts.
