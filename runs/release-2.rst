release-2: the release run of 1.1
=================================

The block was rebuilt in a clean checkout with an empty build folder by ``make signoff`` on 8 threads, started at commit 951a7a5: the scan ports beside their chains, a hold margin of 12 ps, and the new ECO stage after detailed routing.

The run stopped in the ECO stage. Its first round repaired 70 hold endpoints to 8 ps and routed the block again, and the second round crashed in its first repair:

.. code-block:: text

   [INFO RSZ-0046] Found 9 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% |   3.836 |   0.000 | u_tracking_filter/u_tracking_ram/u_macro/wd_in[123]
   Signal 11 received
    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin
    3# odb::dbITerm::connect(odb::dbNet*) in /usr/local/bin/openroad.bin
    9# rsz::RepairHold::makeHoldDelay(...)

The global router had registered its database callbacks in the first round, and after detailed routing in the same session a new buffer's connection reached them. Commit d612c5a makes the stage one round of changes, repaired to 12 ps, since after routing again the worst of the 70 endpoints stood at 3.8 ps at FF against the 8 ps of the repair. The checkout was moved to d612c5a, which changes only ``flow/eco.tcl`` and documents, and ``make signoff`` carried on from the ECO stage. Every stage before it was kept, because its inputs are the same by content. There was no time left for a whole run from an empty build at one commit before the landing, so this release run does not meet that condition of the release: it was resumed once, at the ECO stage.

Flow
----

.. code-block:: text

   synth cells 78877 (six SRAMs included)     synth area_um2 15383.4
   place setup_wns_ps_slow 160.5   place utilization_pct 46.89
   scan chains 9 flops 8651 (eight of 1,069 or 1,070 on clk, 97 on hclk)
   cts   1 register clock pins moved from upper-level buffers to a nearby leaf
   cts   scan chains stitched by leaf: 3394 links between leaves before, 655 after
   cts   Found 853 endpoints with hold violations.  Inserted 2073 hold buffers.
   cts   insertion_ps_clk_slow max 317.2   check_insertion_slow PASS (estimate)
   grt   overflow 0   setup_wns_ps_slow 73.5   hold_wns_ps_fast 9.4   Inserted 107 hold buffers.
   route drc_markers 0 (37 minutes)
   eco   before slow setup_wns_ps 112.49 hold_wns_ps 27.45
   eco   before typical setup_wns_ps 203.15 hold_wns_ps 15.57
   eco   before fast setup_wns_ps 248.44 hold_wns_ps -12.85
   eco   70 endpoints under 5 ps (68 SRAM inputs, 65 of them estimate SRAM write data, worst -12.85 ps)
   eco   207 BUFx2 RVT hold cells added, 209 cells reconnected, 782 nets routed globally again
   eco   detailed route of the whole block from the kept guides: 20,309, 2,035 ... 7, 0 violations
   eco   after slow setup_wns_ps 109.90 hold_wns_ps 28.72
   eco   after typical setup_wns_ps 200.16 hold_wns_ps 17.86
   eco   after fast setup_wns_ps 244.90 hold_wns_ps -0.56
   eco   hold_miss u_estimate_buffer/queue_last[28]$_DFFE_PP_/SI fast -0.56 (and 6 endpoints between 2.5 and 3.9 ps)
   eco   no clock pin over 55 ps at TT, before or after

No leaf needed a split: the tree of this placement had no clock pin over 55 ps at TT. Hold after the tree and global routing was repaired with 2,073 and 107 buffers at 12 ps, against 7,626 and 100 at 20 ps in release-1, and the ECO stage added 207, for 2,387 in all (release-1: 7,726). The 70 endpoints that the routed database missed were 68 SRAM inputs (65 write-data pins of the estimate SRAMs, fed from the bin crossbar, two of the tracking SRAM and one ZC SRAM address), one scan link and one functional path, more than the class estimate of about a dozen, because the SRAM inputs lost up to 25 ps between the tree and routing.

The ECO stage's second detailed routing routes every net again, clock nets included, and that moved hold by up to 13 ps. The scan link into ``u_estimate_buffer/queue_last[28]`` stood above 5 ps before the stage and came out at -0.56 ps, and six SRAM inputs repaired to 12 ps came out between 2.5 and 3.9 ps. In the first attempt (repair to 8 ps) the worst came out at 3.8 ps. Keeping the clock wires through that routing is the next step.

