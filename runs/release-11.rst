release-11: release run of release 2.0
======================================

``make signoff`` ran in a clean checkout of commit 9294aec with an empty build folder, on 8 threads, from 10:34 to 13:35 UTC (3 h 01 min). The commit is release 1.5.1's RTL and flow with ``clk`` at 833 ps (the grade's constraints, synthesis period, bench clock and goals), and the run is also the trial of release 2.0 (run trial-3), whose placed, tree, global-route and routed databases were read while it went on. The trial called for no RTL change, so the build served as the release run.

``make signoff`` gave SIGNOFF FAIL with 27 checks passed, failed only in the record check (not applicable: lock, frozen, antenna, rebuilt, levels, faults), because ``runs/signoff.csv`` still held release 1.5.1's figures at 1.0 ns: ``period_ns`` and ``max_delays_ns`` 0.833 against 1, ``power_mw`` 56.385 against 50.532 and ``setup_slack_ns`` 0.019 against 0.053. The own checks passed: scan shift through all nine chains, the four-state reset check, SLVT 7.13% without the spares, outline, floorplan, and clock insertion at most 288.3 ps at SS and 200.1 ps at FF. ``signoff run --record`` on the same build, from 13:35 to 13:56, gave SIGNOFF PASS with 27 checks passed (not applicable: lock, frozen, antenna, rebuilt, levels, faults, record) and wrote the grade's 16 figures to ``runs/signoff.csv``. ``signoff run --release`` on the same build at commit 2517050, which holds this record's first version, from 13:59 to 14:18, gave SIGNOFF PASS with 28 checks passed (not applicable: lock, frozen, antenna, rebuilt, levels, faults), the record check included. Release 2.0 is signed off.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - From
     - Time
   * - synthesis
     - 10:34
     - 4.4 min
   * - floorplan
     - 10:38
     - 2.1 min
   * - placement and scan stitching
     - 10:40
     - 15.0 min
   * - clock tree
     - 10:55
     - 5.0 min
   * - global route
     - 11:00
     - 7.8 min
   * - detailed route
     - 11:08
     - 53.8 min
   * - ECO stage: extraction, recovery (878 s), new extraction and check, fill
     - 12:02
     - 25.6 min
   * - final
     - 12:28
     - 11.7 min (setup at SS +18.7 ps, hold at FF +5.4 ps)
   * - hand-off: views, comparisons, two-instance top, check_handoff
     - 12:40
     - 31.5 min
   * - pictures, sign-off, own checks
     - 13:11
     - 24.3 min

A CI dry run (1,626 s) shared the machine with global route and the first half of detailed route, and the trial's own readings (``scripts/trial_paths.tcl``, four sessions) with placement, the tree and the ECO stage.

The grade against release 1.5.1
-------------------------------

