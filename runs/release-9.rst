release-9: release run of release 1.5
=====================================

``make signoff`` ran in a clean checkout of commit 5c32684 with an empty build folder, on 8 threads, from 01:09 to 03:17 UTC. It built release 1.4's RTL as a full-mask layout with the levers of release 1.5: BUFx6f clock leaves and no dummy loads, the estimate SRAMs' hold margin on their write-data pins, and the ECO stage's power recovery by threshold swaps alone, with the 280 ps slew guard (specification, section Power recovery). It then built the hand-off views, the pictures, sign-off and the own checks. This is the second release run of release 1.5. The first, release-8 (commit 925d4d8), also downsized buffers and inverters and failed electrical (runs/release-8.rst, design review P9).

``make signoff`` gave SIGNOFF FAIL with 27 checks passed, failing only electrical on the release-8 pending row, under which nothing failed any more. ``signoff run --record`` on the same build gave the same result with 26 passed (record is not judged in that mode). Its ``runs/signoff.csv`` and the removal of the row are commit 2adf8fe, and ``--release`` on the same build at 2adf8fe, from 03:18 to 03:34, gave SIGNOFF PASS with 28 checks passed. Release 1.5 is signed off.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - From
     - Time
   * - synthesis
     - 01:09
     - 4.1 min
   * - floorplan
     - 01:13
     - 1.9 min
   * - placement and scan stitching
     - 01:15
     - 14.1 min
   * - clock tree
     - 01:29
     - 4.7 min
   * - global route
     - 01:34
     - 6.5 min
   * - detailed route
     - 01:41
     - 41.7 min
   * - ECO stage: extraction, recovery (601 s), new extraction and check, fill
     - 02:23
     - 18.3 min
   * - final
     - 02:41
     - 7.4 min (setup at SS +53.0 ps, hold at FF +7.8 ps)
   * - hand-off views (``check_handoff.py`` passed on 17 views), pictures, sign-off, own checks
     - 02:49
     - 28 min

Detailed route took 41.7 minutes against 35.2 in release-8, because trial-2's sign-off run and a CI dry run shared the machine with it. Up to the routed database every figure equals release-8's and trial-1's: setup at SS +93.65 ps, hold at FF -2.62 ps, 80,902 cells, SLVT 26.46% without spares, 2,099 hold buffers, 678 clock buffers and no dummy load. The ECO stage took 18 minutes against 132 in release-8, since no net was routed again.

ECO stage
---------

From ``5_2_eco.txt``:

.. code-block:: text

   setup_buckets_before <0:0 0-25:0 25-50:0 50-75:0 75-100:1 100-150:244 150-200:381 200-300:1329 >=300:16132
   recovered_cells 33277 seconds 601
   recovered threshold SL->R 14747
   recovered threshold L->R 13707
   recovered threshold SL->L 4823
   recovered_under_floor 0
   slvt_after_recovery 1.69% of 80902 standard cells, 1.73% of 79134 without spares
   setup_buckets_after <0:0 0-25:0 25-50:0 50-75:537 75-100:492 100-150:898 150-200:873 200-300:1734 >=300:13553
   recovered slow setup_wns_ps 53.00 hold_wns_ps 36.44
   recovered fast setup_wns_ps 248.51 hold_wns_ps 7.77
   delay_cells 0
   changed_cells added 0 reconnected 0 swapped 33277
   after slow setup_wns_ps 53.00 hold_wns_ps 36.44
   after fast setup_wns_ps 248.50 hold_wns_ps 7.77
   recovered_under_floor_after 0 of 33277

The buckets count endpoints by their worst setup slack at SS, before and after the recovery. The recovery equals trial-2's to the cell. No endpoint was under 5 ps of hold after it and no clock pin over 55 ps of slew, so the hold repair swapped nothing and added no delay cell, and the stage routed nothing. Its check after a new extraction gave the recovery's own slack within 0.01 ps, with no recovered cell under the 50 ps floor.

Cells and power by class
------------------------

``scripts/hold_classes.py`` on ``6_final.odb`` counts 2,099 hold buffers in 1,288 chains: 1,380 on functional paths, 362 on scan links, 284 on the tracking and ZC SRAMs' write data, 37 on the estimate SRAMs' address and enables (111 in release 1.4), 29 on their write data and 7 on the other SRAMs' address and enables. The clock tree has 678 buffers (369 BUFx6f, 303 BUFx12f, 6 BUFx16f SRAM copies), 20 clock gates and no dummy load, against 618 buffers and 181 dummy loads in release 1.4. SLVT is 1.73% of the cells without the spares (own check), against 27.34%. Sign-off counts 80,902 placed cells.

