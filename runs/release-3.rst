release-3: the release run of 1.2
=================================

The block was rebuilt by ``make signoff`` on 8 threads in a clean checkout of commit 19e776f with an empty build folder, once, without moving the checkout. The run took 90 minutes, from 19:18 to 20:49. It carries the ECO stage in three sessions with threshold swaps first (L6, L7 in the design review), a hold uncertainty of 36 ps at the estimate SRAMs' clock pins in the repairs before routing, and the shift constraints that hold the scan enable at the scan flops only (L8).

A first start at 814189b was stopped during placement, when the trial of the delay-cell routing (runs/eco-2.rst) showed that a pass of 64 iterations would spend some 45 minutes on markers that do not fall. Commit 19e776f ends each pass after eight iterations, and the run was started again from an empty build. The run's detailed routing was paused once for 1 min 50 s (19:42:32 to 19:44:22) by a process that held it until the trial's session, which needed the same 28 GB, had been stopped. A pause changes nothing in what the router does.

Flow
----

.. code-block:: text

   synth cells 78877 (six SRAMs included)     synth runtime_min 3.1
   place setup_wns_ps_slow 160.5   place utilization_pct 46.89   place runtime_min 9.8
   cts   Found 984 endpoints with hold violations.  Inserted 2293 hold buffers.
   cts   insertion_ps_clk_slow max 317.2   check_insertion_slow PASS (estimate)
   grt   overflow 0   setup_wns_ps_slow 70.3   hold_wns_ps_fast 9.4   Inserted 107 hold buffers.
   route drc_markers 0   route runtime_min 33.4
   eco   before fast setup_wns_ps 248.18 hold_wns_ps 1.74
   eco   hold_classes scan 2 sram 3 functional 1
   eco   swapped_cells 7   delay_cells 0   changed_cells added 0 reconnected 0 swapped 6
   eco   after fast setup_wns_ps 248.18 hold_wns_ps 6.54
   eco   untouched_endpoints 17879 of 26636 largest_hold_change_ps 0.062
   eco   clock_pins 8677 largest_arrival_change_ps 0.054
   eco   slvt_after 27.10% of 79476 standard cells   eco runtime_min 4.7
   final setup_wns_ps_slow 112.5   hold_wns_ps_fast 6.5   final runtime_min 6.4
   final insertion_ps_clk_slow max 281.2   insertion_ps_clk_fast max 205.3

Each stage's elapsed time, from the elapsed-time lines that every log of the stage now ends with (``flow/summary.py``):

.. list-table::
   :header-rows: 1

   * - Stage
     - synth
     - floorplan
     - place
     - scan
     - cts
     - grt
     - route
     - eco
     - final
   * - Minutes
     - 3.1
     - 1.4
     - 9.8
     - 0.8
     - 3.0
     - 5.1
     - 33.4
     - 4.7
     - 6.4

The ECO stage's 4.7 minutes are its three sessions (extraction 0.6, repair 1.7, check 2.1) and fill. The hand-off views and the sign-off run took the rest of the 90 minutes.

The repairs before routing inserted 2,400 hold buffers, 220 more than release-2, for the margin at the estimate SRAMs. The ECO stage then found six endpoints under 5 ps, against 70 in release-2, and none of them on an estimate SRAM:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Class
     - Hold at FF before (ps)
   * - ``g_derotator[2].u_derotator/q_cos_high[10]/SI``
     - scan link
     - 1.74
   * - ``u_tracking_filter/u_tracking_ram/u_macro/wd_in[123]``
     - SRAM input
     - 3.39
   * - ``g_derotator[1].u_derotator/first_1/SI``
     - scan link
     - 3.52
   * - ``u_ingress/tag[2]/D``
     - functional
     - 3.95
   * - ``u_tracking_filter/u_tracking_ram/u_macro/wd_in[117]``
     - SRAM input
     - 4.40
   * - ``u_zc_store/u_sram/u_macro/addr_in[0]``
     - SRAM input
     - 4.77

The swaps were four SDFHx1 LVT to RVT (launching flops), one BUFx2 LVT to RVT and one AO21x2 SLVT to LVT to RVT. They move no wire, so the stage wrote the routed database with its patches and routed nothing. The SLVT share stayed at 27.10%.

Sign-off
--------

``make signoff`` ran the whole sign-off run on the build. Every check that judges the design passed, and the verdict was FAIL only on the stale pending rows and the missing record:

.. code-block:: text

   FAIL  slack        36 of 37 items passed, 134 s
           fail pending/hold/*: nothing fails under the pending row pca:slack:hold/*: remove the row
   FAIL  lvs          7 of 8 items passed, 154 s
   FAIL  routing      6 of 7 items passed, 625 s
   FAIL  drc          3 of 5 items passed, 756 s
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF FAIL pca (not signed off): 23 passed; failed: routing, drc, lvs, slack; open: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The own checks passed in the same run: scan shift through all nine chains, the four-state reset simulation, SLVT share (27.10%), outline, floorplan and scan targets, and clock insertion delay at SS (281.2 ps) and FF (205.3 ps), each against 350 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - release-2
     - release-3
   * - setup WNS, func, SS (ps)
     - +109.2
     - +111.8
   * - hold WNS, func and shift, SS / TT / FF (ps)
     - +28.7 / +17.9 / -0.56
     - +28.2 / +17.6 / +6.5
   * - shift setup WNS at SS (ps)
     - +707.8
     - +707.0
   * - ECO endpoints under 5 ps
     - 70 (68 SRAM inputs)
     - 6 (3 SRAM inputs)
   * - hold buffers before routing / ECO cells
     - 2,180 / 207
     - 2,400 / 0 (6 swaps)
   * - router markers / DRC markers judged
     - 32,429 / 22,028
     - 0 / 0
   * - clock-pin slew at TT (ps)
     - 49.6
     - 49.5
   * - IR drop VDD / VSS
     - 1.37% / 0.99%
     - 1.34% / 0.97%
   * - power on the workload at TT (mW)
     - 52.4
     - 52.4
   * - SLVT share
     - 27.1%
     - 27.10%

Shift mode now holds the scan enable at the 8,651 scan flops and leaves ``scan_en`` free into the 20 clock gates. Counted by OpenSTA with the kit's Liberty on release-2's final database, the shift mode timed 1,184 setup and 1,179 hold endpoints with the old constraints, 533 of the 8,651 scan inputs among them, and 18,023 and 18,017 with the new ones, every scan input included (func: 18,003 and 17,997). Sign-off's own Liberty already passes the clock through the gates: run on release-2's final database with the new constraints (``--only sdc,constrained,exceptions,slack,clocks``), its hold count in shift went from 17,886 to 17,906 endpoints, the 20 clock gates' test enables, and sdc, constrained, exceptions and clocks passed.

Records and verdict
-------------------

The pending rows under which nothing failed were removed in commit 5018e40. With the checkout moved to that commit (only ``signoff/pending`` differs from 19e776f, so the build stands), ``signoff run signoff/pca.toml --record`` on the same build wrote the 15 main figures to ``runs/signoff.csv`` and failed only on the record row itself, which commit 41b3ea9 removes together with the recorded file. ``signoff run signoff/pca.toml --release`` on the same build at 41b3ea9 then gave the release verdict:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 129 s
   PASS  routing      6 of 6 items passed, 506 s
   PASS  drc          3 of 3 items passed, 729 s
   PASS  lvs          7 of 7 items passed, 162 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pca: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The hand-off views of the integration notes were made by ``make handoff`` inside the same ``make signoff`` and passed ``scripts/check_handoff.py`` (14 views).
