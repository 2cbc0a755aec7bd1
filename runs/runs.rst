Runs
====

Each row is one run of the flow on the full design. Slack is at the slow corner (SS, 0.63 V, 100 C) with the 5% derates and the uncertainty of the functional SDC. Before the clock tree, clocks are ideal and hold is not repaired, so the hold column of those rows is for information only. Overflow is the last global-placement overflow until a global route exists. Cells count every placed standard cell, taps and buffers included, without fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Utilization
     - Record
   * - place-1
     - a52edd5
     - detailed placement
     - +89.6
     - 0
     - -17.7 (fast, ideal clocks)
     - 0.0998 (placement)
     - not routed
     - 80,763
     - 47.3%
     - place-1.rst
   * - place-2
     - 5776700
     - detailed placement
     - +89.6
     - 0
     - -17.7 (fast, ideal clocks)
     - 0.0998 (placement)
     - not routed
     - 80,763
     - 47.3%
     - same figures as place-1, from a fresh build
   * - cts-1
     - e0ad8c2
     - clock tree
     - +50.8
     - 0
     - +19.5 (fast)
     - not routed
     - not routed
     - 92,269
     - 50.2%
     - route-1.rst
   * - route-1
     - e0ad8c2
     - final (routed, GDS)
     - +46.6
     - 0
     - +8.0 (fast), +21.4 (slow)
     - 0 (global route)
     - 0
     - 92,582
     - 50.3%
     - route-1.rst
   * - signoff-1
     - 16338be (RTL), e0ad8c2 (flow)
     - whole sign-off run
     - +46.6
     - 0
     - +7.5
     - 0 (global route)
     - 0
     - 92,582
     - 50.3%
     - signoff-1.rst
   * - route-2
     - c7e59f2
     - clock tree (run not finished)
     - +73.6 (placement)
     - 0
     - +19.7 (fast, after the tree)
     - 0.0997 (placement)
     - not routed
     - 91,071
     - 49.8%
     - route-2.rst
   * - cts-2
     - 7e2edcc (RTL), 9bf89f8 (flow)
     - clock tree, trials on route-2's placement
     - +30.3
     - 0
     - +15.0 (fast, after the tree)
     - not routed
     - not routed
     - 85,400
     - 48.7%
     - cts-2.rst
   * - route-3
     - 12bed1a (RTL), 47c520d (flow)
     - final (routed, GDS)
     - +106.4
     - 0
     - -1.8 (slow), +0.5 (fast)
     - 0 (global route)
     - 0
     - 86,333
     - 48.9%
     - route-3.rst
   * - signoff-2
     - 12bed1a (RTL), 47c520d (flow)
     - whole sign-off run on route-3
     - +107.7
     - 0
     - -0.5 (SS)
     - 0 (global route)
     - 0
     - 86,333
     - 48.9%
     - route-3.rst
   * - release-1
     - d49097c (flow), 41c9832 (verdict)
     - whole sign-off run from an empty build, --release
     - +88.1
     - 0
     - -3.0 (FF), 1 endpoint
     - 0 (global route)
     - 0
     - 88,953
     - 49.4%
     - release-1.rst
   * - eco-1
     - ac67074, 951a7a5 (flow) on release-1's database
     - ECO stage trial, routing stopped in the third pass
     - +87.7 (stage's extraction)
     - 0
     - -3.76 (fast, before the stage)
     - 0 (global route)
     - 2,077 (second pass, stopped)
     - 88,953
     - 49.4%
     - eco-1.rst
   * - release-2
     - 951a7a5, resumed at d612c5a from the ECO stage; 1073cee (verdict)
     - whole sign-off run from an empty build, --release
     - +109.2
     - 0
     - -0.56 (FF), 1 endpoint
     - 0 (global route)
     - 32,429 (no patches in the ECO database)
     - 83,598
     - 48.3%
     - release-2.rst
   * - eco-2
     - c6ec7ef to 19e776f (flow) on release-2's routed database
     - ECO stage: swaps alone, then fill, final and signoff routing, drc, lvs; delay cells routed alone (trial)
     - +106.9 (stage's extraction)
     - 0
     - +5.16 (fast, after the swaps)
     - 0 (global route)
     - 0 (signoff routing, drc, lvs pass)
     - 83,385
     - 48.3%
     - eco-2.rst
   * - release-3
     - 19e776f; 5018e40 (--record), 41b3ea9 (--release)
     - whole sign-off run from an empty build, --record, --release
     - +111.8
     - 0
     - +6.5 (FF)
     - 0 (global route)
     - 0
     - 83,610
     - 48.3%
     - release-3.rst
   * - spares-1
     - c71cf33
     - global route with the spare islands; continued to the ECO stage, whose routing was stopped by the memory limit
     - +93.0 (global route)
     - 0
     - +12.0 (fast, global route)
     - 0 (global route)
     - 0 (detailed route)
     - 85,368
     - 48.9%
     - spares-1.rst
   * - release-4
     - 6e2618b
     - whole sign-off run from an empty build; failed electrical (scan_en port buffer)
     - +104.2
     - 0
     - +5.5 (FF)
     - 0 (global route)
     - 0
     - 85,369
     - 48.9%
     - release-4.rst
   * - release-5
     - 572219d; fe1d55e (--record, --release)
     - whole sign-off run from an empty build, --record, --release
     - +106.6
     - 0
     - +5.5 (FF)
     - 0 (global route)
     - 0
     - 84,742
     - 48.8%
     - release-5.rst
   * - metal-1
     - 754d9ef to a973841
     - trials of the metal revision: sign-off's frozen, rtl, slack, routing, DRC and LVS checks on the patched database; routing in rounds; keeping V4 and M5 (route stage failed); the rounds loop failing with one round
     - +105.9 (earlier patch)
     - 0
     - +5.5 (FF)
     - none (patch only)
     - 28 corner spacing (earlier patch)
     - 84,742
     - 48.8%
     - metal-1.rst
   * - release-6
     - 754d9ef; 442b172 (--record, --release)
     - whole sign-off run from an empty build: base of 572219d rebuilt, metal revision 1.4, --record, --release
     - +62.3
     - 0
     - +5.5 (FF)
     - none (patch only)
     - 13 corner spacing
     - 84,742
     - 48.8%
     - release-6.rst
   * - base-make
     - 0c3fabb
     - make base with this tree's variables on a finished base: stamps and base view unchanged
     - 
     - 
     - 
     - none (base only)
     - 
     - 
     - 
     - base-make.rst
   * - release-7
     - a973841; b072dff (--record, --release)
     - whole sign-off run from an empty build: base of 572219d rebuilt, metal revision 1.4 routed in three rounds, --record, --release
     - +59.2
     - 0
     - +5.5 (FF)
     - none (patch only)
     - 0
     - 84,742
     - 48.8%
     - release-7.rst
   * - power-1
     - 5e3308e (scripts only)
     - no flow run: standard-cell power of release-7's sign-off build by class
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 80,608 (sign-off's count)
     - n/a
     - power-1.rst
   * - trial-1
     - 936096c with the tree and hold levers of 925d4d8 uncommitted; its ECO stage ran the recovery of 925d4d8 without the change to later routing passes
     - ECO stage: recovery done, stopped in its second routing pass (DRT-1231); sign-off's power on the routed database before the ECO stage
     - +93.65 (routed), +53.01 (after recovery)
     - 0
     - -2.62 (FF, routed), +8.94 (FF, after recovery)
     - 0
     - 2 markers after the first ECO pass
     - 80,902
     - 48.7% (tree)
     - trial-1.rst
   * - release-8
     - 925d4d8
     - release run of release 1.5, final and sign-off: SIGNOFF FAIL (make signoff 27 passed, --record 26 passed), failed electrical (45 pins over 320 ps slew at SS)
     - +36.4 (sign-off), +53.01 (after recovery)
     - 0
     - +9.1 (FF, sign-off)
     - 0
     - 0 in sign-off (the ECO stage's router kept reporting 2 M2 shorts)
     - 80,902
     - 48.7% (tree)
     - release-8.rst
   * - trial-2
     - 5c32684 on release-8's routed database
     - ECO stage (threshold recovery only, slew guard), final, sign-off's slack, electrical, power and clocks: electrical passed but for the stale pending row
     - +53.0 (sign-off)
     - 0
     - +7.8 (FF, sign-off)
     - 0
     - not run (no net routed again)
     - 80,902
     - 48.7% (tree)
     - trial-2.rst
   * - release-9
     - 5c32684 (``--release`` at 2adf8fe)
     - release run of release 1.5, final and sign-off: SIGNOFF PASS, 28 passed
     - +53.0 (sign-off)
     - 0
     - +7.8 (FF, sign-off)
     - 0
     - 0
     - 80,902
     - 48.7% (routed)
     - release-9.rst
   * - views-1
     - 8f32710 on release-9's routed database
     - hand-off of release 1.5.1's views: six comparisons with flat timing and the two-instance top passed
     - +53.0 (release-9's sign-off)
     - 0
     - +7.8 (FF, release-9's sign-off)
     - 0
     - not run (layout of release-9)
     - 80,902
     - 48.7% (routed)
     - views-1.rst
   * - release-10
     - 8f32710 (``--release`` at 1cc9391)
     - release run of release 1.5.1, final, hand-off with the new views and sign-off: SIGNOFF PASS, 28 passed; layout equal to release-9's
     - +53.0 (sign-off)
     - 0
     - +7.8 (FF, sign-off)
     - 0
     - 0
     - 80,902
     - 48.7% (routed)
     - release-10.rst
   * - trial-3
     - 9294aec
     - release 1.5.1's RTL and flow at 833 ps, read at placement, after the tree, at global route and routed before the ECO stage (the same build as release-11)
     - +0.5 (global route), +19.26 (routed, ECO stage's extraction)
     - 0
     - -0.04 (FF, routed before the ECO stage)
     - 0 (global route)
     - 0
     - 85,355 (global route)
     - 48.8% (global route)
     - trial-3.rst
   * - release-11
     - 9294aec (``--release`` at 2517050)
     - release run of release 2.0 at 833 ps, final, hand-off and sign-off: SIGNOFF FAIL on the record alone; ``--record`` SIGNOFF PASS, 27 passed; ``--release`` SIGNOFF PASS, 28 passed; ``--release`` SIGNOFF PASS, 28 passed
     - +19.1 (sign-off)
     - 0
     - +5.4 (FF, sign-off)
     - 0
     - 0
     - 81,221
     - 48.8% (routed)
     - release-11.rst
   * - trial-4, first attempt
     - a35e178
     - compact derivative at 833 ps: global route, stopped in detailed routing by the gate (one endpoint under 0 ps)
     - -14.7 (global route)
     - -14.7
     - +31.2 (SS, global route)
     - 0
     - not routed
     - 84,156
     - 65.7%
     - trial-4.rst
   * - trial-4, second attempt
     - 4ebd791
     - compact derivative: ingress port buffers at their pins and a 5 ps repair margin; global route +5.1 ps, routed +9.8 ps before the ECO stage, a gap of 4.7 ps
     - +9.8 (routed, before the ECO stage)
     - 0
     - +20.1 (SS, routed)
     - 0
     - 0
     - 84,164
     - 65.7%
     - trial-4.rst
   * - release-12
     - 4ebd791 (``--release`` at e24b7c3)
     - release run of release 3.0, the compact derivative, final, hand-off and sign-off: SIGNOFF FAIL on the record alone; ``--record`` SIGNOFF PASS, 27 passed; ``--release`` SIGNOFF PASS, 28 passed
     - +7.7 (sign-off)
     - 0
     - +5.5 (FF, sign-off)
     - 0
     - 0
     - 80,782
     - 65.7% (routed)
     - release-12.rst
   * - rebuild-1
     - 4ebd791
     - release 2.0 rebuilt by ``make final`` at 8 threads: base view equal to ``signoff/base_view_2_0.txt``
     - +18.7 (flow's final report)
     - 0
     - +5.4 (FF, flow's final report)
     - 0
     - 0
     - 85,355
     - 48.8%
     - release-12.rst
   * - planted-1
     - 844ac99
     - sign-off's bench on a slice wrapper with one chip enable tied low: 0 of 12 runs passed, as it must
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - planted-1.rst
   * - trial-5, first attempt
     - 009f624
     - 32-bit memory set at 833 ps: global route with one endpoint under 0 ps, stopped in the stage's congestion map
     - -0.1 (global route)
     - -0.1
     - +35.1 (SS, global route)
     - 0
     - not routed
     - 86,856
     - 49.0%
     - trial-5.rst
   * - trial-5, second attempt
     - 37e9e5b
     - ingress port buffers at their pins and a 5 ps repair margin: global route with one endpoint under 0 ps (``m_axis_tready``), stopped by the gate
     - -2.1 (global route)
     - -2.1
     - +33.1 (SS, global route)
     - 0
     - not routed
     - 86,833
     - 49.0%
     - trial-5.rst
   * - trial-5, third attempt
     - 92ebb56
     - ``m_axis_tready``'s port buffer as BUFx6f: global route +2.3 ps, routed +18.0 ps before the ECO stage (gap 15.7 ps); sign-off FAIL on four M4 router markers at the stacked slices, max slew (335.3 ps at SS) and the record
     - +16.8 (sign-off, SS)
     - 0
     - +9.1 (FF, sign-off)
     - 0
     - 4
     - 81,379
     - 49.0%
     - trial-5.rst
   * - trial-5, fourth attempt
     - 52d0df4
     - stacked slices 0.48 um apart: global route +7.6 ps; detailed route killed for lack of memory beside the third attempt's sign-off, started again on the same build and ended with no marker; ECO stage run, no sign-off
     - +26.4 (ECO stage, SS)
     - 0
     - +7.2 (FF, ECO stage)
     - 0
     - 0
     - not measured
     - not measured
     - trial-5.rst
   * - rebuild-2
     - 009f624
     - releases 2.0 and 3.0 rebuilt after the scripts took the SRAMs by query: base views equal to ``signoff/base_view_2_0.txt`` and ``signoff/base_view_3_0.txt``
     - +18.7 and +8.9 (flow's final reports)
     - 0
     - +5.4 and +5.5 (FF, flow's final reports)
     - 0
     - 0
     - 85,355 and 84,164
     - 48.8% and 65.7%
     - rebuild-2.rst
   * - rebuild-3
     - ad1ced7
     - releases 2.0 and 3.0 placed at the stack-gap change: floorplan and detailed placement equal to rebuild-2's (``scripts/database_digest.py``), later stages' scripts unchanged but for the pictures
     - not routed
     - not routed
     - not routed
     - not routed
     - not routed
     - 82,493 and 81,086 (placed)
     - not measured
     - rebuild-3.rst
   * - release-13
     - ad1ced7
     - release 4.0, the 32-bit memory set: global route +5.2 ps, routed +27.8 ps before the ECO stage (gap 22.6 ps); make signoff FAIL on the record alone, then --record and --release (release-13.rst)
     - +28.9 (sign-off, SS)
     - 0
     - +7.5 (FF, sign-off)
     - 0
     - 0
     - 81,477
     - 49.0%
     - release-13.rst
   * - release-14, default
     - 6dd9b4c
     - release 2.1, the two-lane RTL: netlist equal to 190797e's, base view equal to release 2.0's; make signoff PASS with the record check (release-14.rst)
     - +19.05 (sign-off, SS)
     - 0
     - +5.42 (FF, sign-off)
     - 0
     - 0
     - 81,221
     - 48.8%
     - release-14.rst
   * - release-14, sram32
     - 6dd9b4c
     - release 4.1, the two-lane RTL on the 32-bit memory set: netlist equal to 190797e's, base view equal to release 4.0's; make signoff PASS with the record check (release-14.rst)
     - +28.9 (sign-off, SS)
     - 0
     - +7.52 (FF, sign-off)
     - 0
     - 0
     - 81,477
     - 49.0%
     - release-14.rst
   * - release-14, compact
     - 6dd9b4c
     - release 3.1, the two-lane RTL on the compact derivative: base view equal to release 3.0's; make signoff PASS with the record check (release-14.rst)
     - +7.7 (sign-off, SS)
     - 0
     - +5.55 (FF, sign-off)
     - 0
     - 0
     - 80,782
     - 65.7%
     - release-14.rst
