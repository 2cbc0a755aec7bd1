route-3: the packed-array RTL with the new clock root, laid out and signed off
=============================================================================

``make flow-clean; make final`` on 8 threads with the RTL of commit 12bed1a (the arrays packed, before the Icarus rewrite of 9f86128, which changes no register and no function) and the flow of commit 47c520d, then ``signoff run signoff/pca.toml`` on the routed database. It took three starts:

- The floorplan stopped at once: ``can't read "::env(IO_PLACER_V)"``, which ORFS does not set at that stage. The clock pins' layer is now named in ``flow/io_pins.tcl`` (2c9e3a8).
- Detailed routing stopped after 7 minutes on ``[ERROR DRT-0255] Maze Route cannot find path of net clk``. The pin stood at x = 126.048 um, between two M5 tracks (0.012 + k x 0.048 um), so it had no access point. The pins now take the nearest track (47c520d).
- The third start, from the floorplan, reached GDS in 66 minutes, 35 of them in detailed routing, with 20,436 markers after the first pass and none after the fourth.

Flow figures
------------

.. code-block:: text

   synth cells 79282 (six SRAMs included)
   place setup_wns_ps_slow 137.7     place utilization_pct 46.96
   scan chains 9 flops 8627 (eight of 1,066 or 1,067 on clk, 97 on hclk)
   cts   scan chains stitched by leaf: 3320 links between leaves before, 650 after
   cts   Found 3018 endpoints with hold violations.  Inserted 4405 hold buffers.
   cts   insertion_ps_clk_slow max 361.7   check_insertion_slow FAIL (estimate)
   grt   overflow 0   setup_wns_ps_slow 53.7   hold_wns_ps_fast 15.0
   route drc_markers 0
   final setup_wns_ps_slow 106.4   hold_wns_ps_slow -1.8   hold_wns_ps_fast 0.5
   final insertion_ps_clk_slow max 318.7 min 247.1   clk_fast max 233.5 min 162.6
   final cells 86333   utilization_pct 48.86

Sign-off
--------

24 checks passed, among them equiv, rtl (7 of 7 items; 4 of 27,103 points rest on random cycles), gatesim, crossings, routing, DRC, LVS, power and IR. The power run's workload passed on the final netlist from the start that the power run uses, so the failure of signoff-1 is gone.

.. code-block:: text

   FAIL  slack   hold/func/SS: -0.000516 ns, scan_in[5] to g_derotator[2].u_derotator/estimate_4[7]$_DFF_P_/SI
                 hold at TT +1.1 ps, at FF +0.5 ps; setup at SS +107.7 ps
   OPEN  clocks  slew/func/TT: 159.04 ps (at most 60), u_ingress/beat_data[18]$_DFF_P_/CLK; 4 of 8627 pins over
   PASS  power   52.57 mW on the workload at TT (macros 33.1 mW, of which the SRAMs' 3 mW each is an estimate)
   PASS  ir      VDD 1.35% (9.42 mV), VSS 1.52% (10.6 mV), at most 2
   OPEN  record  runs/signoff.csv has no row for pca

Power and IR then failed only on their pending rows, which were removed.

Causes and fixes (commit d49097c)
---------------------------------

- Clock slew. The register at 159 ps hung directly on ``clkbuf_1_0_0_clk_buffered5711_regs``, an upper-level buffer at (52.4, 81.0) um, 100 um from the register at (4.8, 26.7) um. The tree builder had left it out of every cluster. After the tree, register clock pins over 30 um from such a buffer move to the nearest leaf under it. On this placement that moved one pin. The tracking SRAM's clock copy, 41 um from the SRAM and 73 ps at SS, now stands halfway between its leaf and the pin.
- Hold. Restitching by leaf had put the first flop of chain 5 100 um from ``scan_in[5]``, and the routed wire took 15.5 ps of hold slack away, from +15 ps after repair to -0.5 ps. The flops next to the scan ports now keep the chain's ends. Since every corner ended within 1.1 ps of zero, the repairs after the tree and after global routing take 20 ps of margin, which ``flow/cts_repair.tcl`` and ``flow/route_layers.tcl`` set over the 15 ps of ``flow/config.mk``.

Insertion delay, routed: 318.7 ps at SS against 350, 31 ps of margin, although the tree stage's estimate (361.7 ps) failed the bound. Hold buffers: 4,405, against 10,049 in route-2.