Sign-off
--------

.. code-block:: text

   OPEN  slack        34 of 36 items passed
         fail hold/func/FF: -0.000559 ns (at least 0), u_cordic/result_angle[15]$_DFF_P_/QN to u_estimate_buffer/queue_last[28]$_DFFE_PP_/SI; 1 of 17886 endpoints miss
   FAIL  lvs          6 of 7 items passed
         fail gds/wires: 14 wires, vias or pins of the database are missing from the GDS: on M2 at 60.996 51.345 um, ...
   FAIL  clocks       16 of 17 items passed
         fail pending/slew/*: nothing fails under the pending row pca:clocks:slew/*: remove the row
   FAIL  routing      5 of 21 items passed
         fail rules/Min_Area/M2: 24973 ...
         note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
   FAIL  drc          2 of 8 items passed
         fail rule/V1.M2.EN.2: 20358 of 'enclosure of V1 by M2 on one side : 5nm' ...
   SIGNOFF FAIL pca (not signed off): 22 passed; failed: routing, drc, lvs, clocks; open: slack, record

The sign-off extraction read the hold miss exactly as the ECO stage had (-0.56 ps). The routing, DRC and LVS faults have one cause, which the routing check names: the ECO stage wrote its database after ``extract_parasitics``, which takes the detailed router's patch shapes off every wire. The DEF of release-2 has no patch rectangle, where release-1's had 133,483, and the GDS streamed from it lacks 14 shapes of the database. The cause was confirmed on release-2's own detailed route (``5_2_detail.odb``): its DEF has 128,709 patch rectangles and no stacked ``VIA12 VIA23`` sequence, and after ``extract_parasitics`` in the same session it has none and 26,163. Commit a9155b6 writes the database right after routing. It was not run through a whole flow before the landing, since a rerun of the ECO stage and sign-off takes about 80 minutes.

``signoff run signoff/pca.toml --release`` then ran on the same build at commit 1073cee, which adds only documents and the pending rows (the clock-slew row removed, the routing, DRC and LVS rows added):

.. code-block:: text

   SIGNOFF FAIL pca (not signed off): 23 passed; failed: routing, drc, lvs, slack, record

The clocks check fails only on its pending row, which nothing fails under: the worst clock pin at TT is at 49.6 ps. The row was removed for the release verdict. Setup at SS is +109.2 ps (release-1: +88.1 ps), and power (52.4 mW at TT), IR drop (1.37% VDD, 0.99% VSS), equivalence, the RTL comparison, gate-level simulation, crossings, bench, coverage and mutants pass. The own checks pass: scan shift through all nine chains, the four-state reset check, SLVT at 27.1% of cells against 28%, the outline and the floorplan. ``check_handoff.py`` passed on the 14 views.

Scan ports
----------

The longest wire from a scan port to its chain's end flop is 21.7 um (``scan_in[5]``), against 200.6 um in release-1, on the routed database before the ECO stage:

.. list-table::
   :header-rows: 1

   * - Chain
     - ``scan_in`` x (um)
     - To the first flop (um)
     - ``scan_out`` x (um)
     - From the last flop (um)
     - Longest link inside the chain (um)
   * - 0
     - 10.572
     - 19.0
     - 29.580
     - 21.2
     - 86.3
   * - 1
     - 45.852
     - 18.7
     - 83.196
     - 14.1
     - 103.8
   * - 2
     - 91.932
     - 7.9
     - 113.388
     - 8.2
     - 121.3
   * - 3
     - 114.108
     - 8.5
     - 129.804
     - 6.6
     - 118.3
   * - 4
     - 131.148
     - 8.5
     - 136.572
     - 10.0
     - 109.0
   * - 5
     - 158.796
     - 21.7
     - 161.004
     - 21.2
     - 97.8
   * - 6
     - 171.756
     - 21.2
     - 195.804
     - 4.2
     - 92.5
   * - 7
     - 202.524
     - 4.1
     - 219.420
     - 8.7
     - 93.1
   * - 8 (north edge)
     - 39.036
     - 3.1
     - 45.276
     - 3.4
     - 12.4

Chains 0 to 7 have their pins on the south edge and chain 8 on the north edge. The median link is 1.8 to 2.3 um.
