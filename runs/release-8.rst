release-8: release run of release 1.5
=====================================

``make signoff`` ran in a clean checkout of commit 925d4d8 with an empty build folder, on 8 threads, from 20:52 UTC. It built release 1.4's RTL as a full-mask layout with the levers of release 1.5 (BUFx6f clock leaves and no dummy loads, the estimate SRAMs' hold margin on their write-data pins, and the power recovery of the ECO stage), and was to build the hand-off views, the pictures, sign-off and the own checks. It did not finish: its ECO stage took 132 minutes against 31 in release-7's base, and the session had to land before the final stage and sign-off could run, so release 1.5 has no verdict from it. Two results of the ECO stage already show that it would not have been signed off as it stands (section ECO stage).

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
   * - fill and final, hand-off views, pictures, sign-off, own checks
     - 00:04
     - stopped at the landing of this session, before sign-off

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

Setup at SS fell from +53.01 ps in the recovery's own timing to +36.41 ps once the 911 nets of the resized cells had new wires, and 96 recovered cells now lie on paths under the 50 ps floor. The threshold swaps keep every wire, so their figure is final. The sizes are not: the recovery judged them with the old wires of their nets. Downsizing on the routed database therefore failed twice in this run, on the floor and on the two shorts, and the recovery without it was not run.


Not run
-------

The final stage, the hand-off views, the pictures, sign-off, the own checks, ``--record`` and ``--release``. The power and energy by class, the worst paths and the verdicts of release 1.5 are therefore not known from a release run. Trial-1 gives the closest figures (runs/trial-1.rst).
