eco-1: the ECO stage on release-1's routed database
===================================================

The stage ``eco`` (``flow/eco.tcl``, commits ac67074 and 951a7a5) was tried on the detailed-routed database of run release-1 (``5_2_route.odb``), before any whole run used it, in a scratch build with 8 threads. Release-1 missed hold by 3.0 ps at FF on one endpoint and clock-pin slew by 2.5 ps at TT on one pin.

Analysis
--------

The stage's own extraction read the database within 1 ps of sign-off's figures for release-1 (-3.76 ps against -3.0 ps at FF, 62.48 ps against 62.5 ps of slew at TT):

.. code-block:: text

   before slow setup_wns_ps 87.70 hold_wns_ps -0.30
   before typical setup_wns_ps 187.90 hold_wns_ps -0.01
   before fast setup_wns_ps 239.71 hold_wns_ps -3.76
   round 1 slew g_derotator[0].u_derotator/last_3$_DFF_P_/CLK 62.48
   round 1 hold u_cordic/sum_angle[11]$_DFF_P_/SI fast -3.76

The hold minimum sits on one path at every corner: ``scan_in[5]`` through ``scan_in_buffer_5`` to the scan input of ``u_cordic/sum_angle[11]``, the first flop of chain 5, 100 um from its pin. Sign-off gave it +0.01 ps at SS, +0.03 ps at TT and -3.0 ps at FF. The input delay counts from the mean clock arrival, and this flop's leaf is 37.7 ps (SS), 30.4 ps (TT) and 26.9 ps (FF) later than the mean. The port buffer and the 100 um wire give 56.0, 43.5 and 36.8 ps, which at SS and TT just covers that offset, the 10 ps hold uncertainty and the hold time, and at FF falls 3 ps short. The repair after global routing had seen the path with 20 ps to spare on the estimated wire.

The first trial upsized the leaf buffer of ``last_3`` from BUFx12f to BUFx24. The worst sink fell only from 62.48 to 60.26 ps, because the leaf's 24 sinks spread over its wire, so the stage now splits such a leaf: 12 of its sinks, on the side away from the buffer, move to a copy of it placed among them. ``repair_timing -hold`` mended the ``scan_in[5]`` path, but with an HB4xp67 delay cell, which the flow bars; the stage now reads the flow's ``DONT_USE_CELLS`` (commit 951a7a5).

Routing the changes
-------------------

Three ways of routing the 44 changed nets were tried:

.. list-table::
   :header-rows: 1

   * - Method
     - Detailed router
     - Result
   * - ``global_route -start_incremental`` and ``-end_incremental``, changed nets' wires removed, every other wire kept
     - routed every net again over the kept wires, 32 GB
     - 772,691 violations at 30% of the first pass, stopped
   * - changed nets' guides only, every other net's guides cleared
     - routed only the changed nets, but could not move the fixed wires around them
     - 252 violations after the first pass and 186 after the second, stopped
   * - changed nets' guides from the global router, every other net's guides kept, every wire removed
     - the whole block again from the guides, as in the stage's first routing
     - 20,668 violations after the first pass (20,628 in release-1's own routing) and 2,077 after the second, peak 30.6 GB

The third method is the stage's. Its run was stopped in the third pass, when the release run's detailed routing started, because the two would not fit into the machine's 47 GB together. The stage's steps after routing were then run once on the same database with routing left out (``eco_dry``), which exercised the second round, the extraction, the reports and the database write without a fault. It showed that the change list printed the after-slack of each repaired endpoint through the wrong unit conversion, which commit d612c5a corrects.

Not run here: the stage's figures on routed wires, DRC and LVS of its result, and sign-off. These come from the release run (release-2), which runs the stage in the flow.

Hold margin by class
--------------------

The hold slack that each class of endpoint lost between the tree and the routed database was measured on runs route-3 (15 ps margin, the flow's extraction) and release-1 (20 ps margin, sign-off's extraction), at SS, TT and FF, in both modes. Endpoints whose paths a later repair changed are counted apart. At FF in mode func:

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints (release-1)
     - Loss, median, route-3 / release-1 (ps)
     - 99.9th percentile (ps)
     - Largest (ps)
   * - scan links inside one leaf
     - 7,984
     - 0.4 / 0.4
     - 7.2 / 6.5
     - 10.3 / 13.6
   * - scan links between leaves
     - 658
     - 0.8 / 0.8
     - 31.9 / 23.8
     - 35.8 / 24.5
   * - scan port paths
     - 18
     - 8.7 / 3.2
     - 56.3 / 36.1
     - 56.7 / 36.3
   * - functional paths
     - 8,663
     - 0.2 / 0.2
     - 28.0 / 24.2
     - 49.1 / 38.7
   * - SRAM inputs
     - 572
     - -1.1 / 0.2
     - 24.4 / 26.6
     - 25.1 / 27.1

Hold buffers by class of the endpoints they feed:

.. list-table::
   :header-rows: 1

   * - Class
     - route-3 (15 ps)
     - release-1 (20 ps)
   * - scan links inside one leaf
     - 1,867
     - 4,617
   * - scan links between leaves
     - 408
     - 514
   * - scan port paths
     - 14
     - 16
   * - functional paths
     - 884
     - 832
   * - SRAM inputs
     - 817
     - 606
   * - several classes
     - 763
     - 1,141
   * - total
     - 4,753
     - 7,726

Going from 15 to 20 ps added about 2,970 buffers, 2,750 of them on links inside one leaf, which lose almost nothing after routing. A model that re-repairs each endpoint to a given margin and applies its measured loss estimated 2,400 to 2,650 hold buffers at 12 ps and about a dozen endpoints left to the ECO stage (scan links between leaves, port paths and SRAM write data), against 3,900 to 4,100 buffers and up to 8 endpoints at 14 ps. The flow's margin is therefore 12 ps (``flow/config.mk``). In mode shift OpenSTA times only 1,179 endpoints, since with ``scan_en`` held at 1 it passes no clock edge through the 20 clock gates, so the functional tables stand for the scan links of both modes.