``scripts/power_breakdown.py`` on the ``--record`` folder, at TT on the workload of 79,884.37 ns (release 1.4 from run power-1):

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.4 (mW)
     - Release 1.5 (mW)
     - Release 1.4 (nJ)
     - Release 1.5 (nJ)
   * - clock buffers
     - 5.063
     - 4.339
     - 404.5
     - 346.7
   * - dummy loads
     - 0.122
     - 0
     - 9.8
     - 0
   * - clock gates
     - 0.058
     - 0.060
     - 4.7
     - 4.8
   * - flops, clock pin
     - 4.631
     - 4.481
     - 369.9
     - 358.0
   * - flops, data and leakage
     - 1.427
     - 1.337
     - 114.0
     - 106.8
   * - hold buffers
     - 0.190
     - 0.179
     - 15.2
     - 14.3
   * - port and repair buffers
     - 0.886
     - 0.811
     - 70.8
     - 64.8
   * - spare cells
     - 0.170
     - 0.169
     - 13.6
     - 13.5
   * - logic
     - 7.236
     - 6.071
     - 578.0
     - 484.9
   * - standard cells
     - 19.783
     - 17.447
     - 1,580.4
     - 1,393.7
   * - SRAMs (an estimate)
     - 33.086
     - 33.086
     - 2,643.0
     - 2,643.0
   * - block (``power_mw``)
     - 52.869
     - 50.532
     - 4,223.4
     - 4,036.7

Leakage of the standard cells fell from 0.289 to 0.050 mW. SLVT cells hold 67% of what is left (1,368 cells). In the logic the despread lanes take 2.559 mW and the four de-rotators 2.018 mW.

Timing
------

Worst setup path at SS, +53.0 ps: ``u_cordic/stage_y[6][25]`` to ``u_cordic/stage_x[7][21]/D``, 15 cells after the launching flop. The flop's output fans out through two repair buffers (``place4522``, BUFx5 RVT, 61 loads, and ``place4521``, BUFx3 RVT, 44 loads, 241 ps together), then a carry chain of AO21, AND3, OA21, MAJ, OAI21 and AOI21 cells with an OR4 and an XNOR2 at the end. The launch clock arrives at 252.4 ps and the capture clock at 213.2 ps past the edge, through two leaves of the CORDIC's gated tree.

Worst hold path at FF, +7.8 ps: a scan link from ``g_derotator[1].u_derotator/sine_4[3]`` to ``u_estimate_buffer/read_data[22]/SI`` through two hold buffers. The capture clock comes 39 ps after the launch clock, through the delay buffers of the estimate buffer's branch.

Hold is +36.4, +21.0 and +7.8 ps at SS, TT and FF, in both modes. Max slew at SS is 278.6 ps (``u_tracking_filter/entry_lag_i[115]/SI``) against 320 ps. Clock-pin slew at TT is 45.8 ps, and insertion at most 286.1 ps at SS and 198.1 ps at FF (own check). IR drop is 1.24% on VDD and 0.91% on VSS.

Sign-off
--------

``make signoff`` (``build/signoff/pca``) and the own checks:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed
         fail pending/slew/*: nothing fails under the pending row pca:electrical:slew/*: remove the row
   SIGNOFF FAIL pca (not signed off): 27 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  scan_shift, xcheck, slvt_share (1.73%), outline, floorplan, insertion_delay_slow (286.1 ps), insertion_delay_fast (198.1 ps)

``--release`` at commit 2adf8fe (``build/signoff/release``):

.. code-block:: text

   PASS  placement, size, structure, design, grid, equiv, parasitics, electrical (13 of 13), slack (36 of 36),
         corners, bench (16 of 16), crossings, lvs, constrained, exceptions, clocks, sdc, macros, power, routing,
         coverage, gatesim (24 of 24), ir, rtl, drc, mutants, goals (8 of 8), record
   SIGNOFF PASS pca: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Goals: ``standard_cell_energy_nj`` 1,393.7 (at most 1,422.3), ``workload_ns`` 79,884.37 (at most 79,884.37), ``power_mw`` 50.532 (at most 52.869).
