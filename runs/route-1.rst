route-1: scan, clock tree and routing of the full design
========================================================

The placed database of place-2 was stitched into scan chains, given its clock trees, repaired at both corners, routed on M1 to M7 and streamed to GDS. Run stage by stage with ``make scan``, ``make cts``, ``make grt``, ``make route`` and the final stage, on 8 threads. The flow scripts are those of commit e0ad8c2 and the RTL is that of commit 16338be.

Scan
----

Nine chains: eight of 1,067 or 1,068 flops on ``clk``, in vertical strips of equal count, and one of 106 flops on ``hclk``. Each chain climbs the west half of its strip and returns down the east half, so both ends lie near the scan pins on the south edge. Every synchronizer's first stage is followed by its own second stage. ``scripts/scan_shift.sh`` shifted a pattern through all nine chains of the stitched and the clock-tree databases with no mismatch.

The first global route hung for over 12 minutes in ``repair_design`` and was stopped. ``scan_en`` had 8,664 loads and no buffer, because placement saw it held constant by the functional case analysis. The scan stage now buffers it from the placement parasitics (807 buffers).

Clock tree
----------

The SRAM clock pins are taken off before the tree is built, and each SRAM is then fed from a copy of its nearest leaf buffer, so the SRAMs sit on the register tree. The tree uses BUFx12f in SLVT, clusters of up to 40 sinks within 80 um, clock wires estimated on M5, and a non-default rule on its upper levels. The 20 clock gates were swapped to ICGx4 in SLVT, which took about 20 ps off the insertion delay.

.. code-block:: text

   cts insertion_ps_clk_slow max 390.3 min 305.8
   cts insertion_ps_clk_fast max 278.8 min 196.0
   cts check_insertion_slow FAIL

That estimate, with M5 wire parasitics, was over the 350 ps bound. The latest pins were the ungated estimate-buffer registers and the E0 and E1 clock pins, on a level-1 buffer that drives seven leaves over long wires (57 fF). Routed and extracted, the same tree came in under the bound, with 15 ps to spare:

.. code-block:: text

   final insertion_ps_clk_slow max 335.3 min 259.7
   final insertion_ps_clk_fast max 239.3 min 167.6
   final check_insertion_slow PASS
   final check_insertion_fast PASS

The margin is small. Moving the ``clk`` pin from x = 26 um to the middle of the south edge would shorten the trunk by an estimated 30 to 40 ps and is the first change for the next run. The ``hclk`` tree is rooted at its own registers near the north edge, not at the die centre.

Repair after the tree added 10,048 hold buffers (7,116 endpoints with the 20 ps margin) and global route 305 more. The causes are the scan-input paths, the 50 ps hold time of the SRAM inputs, and about 85 ps of skew between branches. They account for most of the rise from 47.3% to 50.3% utilization.

Routing
-------

Global route had no overflow. Usage was 34% on M2 and 23% on M3 and at most 9% on M4 to M7, so the platform's even layer adjustment of 0.25 was kept. Detailed routing took 42 minutes and 29 GB, with 20,898 markers after the first pass, 1,961 after the second and none at the end. The kit has no antenna rules, so antenna repair found nothing.

.. code-block:: text

   final setup_wns_ps_slow 46.6
   final setup_wns_ps_fast 229.9
   final hold_wns_ps_slow 21.4
   final hold_wns_ps_fast 8.0
   final cells 92582
   final utilization_pct 50.29
   route drc_markers 0 (detailed route, last iteration)

These figures are the flow's own, with the extracted parasitics read once per corner. Sign-off's figures for the same database are in the sign-off record.

What went wrong
---------------

``rtl/ahb_bridge.sv`` was committed while this run was in its final stage. ORFS saw the newer RTL and started synthesis again, which was stopped in the floorplan step. By then it had written a new synthesis and removed the floorplan results, so the synthesized netlist in the results folder no longer matches the routed database. The sign-off run therefore reads a synthesis of commit 16338be made separately with the same settings. The next ``make final`` rebuilds everything from synthesis, about 85 minutes.
