rebuild-2: releases 2.0 and 3.0 rebuilt after the scripts took the SRAMs by query
==================================================================================

The 32-bit memory set changed the scripts that name an SRAM master or its instance path, the SDCs' SRAM derate and the floorplan's macro placement (``flow/macro_plan.tcl``). Releases 2.0 and 3.0 must build exactly as before. A clean clone of commit 009f624 with an empty build ran ``make grt`` and ``make final`` for the default at 8 threads (20:30 to 21:52 UTC), and then ``make VARIANT=compact grt`` and ``make VARIANT=compact final``, whose detailed route waited for that of trial-5's third attempt.

Commit 009f624 holds every change of the scripts and constraints that the default and the compact builds read. The later commits of this work (37e9e5b, 92ebb56 and the records) change ``flow/pictures.py``, which draws the pictures, ``flow/sram32.mk``, which only ``VARIANT=sram32`` reads, ``flow/port_buffers.tcl``, which only ``flow/sram32.mk`` hooks in, and the list of placement scripts in ``flow/flow.mk``.

Release 2.0
-----------

``scripts/base_view.py`` on the rebuilt ``6_final.odb`` equals ``signoff/base_view_2_0.txt`` byte for byte (``cmp``), and ``1_2_yosys.v`` equals release-11's (run trial-3's build, which is release-11's). The flow's final report gave +18.7 ps of setup and +34.0 ps of hold at SS, +5.4 ps of hold at FF, 85,355 cells and insertion delay at most 288.3 ps at SS, as in run rebuild-1. Stage times: synthesis 2.9 min, floorplan 1.3, placement 9.5, scan 0.7, tree 3.2, global route 4.7, detailed route 32.4, ECO stage 15.8 and final 6.6 min.

Before the rebuild, the default's synthesized netlist, floorplan and global placement made from the new scripts in the working tree were compared with run rebuild-1's: the netlist is equal, and the SRAM places and orientations, the density regions, the pins, the rows, the supply grid and every instance's master, place and orientation at global placement are equal.

Release 3.0
-----------

``make VARIANT=compact grt`` followed on the same build (the variant takes the default's synthesis), and ``make VARIANT=compact final`` ran from 22:48 to 23:56 UTC once trial-5's third attempt had left detailed routing. ``scripts/base_view.py`` on the rebuilt ``compact/6_final.odb`` equals ``signoff/base_view_3_0.txt`` byte for byte, and the variant's ``1_2_yosys.v`` equals release-11's. The flow's final report gave +8.9 ps of setup at SS, +5.5 ps of hold at FF, 84,164 cells and insertion delay at most 273.2 ps at SS and 181.9 ps at FF, release-12's figures. Stage times: placement 8.4 min, tree 3.7, global route 5.4, detailed route 41.1, ECO stage 19.8 and final 6.3 min, with the 32-bit memory set's runs beside it.

Sign-off was not run on either rebuild.