Sign-off figures of release-11 and of release-10 (release 1.5.1, whose layout is release-9's):

.. list-table::
   :header-rows: 1

   * - Figure
     - release-10, 1.0 ns
     - release-11, 833 ps
   * - setup at SS, TT, FF, mode func (ps)
     - +53.0, +182.1, +248.3
     - +19.1, +90.8, +116.6
   * - hold at SS, TT, FF, both modes (ps)
     - +36.4, +21.0, +7.8
     - +34.0, +19.2, +5.4
   * - setup at SS, mode shift (ps)
     - +693.4
     - +530.8
   * - max delay bound (crossings, resets)
     - 1.0 ns
     - 833 ps
   * - clock-pin slew at TT (ps)
     - 45.8
     - 50.7
   * - clock latency, skew at the port registers (ps)
     - 236.0, 49.3
     - 232.4, 52.5
   * - placed cells
     - 80,902
     - 81,221
   * - cell area (um2), utilization
     - 10,853.7, 48.7%
     - 10,881.4, 48.8%
   * - wire (um), vias
     - 371,224, 781,934
     - 372,458, 783,297
   * - SLVT without spares: routed before recovery, final
     - 26.46%, 1.73%
     - 26.35%, 7.13%
   * - power on the workload (mW)
     - 50.53
     - 56.39
   * - of it SRAMs, an estimate (mW)
     - 33.09
     - 35.79
   * - of it clock (mW)
     - 4.40
     - 5.09
   * - of it leakage (mW)
     - 0.82
     - 0.87
   * - workload window (ns)
     - 79,884.37
     - 68,908.37
   * - standard cells' energy over the workload (nJ)
     - 1,393.7
     - 1,418.9 (goal at most 1,494.6)
   * - static IR drop on VDD (%)
     - 1.24
     - 1.63
   * - DRC, LVS, routing
     - pass
     - pass

The workload runs at 833 ps, so the window is 13.7% shorter and the standard cells' power (20.59 against 17.45 mW) and the SRAMs' estimate rise with the frequency. The SRAM estimate stays 6 x 3 mW plus what their views charge on every clock edge, which grows with the number of edges in the window.

RTL changes
-----------

None. The trial (run trial-3) found no failing endpoint after the tree, at global route (+0.5 ps at SS) or on the routed database (+19.26 ps), and its path classes kept their room: the accumulator loops at least +154.5 ps at global route and the SRAM paths at least +239.1 ps. Bench, coverage, mutants, gate-level simulation and sign-off's RTL against netlist check ran again on this build and passed (16 of 16 bench items, 24 of 24 gate-level items, mutants 96.7% and 85.0% in the control logic with the four survivors listed before, 99.8% of lines and branches).

Recovery
--------

``5_2_eco.txt``: routed setup at SS +19.26 ps before the stage, 27,952 threshold swaps in 878 s (SLVT to RVT 9,055, LVT to RVT 12,684, SLVT to LVT 6,213), no resize, no hold repair needed (no endpoint under 5 ps at any corner), 0 recovered cells under the 50 ps floor in the recovery's timing and 0 of 27,952 after the stage's new extraction. SLVT fell from 26.35% to 7.13% of the cells without spares. Setup at SS by endpoint, before and after:

.. list-table::
   :header-rows: 1

   * - Slack at SS (ps)
     - under 0
     - 0 to 25
     - 25 to 50
     - 50 to 75
     - 75 to 100
     - 100 to 150
     - 150 to 200
     - 200 to 300
     - 300 or more
   * - before
     - 0
     - 5
     - 163
     - 207
     - 320
     - 877
     - 1,303
     - 2,254
     - 12,958
   * - after
     - 0
     - 7
     - 160
     - 1,241
     - 844
     - 1,546
     - 1,137
     - 1,474
     - 11,678

Fewer cells were recovered than in release 1.5 (33,277), because 168 endpoints start under the floor and hold their paths' cells, and more SLVT stays on the paths between 50 and 75 ps.

Worst paths
-----------

The worst setup path at SS runs from ``m_axis_tready`` through its input buffer, a hold buffer and four gates to ``u_result_egress/count[0]`` (+19.1 ps), beside the despread-lane sums launched by ``u_zc_store/half`` (+20.0 ps) and the CORDIC's stage paths (+21.2 ps). The worst hold path at FF is a scan link into ``u_estimate_buffer/address[30]`` (+5.4 ps).

Timing views
------------

``write_views`` bounded ``rst_n`` at 762.8 ps and ``hresetn`` at 748.7 ps. All six comparisons with flat timing passed, every figure within 0.01 ps and no arc missing:

.. code-block:: text

   compare_views: slow func input setup: 177 ports, view minus flat from -0.0 to 0.0 ps
   compare_views: slow func rst_n bound 762.8 ps against signoff 762.9 ps
   compare_views: slow func hresetn bound 748.7 ps against signoff 748.8 ps
   compare_views: slow func: 0 unsafe differences beyond 5.0 ps or missing arcs, 0 view arcs without a flat path
   compare_views: fast shift input setup: 178 ports, view minus flat from -0.0 to 0.0 ps
   compare_views: fast shift: 0 unsafe differences beyond 5.0 ps or missing arcs, 0 view arcs without a flat path

The two-instance top, with the neighbours on an 833 ps clock in mode func:

.. code-block:: text

   two_instance_top: SS func setup, inputs: 354 pins, views minus flat -7.0 to +0.1 ps, worst slack views 290.6, flat 295.6 ps
   two_instance_top: SS func hold, inputs: 354 pins, views minus flat -103.0 to -0.2 ps, worst slack views 125.8, flat 128.3 ps
   two_instance_top: SS func hold, outputs: 222 pins, views minus flat -0.0 to +0.0 ps, worst slack views 42.7, flat 42.7 ps
   two_instance_top: SS func bound, inputs: 4 pins, views minus flat -15.9 to -13.5 ps, worst slack views 672.0, flat 685.5 ps
   two_instance_top: FF func hold, outputs: 222 pins, views minus flat -0.0 to +0.0 ps, worst slack views 9.0, flat 9.0 ps
   two_instance_top: FF func bound, inputs: 4 pins, views minus flat -50.2 to -42.3 ps, worst slack views 712.0, flat 762.2 ps
   two_instance_top: FF func capture clock 22 ps late: hold misses flat 126, views 126
   two_instance_top: PASS

check_handoff passed on the 27 views (the notes are in the integration notes, section Views). ``scan_en`` reaches the scan enables 49.9 to 1,839.7 ps after the port at SS and 31.6 to 1,353.7 ps at FF (``scan_en_arrival.csv``).

Base view
---------

``scripts/base_view.py`` on this build's ``6_final.odb`` wrote ``signoff/base_view_2_0.txt`` (210,769 instances, 6,177,431 shapes on 17 layers), release 2.0's base view for a metal fix on its release commit 2517050 or on 9294aec, which builds the same layout. Release 1.5's view, ``signoff/base_view_1_5.txt``, stays for the 1.0 GHz grade.

Not run
-------

``tests/cases/views_bad/run.sh`` on this build's hand-off, after the ``--release`` run, failed as it must: each of the six planted views failed the comparison with its own line, check_handoff failed on the set with one library short of an arc, and the two-instance top on views with FF func early outputs 30 ps late reported that the views miss all 126 of the hold misses. The rest of ``make bad-inputs`` was not run on this build. The two-instance top was not run at TT, the error probes of run views-1 were not repeated on release 2.0's views, and no metal revision was built, so sign-off's rebuilt check had nothing to judge.
