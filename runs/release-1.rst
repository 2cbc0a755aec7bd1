release-1: the release run
=========================

The block was rebuilt in a clean checkout with an empty build folder by ``make signoff`` on 8 threads: the flow to GDS, the hand-off views, the floorplan picture, ``signoff run signoff/pca.toml`` and the own checks. Then ``signoff run signoff/pca.toml --release`` ran on the same build.

The run started at commit 51fa814 and was stopped in detailed routing, when the sign-off of route-3 had shown the clock-slew and hold misses that commit d49097c fixes. The checkout was moved to d49097c, which changes only the clock-tree and global-route scripts, and ``make signoff`` carried on from the clock-tree stage. The stages before it were kept, because their inputs are the same by content. The release verdict was taken at commit 41c9832, which changes only documents and the pending list.

Flow
----

.. code-block:: text

   synth cells 78877 (six SRAMs included)     synth area_um2 15383.4
   place setup_wns_ps_slow 157.0   place utilization_pct 46.89
   scan chains 9 flops 8651 (eight of 1,069 or 1,070 on clk, 97 on hclk)
   cts   1 register clock pins moved from upper-level buffers to a nearby leaf
   cts   scan chains stitched by leaf: 3334 links between leaves before, 658 after
   cts   Found 6263 endpoints with hold violations.  Inserted 7626 hold buffers.
   cts   insertion_ps_clk_slow max 345.9   check_insertion_slow PASS (estimate)
   grt   overflow 0   setup_wns_ps_slow 76.2   hold_wns_ps_fast 20.0   Inserted 100 hold buffers.
   route drc_markers 0 (38 minutes)
   final setup_wns_ps_slow 87.7   hold_wns_ps_slow -0.5   hold_wns_ps_fast -3.7
   final insertion_ps_clk_slow max 306.8 min 249.0   clk_fast max 218.5 min 163.8
   final cells 88953   utilization_pct 49.43

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL pca (not signed off): 25 passed; failed: slack; open: clocks, record
   FAIL  slack   hold/func/FF: -0.003 ns (at least 0), scan_in[5] to u_cordic/sum_angle[11]$_DFF_P_/SI; 1 of 17886 endpoints miss
                 setup at SS +88.1 ps; hold at SS +0.01 ps, at TT +0.03 ps
   OPEN  clocks  slew/func/TT: 62.482 ps (at most 60), g_derotator[0].u_derotator/last_3$_DFF_P_/CLK; 1 of 8651 pins over
   PASS  power   52.62 mW on the workload at TT (SRAMs 33.1 mW, an estimate; clock 4.97 mW; leakage 1.06 mW)
   PASS  ir      VDD 1.27% (8.92 mV), VSS 0.91% (6.39 mV), at most 2
   OPEN  record  no recorded run

The own checks all passed: scan shift through the nine chains, the four-state reset simulation, SLVT at 25.4% of the cells, outline, floorplan and scan targets, insertion delay at SS (306.8 ps) and FF (218.5 ps). ``check_handoff.py`` read back all 14 views. Mutants: 96.7% of all and 80% of control mutants were caught, above the limits. The survivors (derotator lines 108 and 206, cordic line 59, tracking_filter lines 183 and 208) are those that the testbench plan analyses.

What stays open
---------------

The hold miss is again on a scan-in port. All nine scan-in pins sit at x = 25 um, and the chains of the east strips begin 100 um from them, so the port wire's delay moves from the tree-stage estimate by up to 24 ps after routing. With 20 ps of margin the path lost 23.7 ps. A hold ECO on the routed database, or scan pins beside their strips, is the next step. The clock-slew miss is on one leaf of a de-rotator, 2.5 ps over the limit. Both stand in ``signoff/pending`` with the three attempts behind each.

The hold repair with 20 ps added 7,626 buffers after the tree, against 10,049 in route-2 and 4,405 with 15 ps in route-3.
