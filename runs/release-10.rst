release-10: release run of release 1.5.1
========================================

``make signoff`` ran in a clean checkout of commit 8f32710 with an empty build folder, on 8 threads, from 06:43 to 09:33 UTC (2 h 49 min). It built release 1.5's RTL with release 1.5's flow, which this job did not change, and then the hand-off with the new timing views, their comparison with flat timing and the two-instance top, the pictures, sign-off and the own checks.

``make signoff`` gave SIGNOFF PASS with 28 checks passed (not applicable: lock, frozen, antenna, rebuilt, levels, faults), and the own checks passed: scan shift through all nine chains, the four-state reset check, SLVT 1.73% without the spares, outline, floorplan, and clock insertion at most 286.1 ps at SS and 198.1 ps at FF. ``signoff run --record`` on the same build, from 08:42 to 09:04 beside the hand-off, gave SIGNOFF PASS with 27 checks passed (not applicable: lock, frozen, antenna, rebuilt, levels, faults, record) and wrote ``runs/signoff.csv`` unchanged. ``signoff run --release`` on the same build at commit 1cc9391, which holds this record's first version, from 09:34 to 09:52, gave SIGNOFF PASS with 28 checks passed (not applicable: lock, frozen, antenna, rebuilt, levels, faults). Release 1.5.1 is signed off.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - From
     - Time
   * - synthesis
     - 06:43
     - 4.6 min
   * - floorplan
     - 06:48
     - 2.2 min
   * - placement and scan stitching
     - 06:50
     - 15.0 min
   * - clock tree
     - 07:05
     - 5.4 min
   * - global route
     - 07:10
     - 7.7 min
   * - detailed route
     - 07:18
     - 50.8 min
   * - ECO stage: extraction, recovery (746 s), new extraction and check, fill
     - 08:09
     - 23.4 min
   * - final
     - 08:32
     - 8.0 min (setup at SS +53.0 ps, hold at FF +7.8 ps)
   * - hand-off: views (two flat sessions at a time), comparisons, two-instance top, check_handoff
     - 08:40
     - 30.5 min
   * - pictures, sign-off, own checks
     - 09:11
     - 22 min

A CI dry run (1,405 s) and the ``--record`` run shared the machine with parts of the flow and the hand-off, so detailed route and the ECO stage took longer than in release-9 (41.7 and 18.3 min).

Layout against release-9
------------------------

The routed database is release-9's. ``scripts/base_view.py`` on release-10's ``6_final.odb`` gave ``signoff/base_view.txt``, made from release-9's, to the byte (209,708 instances, 6,172,309 shapes on 17 layers). ``5_2_eco.txt`` equals release-9's but for the recovery's run time (746 against 601 s): 33,277 threshold swaps, no recovered cell under the floor, setup at SS +53.00 ps. The 93 figures of sign-off's ``--record`` report equal release-9's but for the RTL simulation's run time (2.89 against 2.50 s): power 50.532 mW, setup +53.0 ps at SS, hold +7.8 ps at FF, 80,902 cells, wire 371,224 um, IR drop 1.24%.

Timing views
------------

The twelve libraries, ``pca_instance.sdc`` and ``clock_insertion.csv`` equal those of run views-1 to the byte. ``write_views`` wrote 358 check groups, 111 output groups and the clock-tree paths of both clocks in every library, took the ``scan_en`` checks of mode func from mode shift at each corner (24 tables), and bounded ``rst_n`` at 929.6 ps and ``hresetn`` at 916.4 ps.

Largest differences of the comparison with flat timing, view minus flat in ps, at the stated slews and the budgets' loads:

.. list-table::
   :header-rows: 1

   * - Corner, mode
     - Inputs, setup
     - Inputs, hold
     - Outputs, late
     - Outputs, early
     - Missing arcs
   * - SS func, SS shift
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0
   * - TT func, TT shift
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0
   * - FF func, FF shift
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0

Every figure lies within 0.01 ps of flat timing, the rounding of the flat figures. The method's error budget away from those points was measured in run views-1 at SS func: 0.2 ps at 7 fF between two load points, 0.0 at a data slew of 40 ps (a table point), and at most 3.2 ps with 10 or 40 ps at the clock pins against the stated 20 ps. Values are written to 0.0001 ps.

Two-instance top
----------------

