release-12: release 3.0, the compact derivative
===============================================

The release run was ``make signoff VARIANT=compact`` in a clean checkout of commit 4ebd791 with an empty build, on 8 threads, from 16:07:56 to 18:09:06 UTC (2 h 01 min). It is the second attempt of run trial-4 (runs/trial-4.rst), which met the gate before detailed routing and went on to the ECO stage, the hand-off and sign-off. ``signoff run signoff/pca_compact.toml --record`` and then ``--release`` followed on the same build, the second at commit e24b7c3, which holds these records. ``make bad-inputs VARIANT=compact`` ran beside them on the same build.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``make signoff VARIANT=compact`` at 4ebd791
     - SIGNOFF FAIL, 27 passed, failed only record (``runs/signoff.csv has no row for pca_compact``); not applicable: lock, frozen, antenna, rebuilt, levels, faults. Own checks all PASS.
   * - ``--record`` on the same build
     - SIGNOFF PASS, 27 passed (18:10 to 18:22); 16 figures written under ``pca_compact`` to ``runs/signoff.csv``; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   * - ``--release`` on the same build at e24b7c3, which holds these records
     - SIGNOFF PASS, 28 passed (18:23 to 18:35); not applicable: lock, frozen, antenna, rebuilt, levels, faults

The own checks (``scripts/own_checks.sh`` with ``PCA_VARIANT=compact``): scan shift through all nine chains, the four-state reset check, SLVT 8.79% of the cells without spares (8.65% with them), the outline at 61.73% against the derivative's 62.1%, the floorplan check, and insertion delay at most 273.2 ps at SS (``spare_096_ff0/CLK``) and 181.9 ps at FF, all PASS. The outline and floorplan checks with the compact's settings fail on release-11's final database (its die and core differ from the settings, and it starts at 45.68% and 45.97% against 62.1%), and with the default's settings they pass on run rebuild-1 at 45.68%.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - release-12 (min)
     - release-11 (min)
   * - synthesis (the default's, then copied to the variant)
     - 3.0
     - 4.4
   * - floorplan
     - 1.4
     - 2.0
   * - placement
     - 8.7
     - 13.7
   * - scan stitching
     - 0.8
     - 1.2
   * - clock tree
     - 3.3
     - 5.0
   * - global route
     - 5.3
     - 7.6
   * - detailed route
     - 38.0
     - 53.8
   * - ECO stage
     - 16.9
     - 25.6
   * - final
     - 5.9
     - 10.9
   * - hand-off and sign-off
     - 37
     - not split

The hand-off (views, their comparison, the two-instance top) ran from 17:32 to 17:55 and sign-off from 17:55 to 18:09. Release-11 ran beside its trial's path readings and a CI dry run, so its stage times are longer for part of the run.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - release-12 (3.0, compact)
     - release-11 (2.0)
   * - die, core (um2)
     - 26,902, 25,194
     - 36,028, 34,048
   * - utilization routed (cells and SRAMs over the core)
     - 65.7%
     - 48.8%
   * - placed cells (sign-off's count), standard-cell area
     - 80,782, 10,830 um2
     - 81,221, 10,881 um2
   * - spare islands, their area at placement
     - 101, 1.42%
     - 136, 1.90%
   * - signal wire, vias
     - 354,455 um, 786,084
     - 372,458 um, 783,297
   * - setup at SS, TT, FF (mode func)
     - +7.7, +68.7, +96.6 ps
     - +19.1, +90.8, +116.6 ps
   * - hold at SS, TT, FF (both modes)
     - +32.0, +18.6, +5.5 ps
     - +34.0, +19.2, +5.4 ps
   * - SLVT share, routed before recovery and final (without spares)
     - 26.37%, 8.79%
     - 26.35%, 7.13%
   * - recovered cells, under the 50 ps floor
     - 26,121, 0
     - 27,952, 0
   * - power on the workload at TT, of it clock and SRAMs
     - 56.30, 4.98, 35.79 mW
     - 56.39, 5.09, 35.79 mW
   * - standard cells' energy over 68,908.37 ns
     - 1,412.9 nJ (20.50 mW)
     - 1,418.9 nJ (20.59 mW)
   * - static IR drop, VDD and VSS
     - 0.72% (5.04 mV), 0.72% (5.06 mV)
     - 1.63%, 1.00%
   * - insertion delay at SS and FF (own check)
     - 273.2, 181.9 ps
     - 288.3, 200.1 ps
   * - clock-pin slew at TT, max slew at SS
     - 52.0 ps, 314.2 ps
     - 50.7 ps, 306.0 ps
   * - port skew at SS (``clk`` port registers)
     - 20.1 ps
     - 24.6 ps

The worst setup path at SS is ``m_axis_tready`` into the egress output register ``m_axis_tdata[33]`` (+7.7 ps), the class that was worst at global route and routed (runs/trial-4.rst). The worst output path is ``s_axis_tready`` (+39.7 ps at SS). The worst hold at SS and TT is ``s_axis_tdata[81]`` into ``u_ingress/beat_data[81]`` (+32.0 and +18.6 ps), whose port buffer now stands at the pin, and at FF a scan link from ``g_lane[3].u_despread_lane/despread_i[1]`` into ``u_bin_crossbar/estimate[21]/SI`` (+5.5 ps). The max slew at SS, 314.2 ps against 320 ps, is on the scan input of ``g_derotator[0].u_derotator/phase[9]``.

The IR drop is the largest at the estimate SRAMs, 5.04 mV on VDD at E0 and 5.06 mV on VSS at E1, with the M7 and M8 straps every 10 um per net. Release-11's 11.4 mV with straps every 20 um lay in E0's pin channel.

Views
-----

The twelve libraries were written from flat timing of the routed block, and ``scripts/compare_views.tcl`` found no unsafe difference over 5 ps and no missing arc at any corner or mode: inputs' setup and hold and outputs' late and early arcs differ from flat timing by 0.0 ps at the stated slews and the budgets' loads. The reset bounds are 763.9 ps (``rst_n``) and 750.0 ps (``hresetn``), against 762.8 and 748.7 ps in release-11. ``check_handoff`` passed on the twelve libraries, the LEF, the netlists and the spare lists.

The two-instance top with two compact instances (``scripts/two_instance_top.py``, SS and FF in both modes) gave setup at the inputs -0.4 to +0.1 ps from flat timing, hold at the inputs -26.2 to +2.6 ps, outputs within 0.02 ps and resets 14.8 to 50.1 ps lower in the views, and with the capture clock 24 ps late at FF 124 results pins miss hold in flat timing and the same 124 in the views. Release-11's top gave -103.0 to +2.6 ps of hold at the inputs, because the early views give the inputs only their gates' capacitance and release 2.0's ingress pins drove 100 um of wire before their buffers. With the buffers at the pins that difference is at most 26.2 ps.

Release 2.0 at HEAD
-------------------

Run rebuild-1 was ``make grt`` and then ``make final`` in a clean checkout of 4ebd791 with an empty build, on 8 threads (16:08 to 16:31 and 17:09 to 18:05 UTC, the detailed route after release-12's, since two of them need more memory than the machine has). ``scripts/base_view.py`` on its ``6_final.odb`` equals ``signoff/base_view_2_0.txt``, and its flow summary gives release-11's figures (global route +0.5 ps, insertion delay 288.3 and 200.1 ps, hold +34.0 and +5.4 ps). On the same build ``make final`` at ff0abba redid nothing, so the later commits leave release 2.0's inputs as they are. Sign-off was not run on this build.

Not run or not checked
----------------------

``make bad-inputs VARIANT=compact`` on this build passed, so every own check failed on its bad input: the shortened scan chain, the bad hand-off set, the planted views and the library short of an arc, the floorplan and spare-island copies of the compact's database, the reset check without reset cycles, the SLVT netlist, the scan-enable cut, both mutant lists, the cut power tables, the square outline, the long clock tree and the variant settings with a synthesis setting. The views' error probes of run views-1 were not repeated on the compact's views, and the two-instance top was not run at TT. No metal revision was built on release 3.0's base, so sign-off's rebuilt check was not run with it.
