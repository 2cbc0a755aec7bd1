release-13: release 4.0, the 32-bit memory set
==============================================

The release run was ``make signoff VARIANT=sram32`` in a clean checkout of commit ad1ced7 with an empty build, on 8 threads, from 01:02:52 to 02:57:02 UTC (1 h 54 min). The global route ran first and was held to the gate before detailed routing started. ``signoff run signoff/pca_sram32.toml --record`` and then ``--release`` followed on the same build, each with its own output folder, the second at commit e3372d7, which holds these records.

Commit ad1ced7 is the fourth attempt of run trial-5 (stacked slices 0.48 um apart) with a 20% slew margin in the design repairs (``SLEW_MARGIN = 20`` in ``flow/sram32.mk``), which answers the max-slew failure of the third attempt's sign-off.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``make signoff VARIANT=sram32`` at ad1ced7
     - SIGNOFF FAIL, 27 passed, failed only record (``runs/signoff.csv`` has no row for ``pca_sram32``); not applicable: lock, frozen, antenna, rebuilt, levels, faults. Own checks all PASS.
   * - ``--record`` on the same build
     - SIGNOFF PASS, 27 passed (02:59 to 03:15); 16 figures written under ``pca_sram32`` to ``runs/signoff.csv``; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   * - ``--release`` on the same build at e3372d7, which holds these records
     - SIGNOFF PASS, 28 passed (03:15 to 03:29); not applicable: lock, frozen, antenna, rebuilt, levels, faults

The own checks (``scripts/own_checks.sh`` with ``PCA_VARIANT=sram32``): scan shift through all nine chains, the four-state reset check, SLVT 7.15% of the cells without spares (7.00% with them), the outline, the floorplan check (16 slices, stacking gap, six channels) and insertion delay at most 300.3 ps at SS and 207.6 ps at FF, both at ``u_estimate_buffer/g_macro[1].u_sram/g_slice[0].u_macro/clk``, all PASS.

Gate
----

Global route ended with no overflow and +5.2 ps of setup at SS (TNS 0), against the gate of -15.7 ps that trial-5's third attempt set. The routed database before the ECO stage gave +27.8 ps, a gap of 22.6 ps (third attempt 15.7 ps, fourth 19.5 ps), so the gate of a later sram32 build is -18.8 ps, the floor.