``build/handoff/work/top/two_instance_top.txt`` (PASS; 4 flat sessions of 140 to 160 s, 4 view sessions of 9 to 11 s):

.. code-block:: text

   two_instance_top: SS func setup, inputs: 354 pins, views minus flat -6.2 to +0.1 ps, worst slack views 356.9, flat 361.3 ps
   two_instance_top: SS func setup, outputs: 222 pins, views minus flat -0.0 to +0.0 ps, worst slack views 495.3, flat 495.3 ps
   two_instance_top: SS func hold, inputs: 354 pins, views minus flat -100.3 to +0.0 ps, worst slack views 131.5, flat 133.3 ps
   two_instance_top: SS func hold, outputs: 222 pins, views minus flat -0.0 to +0.0 ps, worst slack views 38.7, flat 38.7 ps
   two_instance_top: SS func bound, inputs: 4 pins, views minus flat -15.6 to -11.0 ps, worst slack views 833.6, flat 844.6 ps
   two_instance_top: SS shift hold, inputs: 356 pins, views minus flat -100.3 to +2.6 ps, worst slack views 131.5, flat 133.3 ps
   two_instance_top: FF func setup, inputs: 354 pins, views minus flat -5.0 to -0.1 ps, worst slack views 640.1, flat 645.1 ps
   two_instance_top: FF func hold, inputs: 354 pins, views minus flat -41.4 to -0.1 ps, worst slack views 55.9, flat 56.3 ps
   two_instance_top: FF func hold, outputs: 222 pins, views minus flat -0.1 to +0.0 ps, worst slack views 2.8, flat 2.8 ps
   two_instance_top: FF func bound, inputs: 4 pins, views minus flat -48.6 to -42.0 ps, worst slack views 877.3, flat 925.9 ps
   two_instance_top: FF func hold with the capture clock late, outputs: 132 pins, views minus flat -0.0 to +0.0 ps, worst slack views -10.7, flat -10.7 ps
   two_instance_top: FF func capture clock 28 ps late: hold misses flat 118, views 118
   two_instance_top: FF shift hold, inputs: 356 pins, views minus flat -41.4 to +1.1 ps, worst slack views 55.9, flat 56.3 ps
   two_instance_top: PASS

The hold-miss case: with the capture block's clock 28 ps late at FF, flat timing and the views both find 118 of the 132 results pins missing hold, worst ``m_axis_tdata[49]`` at -10.66 ps. Release 1.5's single FF view found 48, worst -3.93 ps (run views-1).

check_handoff
-------------

.. code-block:: text

   check_handoff: pca_lvs.v has 128800 tap, fill and decap cells
   check_handoff: pca.lef has 296 pins and obstructions on 15 layers
   check_handoff: pca.gds has the top cell pca_top of 232.470 x 154.980 um
   check_handoff: pca_slow.spef has 79964 nets
   check_handoff: pca_typical.spef has 79964 nets
   check_handoff: pca_fast.spef has 79964 nets
   check_handoff: the 12 timing views read in one OpenSTA session as 6 scenes, with 473 timing groups in each and no Warning 1111
   check_handoff: pca_instance.sdc bounds rst_n at 929.6 ps
   check_handoff: pca_instance.sdc bounds hresetn at 916.4 ps
   check_handoff: pca_spares.csv lists 1768 spare and tie cells in 136 islands, 0 used, as placed and connected in .../base/6_final.def
   check_handoff: pca_spares_free.csv has free spares and the largest distance to one: inv 272 16.44 um, buf 136 16.74 um, nand 272 16.39 um, nor 272 16.36 um, aoi 136 16.44 um, oai 136 16.66 um, aoi22 136 16.50 um, xnor 136 16.50 um, ff 136 16.50 um, tie 136 16.69 um
   check_handoff: scan_chains.txt has 9 chains of 97 to 1070 flops
   check_handoff: PASS 27 views, 294 port bits agree in the netlists, the abstract, .../base/6_final.def and 12 Liberty views

``tests/cases/views_bad/run.sh`` on this build's hand-off, beside the ``--release`` run, failed as it must: each of the six planted views failed the comparison with its own line, check_handoff failed on the set with one library short of an arc, and the two-instance top on views with FF func early outputs 30 ps late reported that the views miss 118 of the hold misses. The rest of ``make bad-inputs`` and the two-instance top at TT were not run on this build.
