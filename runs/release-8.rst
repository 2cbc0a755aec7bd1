release-8: release run of release 1.5
=====================================

``make signoff`` ran in a clean checkout of commit 925d4d8 with an empty build folder, on 8 threads, from 20:52 UTC. It built release 1.4's RTL as a full-mask layout with the levers of release 1.5 (BUFx6f clock leaves and no dummy loads, the estimate SRAMs' hold margin on their write-data pins, and the power recovery of the ECO stage), and was to build the hand-off views, the pictures, sign-off and the own checks. Its ECO stage took 132 minutes against 31 in release-7's base. ``make signoff`` gave SIGNOFF FAIL with 27 checks passed, failing only electrical, and ``signoff run --record`` on the same build, started beside it at 00:17 once the final stage was done, gave SIGNOFF FAIL with 26 checks passed, failing only electrical on max slew at SS at the loads of five flops that the recovery moved from LVT to RVT (section Sign-off, partial), so release 1.5 is not signed off.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - From
     - Time
   * - synthesis
     - 20:52
     - 2.9 min
   * - floorplan
     - 20:55
     - 1.5 min
   * - placement and scan stitching
     - 20:57
     - 11.0 min
   * - clock tree
     - 21:08
     - 3.5 min
   * - global route
     - 21:12
     - 5.0 min
   * - detailed route
     - 21:17
     - 35.2 min
   * - ECO stage: extraction, recovery (587 s), four routing passes, new extraction and check
     - 21:52
     - 132 min
   * - fill and final
     - 00:04
     - 10 min (setup at SS +36.4 ps, hold at FF +9.5 ps)
   * - hand-off views (``check_handoff.py`` passed on 17 views), pictures, sign-off, own checks
     - 00:14
     - sign-off still running when this session landed

Up to the routed database every figure equals trial-1's, which ran the same flow on the same RTL with the same thread count: setup at SS +93.65 ps, hold at FF -2.62 ps, 80,902 cells, SLVT 26.46% without spares, 2,099 hold buffers.

ECO stage
---------

The recovery and the routing of the resized cells' nets, from ``5_2_eco.txt``:

.. code-block:: text

   setup_buckets_before <0:0 0-25:0 25-50:0 50-75:0 75-100:1 100-150:244 150-200:381 200-300:1329 >=300:16132
   recovered_cells 33546 seconds 587
   recovered threshold SL->R 14445, L->R 13543, SL->L 4995
   recovered size BUFx24->BUFx16f 172, INVx2->INVx1 126, BUFx5->BUFx4f 98, INVx4->INVx3 48, BUFx3->BUFx2 45,
                  INVx3->INVx2 38, BUFx6f->BUFx5 27, other steps 9
   recovered_under_floor 0
   slvt_after_recovery 1.68% of 80902 standard cells, 1.72% of 79134 without spares
   setup_buckets_after <0:0 0-25:0 25-50:0 50-75:555 75-100:544 100-150:881 150-200:833 200-300:1617 >=300:13657
   recovered slow setup_wns_ps 53.01 hold_wns_ps 36.44
   recovered typical setup_wns_ps 184.14 hold_wns_ps 21.09
   recovered fast setup_wns_ps 249.67 hold_wns_ps 8.94
   changed_nets 909
   route pass 1 nets 909 local_guides 0 markers 2 kept_markers 102 freed 2
   route pass 2 nets 4 local_guides 0 markers 2 kept_markers 204 freed 0
   route pass 3 nets 4 local_guides 0 markers 2 kept_markers 306 freed 0
   route pass 4 nets 4 local_guides 0 markers 2 kept_markers 408 freed 0
   rerouted_nets 911
   [WARNING FLW-0964] 2 routing markers remain after the ECO

The buckets count endpoints by their worst setup slack at SS, before and after the recovery, in the stage's own extraction. The recovery equals trial-1's to the cell. No endpoint was left under 5 ps of hold, so the hold repair made no swap and added no delay cell, and no clock pin was over 55 ps of slew at TT. The first routing pass took 25 minutes, and each later one 25 to 29 minutes, although it routed only 4 nets, since the router's first iteration goes over the whole block. The later passes routed only the nets of the remaining markers, as 925d4d8 changed them after trial-1, and none stopped on a pin (trial-1's DRT-1231), but each left the same 2 markers, both shorts on M2 between two changed nets:

.. code-block:: text

   Short  u_cordic/_10611_ and u_cordic/net3862                 (185.179, 77.256) - (185.207, 77.274) um, M2
   Short  u_tracking_filter/net3288 and u_tracking_filter/_08517_  (156.883, 99.666) - (156.911, 99.684) um, M2

