release-5: the release run of 1.3
=================================

The block was rebuilt by ``make signoff`` on 8 threads in a clean checkout of commit 572219d with an empty build folder, once, without stopping it and without moving the checkout. The run took 2 h 7 min, from 04:22 to 06:29. It carries the spare islands (runs spares-1 and release-4), the ``scan_en`` port buffer ahead of the repair after placement (design review L10) and the ECO report that counts the registers under a changed clock net as touched.

Flow
----

.. code-block:: text

   synth cells 78877 (six SRAMs included)     synth runtime_min 3.1
   place spares 136 spare islands of 13 cells, 200.3 um2, 1.92% of the standard-cell area
   place setup_wns_ps_slow 160.2   place utilization_pct 47.48   place runtime_min 10.2
   cts   Inserted 2283 hold buffers.   insertion_ps_clk_slow max 313.8   check_insertion_slow PASS (estimate)
   grt   overflow 0   setup_wns_ps_slow 70.9   hold_wns_ps_fast 12.0   Inserted 64 hold buffers.
   route drc_markers 0   route runtime_min 35.7
   eco   split clkbuf_leaf_71_u_cordic\/gated_clk BUFx12f_ASAP7_75t_SL sinks 24 -> 12 + 12 on eco_clock_split_1
   eco   hold_endpoints 3 (scan 1 functional 1 sram 1)   swapped_cells 3   delay_cells 0
   eco   route pass 1 nets 3 local_guides 0 markers 0 kept_markers 113 freed 0
   eco   after fast setup_wns_ps 243.13 hold_wns_ps 5.49
   eco   untouched_endpoints 8600 of 26772 largest_hold_change_ps 0.605
   eco   clock_pins 4648 largest_arrival_change_ps 0.036
   eco   clock_pins_under_changes 4165 largest_arrival_change_ps 15.525
   eco   slvt_after 26.74% of 80608 standard cells, 27.34% of 78840 without spares   eco runtime_min 31.2
   final setup_wns_ps_slow 106.3   hold_wns_ps_fast 5.5   final runtime_min 7.2
   final insertion_ps_clk_slow max 279.4   insertion_ps_clk_fast max 193.5

The hand-off views, the picture, the sign-off run and the own checks took the last 22 minutes.

ECO stage
---------

The stage ran two of its paths. A leaf of the CORDIC's gated clock had a sink over 55 ps of slew at TT, and its far 12 of 24 sinks moved to a copy of the leaf buffer. Three endpoints under 5 ps at FF, a scan link (``u_estimate_buffer/read_data[7]``, 3.44 ps), a functional path and a tracking-SRAM input, were repaired by three swaps of launching flops from LVT to RVT. No delay cell was needed, so the delay-cell path still rests on the trial of run eco-2 alone. The split's three clock nets were routed in one pass of the detailed router with every other net keeping its wires, which left no marker on a routed net and 113 markers between kept clock wires and the rails (104 in eco-2, 105 in release-4), which sign-off's routing and DRC pass. The registers under the split leaf saw their clock move by up to 15.5 ps, and the stage timed them again with the rest: hold at FF ended at +5.49 ps.

Sign-off
--------

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 160 s
   PASS  slack        36 of 36 items passed, 165 s
   PASS  lvs          7 of 7 items passed, 263 s
   PASS  routing      6 of 6 items passed, 726 s
   PASS  rtl          7 of 7 items passed, 727 s
   PASS  drc          3 of 3 items passed, 957 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pca: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The record check passed in this run against release-3's figures, which lie within 2% of these. ``signoff run signoff/pca.toml --record --out build/signoff/record`` on the same build, started when the whole run's own sign-off step began, then wrote the new main figures to ``runs/signoff.csv`` (commit fe1d55e), and ``signoff run signoff/pca.toml --release --out build/signoff/release`` on the same build at that commit gave the release verdict:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 156 s
   PASS  slack        36 of 36 items passed, 159 s
   PASS  lvs          7 of 7 items passed, 238 s
   PASS  routing      6 of 6 items passed, 610 s
   PASS  drc          3 of 3 items passed, 828 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pca: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The own checks passed in the same run: scan shift through all nine chains, the four-state reset simulation, SLVT share (27.34% without the spares, 26.74% with them), outline, floorplan, scan and spare targets, and clock insertion delay at SS (279.4 ps) and FF (193.5 ps) against 350 ps. ``make handoff`` inside the run built 16 views, the spare list and the ``scan_en`` table among them, and ``scripts/check_handoff.py`` passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - release-3
     - release-5
   * - setup WNS, func, SS (ps)
     - +111.8
     - +106.6
   * - hold WNS, SS / TT / FF (ps)
     - +28.2 / +17.6 / +6.5
     - +22.1 / +13.5 / +5.5
   * - shift setup WNS at SS (ps)
     - +707.0
     - +704.0
   * - placed cells (sign-off's count) / with taps
     - 79,476 / 83,610
     - 80,608 / 84,742
   * - cell area (um2) / routed utilization
     - 10,695.6 / 48.3%
     - 10,870.2 / 48.8%
   * - hold buffers before routing / ECO changes
     - 2,400 / 7 swaps
     - 2,347 / 3 swaps and a leaf split
   * - clock buffers / clock-pin slew at TT (ps)
     - 582 / 49.5
     - 589 / 51.9
   * - clock power / total power at TT (mW)
     - 4.92 / 52.4
     - 5.24 / 52.9
   * - IR drop VDD / VSS
     - 1.34% / 0.97%
     - 1.35% / 0.91%
   * - SLVT share without / with spares
     - 27.10% (no spares)
     - 27.34% / 26.74%
   * - largest distance to a spare of each type (um)
     - no spares
     - 16.44 to 16.74
   * - wire length (um)
     - 365,365
     - 366,180

SLVT without the spares rose from 27.10% to 27.34% of the cells, since the repairs of the new placement chose other cells. It stays under the 28% limit with 0.66 points to spare.