.. list-table::
   :header-rows: 1

   * - Stage, setup at SS (ps)
     - release-13
     - trial-5, third attempt
     - release-11 (2.0)
   * - placement (flow's report)
     - +30.9
     - +18.6
     - +24.4
   * - clock tree
     - +6.9
     - +7.3
     - +1.9
   * - global route
     - +5.2
     - +2.3
     - +0.5
   * - routed, before the ECO stage
     - +27.8
     - +18.0
     - +19.3
   * - sign-off
     - +28.9
     - +16.8
     - +19.1

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - release-13 (min)
     - release-11 (min)
   * - synthesis (the variant's own)
     - 2.8
     - 4.4
   * - floorplan
     - 1.3
     - 2.0
   * - placement
     - 8.7
     - 13.7
   * - scan stitching
     - 0.8
     - 1.2
   * - clock tree
     - 3.4
     - 5.0
   * - global route
     - 4.5
     - 7.6
   * - detailed route
     - 32.6 (0 violations, peak 28.0 GB)
     - 53.8
   * - ECO stage
     - 15.6
     - 25.6
   * - final
     - 6.4
     - 10.9
   * - hand-off
     - 21
     - not split
   * - sign-off and own checks
     - 16
     - not split

The placements of run rebuild-3 ran beside the global and detailed route. Release-11 ran beside its trial's path readings and a CI dry run, so its stage times are longer for part of the run.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - release-13 (4.0)
     - release-11 (2.0)
   * - die, core (um2)
     - 36,028, 34,048
     - 36,028, 34,048
   * - SRAMs
     - 16 slices of ``fakeram7_256x32``, 5,617.9 um2
     - 6 macros, 5,617.9 um2
   * - utilization routed (cells and SRAMs over the core)
     - 49.0%
     - 48.8%
   * - placed cells (sign-off's count), standard-cell area
     - 81,477, 10,915 um2
     - 81,221, 10,881 um2
   * - spare islands, their area at placement
     - 133, 1.86%
     - 136, 1.90%
   * - signal wire, vias
     - 380,488 um, 786,148
     - 372,458 um, 783,297
   * - setup at SS, TT, FF (mode func)
     - +28.9, +110.7, +144.0 ps
     - +19.1, +90.8, +116.6 ps
   * - hold at SS, TT, FF (both modes)
     - +29.1, +16.6, +7.5 ps
     - +34.0, +19.2, +5.4 ps
   * - SLVT share, routed before recovery and final (without spares)
     - 26.32%, 7.15%
     - 26.35%, 7.13%
   * - recovered cells, under the 50 ps floor
     - 27,990, 0
     - 27,952, 0
   * - power on the workload at TT, of it clock and SRAMs
     - 113.37, 5.52, 92.28 mW
     - 56.39, 5.09, 35.79 mW
   * - SRAM power, Liberty and the 3 mW estimates
     - 44.28 mW and 16 x 3 mW
     - 17.79 mW and 6 x 3 mW
   * - standard cells' energy over 68,908.37 ns
     - 1,452.9 nJ (21.09 mW)
     - 1,418.9 nJ (20.59 mW)
   * - static IR drop, VDD and VSS
     - 1.65% (11.54 mV), 1.33% (9.34 mV)
     - 1.63%, 1.00%
   * - insertion delay at SS and FF (own check)
     - 300.3, 207.6 ps, at E1's slice 0
     - 288.3, 200.1 ps
   * - clock-pin slew at TT, max slew at SS
     - 42.0 ps, 275.7 ps
     - 50.7 ps, 306.0 ps
   * - port skew at SS (``clk`` port registers)
     - 25.8 ps
     - 24.6 ps
   * - mutants caught (all, control)
     - 93.3%, 80%
     - 96.7%, 85%

The worst setup path at SS is ``s_axis_tvalid`` into the ZC store's clock gate (``u_zc_store/u_gate/u_icg/ENA``, +28.9 ps), the class that missed the gate in trial-5's first attempt. At TT and FF it is ``m_axis_tready`` into ``u_result_egress/m_axis_tdata[28]``. The worst output path is ``m_axis_tvalid`` from the core reset synchronizer (+49.7 ps at SS). The worst hold at every corner is a scan link from ``u_cordic/stage_x[0][21]`` into ``u_tracking_filter/write_allowed/SI`` (+29.1, +16.6 and +7.5 ps). The max slew is 275.7 ps at SS, at ``g_lane[0].u_despread_lane/_4739_/A``, and 273.2 ps at FF in the tracking filter (``u_tracking_filter/_15239_/A1``), where the third attempt had 33 pins over 320 ps at SS.

The worst IR drop on VDD lies at the tracking SRAM's slice 2 (x = 225.05, y = 131.95 um), east of the last M9 VDD strap, and on VSS at E1's slice 0, as in the third attempt. The VDD drop is above the 0.8% to 1.1% that the specification derived for the 10 um M7 and M8 straps, and under the 2% limit.

Floorplan, channels and grid
----------------------------

Every setting is the one that run trial-5 decided, with its report:

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - Report that decided it
   * - pin channels
     - 20 um for every role
     - trial-5: fill at most 25% at global route, 87 hold buffers on write data and 51 on addresses and enables in the estimate channels
   * - stacked slices
     - 0.48 um apart (``PCA_MACRO_STACK_GAP``)
     - trial-5's third attempt: four M4 spacing markers at each upper slice's ``rd_out[0]``, 0.048 um above its edge; the fourth attempt and this run routed with none
   * - ``clk`` and ``rst_n``
     - x = 117.996 and 116.028 um
     - the centroid of the ``clk`` registers (123.87 um) lies on E2's west slice
   * - M7 and M8 straps
     - 10 um per net
     - W2 in the design review; sign-off's IR check here gives 1.65% and 1.33%
   * - spare grid
     - 15 x 9, 133 islands, 1.86% at placement
     - the floorplan check; a spare of each type within 16.8 um
   * - ingress port buffers, ``m_axis_tready`` buffer, repair margin
     - at the pins, BUFx6f, 5 ps
     - trial-5's first and second attempts missed the gate on these ports
   * - slew margin of the design repairs
     - 20% (``SLEW_MARGIN``)
     - trial-5's third attempt's sign-off: 335.3 ps at SS on a BUFx10 with 85 loads

Views
-----

The twelve libraries were written from flat timing of the routed block, one OpenSTA session for each corner and mode, and ``scripts/compare_views.tcl`` found no unsafe difference over 5 ps and no missing arc at any corner or mode. The inputs' setup and hold and the outputs' late and early arcs differ from flat timing by 0.0 ps at the stated slews and the budgets' loads. The reset bounds are 762.5 ps (``rst_n``) and 749.4 ps (``hresetn``), against 762.8 and 748.7 ps in release-11. ``check_handoff`` passed on the twelve libraries, the LEF (296 pins), the GDS, the three SPEF files (80,575 nets), the netlists and the spare lists (1,729 spare and tie cells in 133 islands).

The two-instance top with two sram32 instances (``scripts/two_instance_top.py``, SS and FF in both modes) passed. At the inputs the views give setup -0.4 to +0.1 ps and hold -29.8 to +2.5 ps from flat timing, the outputs agree within 0.1 ps, and the reset bounds are 14.2 to 50.5 ps lower in the views. With the capture clock 20 ps late at FF, 124 results pins miss hold in flat timing and the same 124 in the views, the worst at ``m_axis_tdata[28]`` (-10.4 ps). The clock table, the sixteen SRAM clock pins and the ``scan_en`` arrivals are in the integration notes, section 32-bit memory set (release 4.0).

Base view
---------

``scripts/base_view.py`` on release-13's ``6_final.odb`` wrote ``signoff/base_view_4_0.txt`` (210,884 instances, 296 pins, die 232.47 x 154.98 um), and ``flow/base.mk`` maps commits ad1ced7 and e3372d7 to it with the variant ``sram32``. ``make -n base BASE_COMMIT=e3372d7`` runs the base's ``make final VARIANT=sram32`` in ``build/base/src``, and the base view is then made from ``build/base/src/build/flow/results/asap7/pca/sram32/6_final.odb`` and compared with ``signoff/base_view_4_0.txt``. A commit without an entry (ff7cd3d) stops ``make base`` with ``base: commit ff7cd3d has no committed base view (BASE_VIEWS)``. The base was not rebuilt from history in this run. After the ECO stage 66 endpoints lie under 50 ps at SS in the stage's timing, the worst at +28.7 ps, against 167 in release 2.0.

Bad inputs
----------

The first ``make bad-inputs VARIANT=sram32`` on this build failed at ``tests/cases/power_bad/run.sh``. The script ran ``scripts/power_breakdown.py`` with release 2.0's limits, so each cut copy of the power table failed on the SRAM power (``the SRAMs' Liberty power 0.0000 mW and power.macro_mw 0.0000 mW``) before its planted finding. It now takes ``signoff/pca_sram32.limits.toml`` for the variant, and the second run (04:01 to 04:13 UTC) passed: every own check failed on its bad input, the cut power tables each with their planted finding, and the planted wrapper fault ``tests/cases/sram32_bad`` failed the bench.

Not run or not checked
----------------------

The views' error probes of run views-1 were not repeated on these views, and the two-instance top was not run at TT. The sign-off mutant run left survivor 19, the chip enable of the ZC store's slice 2 stuck at 1, which the locked bench cannot see. ``tb/sram32_tb.sv`` kills it in ``make mutants-survivors`` (testbench plan, section Mutant survivors). The layout picture's slice labels of the tracking SRAM overlap and run past the die edge. No metal revision was built on release 4.0's base, so sign-off's rebuilt check was not run with it.