Both nets of each short are changed nets, so no kept net was freed, and routing the same two nets again with the same guides gave the same result four times. The stage ended with warning FLW-0964 and wrote its database. The router's report of the last pass holds 408 Metal Spacing markers among kept wires, 85 distinct pairs of nets, such as a ``g_lane[1]`` signal against its gated clock's root net. The first pass reported 102, and the count grew by 102 a pass, so the report appears to repeat them rather than to add new ones. These were not compared with sign-off's routing check, which this run did not reach.

The stage's check then extracted the result again and timed it:

.. code-block:: text

   after slow setup_wns_ps 36.41 hold_wns_ps 36.44
   after typical setup_wns_ps 185.63 hold_wns_ps 21.09
   after fast setup_wns_ps 249.20 hold_wns_ps 9.42
   recovered_under_floor_after 96 of 33546

Setup at SS fell from +53.01 ps in the recovery's own timing to +36.41 ps once the 911 nets of the resized cells had new wires, and 96 recovered cells now lie on paths under the 50 ps floor. The threshold swaps keep every wire, so their figure is final. The sizes are not: the recovery judged them with the old wires of their nets. Downsizing on the routed database therefore failed the floor in this run, and the recovery without it was not run here.


Sign-off, partial
-----------------

The ``--record`` run on the same build (``build/signoff/record``) ran from 00:17 to 00:38 and wrote ``runs/signoff.csv``:

.. code-block:: text

   PASS  placement, size, structure, grid, design, equiv, crossings, lvs, macros, coverage, parasitics,
         slack (36 of 36), corners, bench (16 of 16), power, constrained, exceptions, clocks, sdc, ir,
         routing (6 of 6), gatesim (24 of 24), rtl, drc, mutants, goals (8 of 8)
   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 45 pins over; worst u_estimate_buffer/place4856/A 0.3528 ns (at most 0.32)
         fail slew/shift/SS: 45 pins over; worst u_estimate_buffer/place4857/A 0.3526 ns (at most 0.32)
   SIGNOFF FAIL pca (not signed off): 26 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Setup at SS is +36.4 ps, hold +36.4, +21.1 and +9.1 ps at SS, TT and FF, clock-pin slew 46.0 ps at TT, IR drop 1.24% and 80,902 placed cells. The electrical miss is listed in ``signoff/pending``. ``make signoff``'s own sign-off run ended at 00:43 with ``SIGNOFF FAIL pca (not signed off): 27 passed; failed: electrical``, on the same 45 pins, and its own checks gave scan shift, four-state reset, SLVT (1.72% without spares), outline and floorplan PASS and insertion at most 288.2 ps at SS and 199.7 ps at FF, all PASS. ``--release`` was not run before this session landed.

Sign-off's routing, DRC and LVS passed, so the two M2 shorts that the ECO stage's router kept reporting were not in the layout that sign-off reads. The slew misses are not behind the smaller buffers, as this record first said. The drivers of all 45 pins, read from this run's ``6_final.odb``, are five scan flops (SDFHx1) with fanouts of 4 to 21, each moved from LVT to RVT by the recovery's threshold swaps, which had no slew guard: ``u_estimate_buffer/walk_word[8]`` (7 pins, among them ``place4856/A`` and ``place4857/A``, buffers that were themselves only moved to RVT), ``g_derotator[2].u_derotator/q_cos_low[14]`` (21), ``u_cordic/stage_y[13][16]`` (15), ``u_tracking_filter/seeded[115]`` and ``g_derotator[2].u_derotator/i_cos_high[1]`` (one each). Commit 5c32684 adds a 280 ps slew guard on every pin of a swapped cell's output nets and drops the downsizing (run trial-2).

Sign-off's power check passed on the workload run of 79,884.37 ns, the same window as release-7. Its ``power/instances.tsv`` gives 17.437 mW for the standard cells and 15.086 mW for the SRAM views, so with the 18 mW that the limits add the block takes 50.52 mW against 52.87 mW in release-7. The standard cells' energy is 17.437 x 79.88437 = 1,393.0 nJ, 88.1% of release-7's 1,580.4 nJ, inside the goal of at most 1,422.3 nJ. The goals check passed on all three goals (``standard_cell_energy_nj`` 1,392.98).

Not run
-------

``--release``, which needs a passing build. The power by class (``scripts/power_breakdown.py`` on the ``--record`` folder was not run for lack of time), the worst paths and the verdicts of release 1.5 are therefore not known from this run.
