rebuild-3: releases 2.0 and 3.0 placed again at the 32-bit memory set's last flow change
========================================================================================

Run rebuild-2 rebuilt both releases from commit 009f624 and matched their base views. The later commits of the 32-bit memory set changed ``flow/config.mk`` (``PCA_MACRO_STACK_GAP = 0``), ``flow/macro_plan.tcl`` and ``flow/macros.tcl`` (the gap between stacked slices), ``flow/flow.mk`` (``flow/port_buffers.tcl`` in the placement stage's inputs), ``flow/pictures.py``, ``flow/sram32.mk``, ``flow/port_buffers.tcl`` and ``scripts/check_floorplan.py``. The change of ``flow/config.mk`` makes every stage of both builds out of date, so this run shows that they still place exactly as before.

A clean clone of commit ad1ced7 with an empty build ran ``make place`` (01:13 to 01:27 UTC) and ``make place VARIANT=compact`` (01:27 to 01:38) at 8 threads, beside release-13's global and detailed route. ``scripts/database_digest.py`` read the floorplan and the detailed placement of both builds and those of run rebuild-2:

.. list-table::
   :header-rows: 1

   * - Database
     - Instances
     - Nets
     - Block pins
     - Against rebuild-2
   * - default, ``2_floorplan.odb``
     - 83,604
     - 80,167
     - 296
     - equal
   * - default, ``3_5_place_dp.odb``
     - 82,493
     - 77,424
     - 296
     - equal (instances ``5349294959b02af5``)
   * - compact, ``2_floorplan.odb``
     - 82,852
     - 80,167
     - 296
     - equal
   * - compact, ``3_5_place_dp.odb``
     - 81,086
     - 77,189
     - 296
     - equal (instances ``03317fc63700bb3b``)

Both synthesized netlists (``1_2_yosys.v``) equal rebuild-2's, which equal release-11's. The digest differs between rebuild-2's ``3_5_place_dp.odb`` and its ``3_place.odb``, which holds the scan stitching, so it does not hide a change.

The stamps of the later stages list their scripts' sha256 sums. Against rebuild-2's stamps, the scripts of the scan stage, the tree, the ECO stage and the routing are the same, and the global-route and final stages differ only in ``flow/pictures.py``, which draws the pictures and writes no database. Both builds therefore reach rebuild-2's routed databases, whose base views equal ``signoff/base_view_2_0.txt`` and ``signoff/base_view_3_0.txt``. The route, the ECO stage and the final stage were not run again at this commit, so no base view was taken here.
