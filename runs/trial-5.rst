trial-5: release 4.0's 32-bit memory set at 833 ps
==================================================

The trial ran ``make signoff VARIANT=sram32`` in clean checkouts with an empty build, 8 threads, and read the placed, tree and global-route databases with ``scripts/trial_paths.tcl`` while the run went on (the command of ``make trial-paths``, by hand on the checkout's build with 4 threads). Release 2.0's trial, trial-3, is the reference: the same RTL, constraints and flow with six macros. The variant's settings (``flow/sram32.mk``) gave the slice plan, the M7 and M8 straps at 10 um, the ``clk`` pin at the registers' centroid and a 15 by 9 spare grid. Channels, density and the tree were release 2.0's.

Attempts
--------

The first attempt, at commit 009f624 (20:17 UTC), reached global route with no overflow and one endpoint under 0 ps at SS, ``s_axis_tvalid`` into the ZC store's clock gate, at -3.9 ps after the tree and -0.1 ps at global route. The next twenty endpoints at global route had +0.6 to +4.4 ps (``m_axis_tready`` into the egress registers and the ZC half select into lanes 2 and 3). The port's buffer stood away from the pin at (0, 62.3) um, so the pin's wire took 75.1 ps from the outside driver (19.7 fF, 151 ps of slew at the buffer), as in the first attempt of release 3.0's trial (run trial-4). The run then stopped in the global-route stage, whose congestion map took one SRAM per role (``congestion_map: no single role for SRAM u_estimate_buffer/g_macro\[0\].u_sram/g_slice\[1\].u_macro``), so no detailed route began, and the gate (0 ps or better at global route) was missed in any case.

The second attempt, at commit 37e9e5b (20:56 UTC), moves the ingress inputs' port buffers to their pins before the repair after placement (``PCA_PIN_BUFFER_PORTS = s_axis_*``) and keeps 5 ps of setup in the repairs (``SETUP_SLACK_MARGIN = 5``), the two settings that closed release 3.0's trial, and draws each slice in the pictures. It reached +18.5 ps at placement (flow's report), +7.3 ps after the tree and -2.1 ps at global route with no overflow, one endpoint under 0 ps: ``m_axis_tready`` into the egress's ``m_axis_tlast``, at +11.5 ps after the tree (the clock-gate enable went to +6.8 ps). Between the tree and global route the path lost 13.6 ps: the mean register arrival that the port budget counts from rose by 7.1 ps, the data path by 11.8 ps, and the capture clock by 2.4 ps. The path runs from the port buffer ``input88``, a BUFx2 with six loads (9.3 fF, 53.7 ps of slew, 36.1 ps), through a NOR2, an OR2x4 with 14 loads, a BUFx5 with 16 loads, an OR3 and an OA211 to the flop. The repair at global route started at -17.4 ps, stopped at +2.3 ps on this endpoint (``RSZ-0062 Unable to repair all setup violations``, worst ``u_result_egress/m_axis_tlast$_SDFFE_PP0P_/D``), and the legalization and the incremental global route after it took the rest. It never sized the port buffer. The same database with ``input88`` as BUFx3, BUFx4f or BUFx6f gave +6.8, +9.8 and +14.1 ps on the path and +5.1 ps as the block's worst, so the stage was stopped before detailed routing by the gate.

The third attempt, at commit 92ebb56 (21:38 UTC), places the port buffer of ``m_axis_tready`` as BUFx6f_ASAP7_75t_SL before the repair after placement (``PCA_PORT_BUFFER_MASTERS`` in ``flow/sram32.mk``, applied by ``flow/port_buffers.tcl``, which the variant takes as its hook before resizing and which runs ``flow/resize_prepare.tcl`` first). Nothing else changed. It reached +7.3 ps after the tree and +2.3 ps at global route with no overflow and no endpoint under 0 ps, so it met the gate and went on to detailed routing, the ECO stage, the hand-off and sign-off. The detailed route took 45.4 min and ended with four markers that its 64 iterations did not remove (``5_route_drc.rpt``), all M4 metal spacing at the lower edge of an upper slice:

.. code-block:: text

   violation type: Metal Spacing
           srcs: inst:u_zc_store/u_sram/g_slice\[3\].u_macro net:u_zc_store/read_data\[64\]
           bbox = (31.6000, 110.7840) - (31.6240, 110.8320) on Layer M4

The others are at ``u_zc_store/read_data[0]``, ``u_tracking_filter/ram_read_data[0]`` and ``ram_read_data[64]``, the same pin of the other three upper slices. A slice's ``rd_out[0]`` lies 0.048 um above its lower edge, and the stacked slices abutted, so the wire into that pin met the lower slice's obstruction. Extracted, the routed database before the ECO stage had +18.0 ps of setup at SS, the worst on ``m_axis_tready`` into the egress count, against +2.3 ps at global route. The gap of 15.7 ps makes the variant's gate -15.7 ps from here on.

``make signoff`` on the third attempt's build ended at 00:00 UTC with SIGNOFF FAIL, 25 checks passed, and three failed: routing (the four markers), record (``runs/signoff.csv`` has no row for ``pca_sram32``) and electrical:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 205 s
           fail slew/func/SS: 33 pins over; worst u_tracking_filter/_15419_/A1 0.3353 ns (at most 0.32), u_tracking_filter/_15416_/A1 0.3352 ns (at most 0.32)
           fail slew/func/FF: 48 pins over; worst u_tracking_filter/_15419_/A1 0.3501 ns (at most 0.32), u_tracking_filter/_15416_/A1 0.35 ns (at most 0.32)

Both pins are loads of ``u_tracking_filter/net6862``, driven by ``place6863``, a BUFx10_ASAP7_75t_L that the repair after placement inserted, with 85 loads over 25 by 12 um west of E0. The repair judged the net on the placement's wire estimate, and nothing later repairs the slew of a data net (the ECO stage's recovery only refuses a swap that takes a net over 280 ps). Every other check passed, among them power, IR drop, the macros and the grid, the constraint checks, equivalence, the gate-level bench and the DRC deck (which samples windows), and the own checks passed (scan shift through the nine chains, the four-state reset check, SLVT 7.38%, outline, floorplan, insertion delay at most 308.8 ps at SS at ``u_estimate_buffer/g_macro[1].u_sram/g_slice[1].u_macro/clk`` and 215.7 ps at FF). Sign-off's figures of this build:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (release-11)
     - Trial-5, third attempt
   * - setup at SS, TT, FF in mode func (ps)
     - +19.1, +90.8, +116.6
     - +16.8, +78.9, +103.9
   * - hold at SS, TT, FF (ps)
     - +34.0, +19.2, +5.4
     - +35.3, +19.4, +9.1
   * - power on the workload at TT (mW)
     - 56.39
     - 113.40
   * - SRAMs, Liberty and the 3 mW estimates (mW)
     - 35.79
     - 92.28 (sixteen slices)
   * - standard cells (mW), energy over 68,908.37 ns (nJ)
     - 20.59, 1,418.9
     - 21.12, 1,455.7 (goal 1,494.6)
   * - static IR drop, VDD and VSS
     - 1.63%, 1.00%
     - 1.66% (11.6 mV at the tracking SRAM's slice 2), 1.33% (9.3 mV at E1's slice 0)
   * - clock-pin slew at TT (ps)
     - 50.7
     - 47.4
   * - SLVT without spares, final
     - 7.13%
     - 7.38% (26.37% routed, before recovery)
   * - placed cells, utilization
     - 81,221, 48.8%
     - 81,379, 49.0%

The IR drop came out above the 0.8% to 1.1% that the specification derived from release 3.0's straps, though under 2%. The drop is largest at the tracking SRAM's slices in the north-east corner and at E1, where sixteen slices put their 3 mW each.

The fourth attempt, at commit 52d0df4 (22:46 UTC), stacks the slices of a column 0.48 um apart, ten M4 tracks (``PCA_MACRO_STACK_GAP``), so that the router reaches the upper slice's lowest pin. Nothing else changed. It met the gate at +7.6 ps at global route with no overflow. Its detailed route began at 23:29 beside the third attempt's sign-off run, and at 23:46 the kernel killed it for lack of memory (``Out of memory: Killed process 11365 (openroad.bin)``, 28.3 GB resident), because sign-off's parallel checks took the rest. The route was started again on the same build at 00:00 UTC (``make VARIANT=sram32 route``) to see whether the gap clears the markers. It ended after 32.7 min with 0 markers (``route drc_markers 0 (detailed route, last iteration)``), so the gap clears them. The ECO stage then ran on that build (00:34 to 00:51 UTC): setup at SS +27.1 ps before it and +26.4 ps after it in the stage's own timing, hold at FF +7.2 ps after it, so the gap from global route to the routed database was 19.5 ps here. The final stage, the hand-off and sign-off were not run on it.

A fifth attempt, in the commit that holds this record, adds a 20% slew margin to the design repairs after placement and at global route (``SLEW_MARGIN = 20`` in ``flow/sram32.mk``), so that they work to 256 ps on the estimated wires. It has not been run.

The third attempt's figures at each stage follow.

Stages
------

Setup at SS, against trial-3 (release 2.0, six macros). Placement is timed with ideal clocks, the tree with the placement's wire estimate and global route with the global router's.

.. list-table::
   :header-rows: 1

   * - Figure
     - trial-3, six macros
     - trial-5 third attempt, sixteen slices
   * - synthesized cells, SRAMs included
     - 79,577
     - 79,587
   * - placement: setup WNS, TNS at SS (flow's report)
     - +24.4, 0
     - +18.6, 0
   * - placed and stitched: setup WNS, TNS at SS (``trial_paths.tcl``)
     - -30.8, -30.8 (``s_axis_tready``)
     - -24.4, -24.4 (``s_axis_tready``)
   * - after the tree: setup WNS, TNS at SS
     - +1.9, 0
     - +7.3, 0
   * - global route: setup WNS, TNS at SS
     - +0.5, 0
     - +2.3, 0
   * - global-route overflow
     - 0
     - 0
   * - SLVT share without spares: placed, tree, global route
     - 26.36%, 26.37%, 26.35%
     - 26.35%, 26.36%, 26.36%
   * - cells at global route, spares included
     - 85,355
     - 86,865
   * - insertion delay at SS, tree estimate (ps)
     - 319.1
     - 344.9 (at E1's slices and the north-east spare flops)
   * - hold buffers at global route
     - 2,004
     - 2,119

The tree's estimate of the insertion delay stands 25.8 ps above trial-3's, at the SRAM clock pins of E0 and E1 and at the spare flops of the north-east corner, the farthest from the ``clk`` pin at x = 117.996 um. The limit of 350 ps is judged on the final database.

Endpoints under 0 ps and between 0 and 50 ps of setup at SS by the unit of the capturing register (``top`` is a register or port outside the units):

.. list-table::
   :header-rows: 1

   * - Unit
     - trial-3: placed, tree, global route
     - trial-5: placed, tree, global route
   * - despread lanes
     - 0, 12; 0, 80; 0, 172
     - 0, 28; 0, 116; 0, 192
   * - CORDIC
     - 0, 0; 0, 23; 0, 66
     - 0, 1; 0, 11; 0, 46
   * - result egress
     - 0, 25; 0, 61; 0, 60
     - 0, 2; 0, 66; 0, 66
   * - bin crossbar
     - 0, 0; 0, 0; 0, 41
     - 0, 0; 0, 0; 0, 50
   * - tracking filter
     - 0, 0; 0, 0; 0, 6
     - 0, 0; 0, 0; 0, 20
   * - lag correlators
     - 0, 0; 0, 0; 0, 5
     - 0, 0; 0, 8; 0, 34
   * - port transform
     - not listed
     - 0, 0; 0, 8; 0, 12
   * - ingress
     - 0, 0; 0, 2; 0, 3
     - 0, 0; 0, 3; 0, 4
   * - top, register block, ZC store
     - 1, 1; 0, 2; 0, 4
     - 1, 1; 0, 3; 0, 3
   * - all
     - 1, 38; 0, 168; 0, 357
     - 1, 32; 0, 215; 0, 427

Path classes
------------

Worst setup slack at SS of each class at global route (ps):

.. list-table::
   :header-rows: 1

   * - Class
     - trial-3
     - trial-5
   * - lag accumulator loop
     - +154.5
     - +195.1
   * - phase accumulator loop
     - +193.6
     - +210.1
   * - intercept accumulator loop
     - +155.4
     - +142.6
   * - clock-gate enables (``s_axis_tvalid`` to the ZC store's gate)
     - +3.3
     - +2.4
   * - ingress output ``s_axis_tready``
     - +12.9
     - +16.6
   * - ``m_axis_tready``
     - +6.0
     - +2.3
   * - results outputs
     - +42.6
     - +49.7

The SRAM classes by role, over the slices of each role, at global route (ps):

.. list-table::
   :header-rows: 1

   * - Role
     - Reads
     - Addresses
     - Write data
     - Enables
   * - ZC store
     - +502.0
     - +495.6
     - +487.9
     - +434.7
   * - Tracking SRAM
     - +413.7
     - +234.8
     - +482.9
     - +496.4
   * - E0
     - +270.0
     - +500.8
     - +206.2
     - +450.1
   * - E1
     - +202.0
     - +484.5
     - +204.5
     - +461.2
   * - E2
     - +308.4
     - +521.2
     - +325.0
     - +488.2
   * - E3
     - +253.2
     - +480.5
     - +295.6
     - +484.5

Trial-3's worst SRAM classes at global route were +239.1 (reads, estimate SRAM 1), +431.1 (addresses), +269.2 (write data) and +486.5 ps (enables). The north estimate banks' reads and write data, at +202.0 to +206.2 ps, are the worst SRAM paths here, and no SRAM pin is near the period.

Worst paths at global route
---------------------------

The twenty worst endpoints at global route (``5_1_grt_paths.txt``, +2.3 to +6.7 ps) are fourteen ``m_axis_tready`` paths into the egress registers (7 cells, 2 buffers, 28 to 58 um of wire), the clock-gate enable from ``s_axis_tvalid`` (+2.4 ps, 7 cells, 121 um) and five ZC half-select paths into lanes 0 and 2 (+5.6 to +6.4 ps, 17 to 20 cells with 3 or 4 buffers and 5 to 7 adder cells, 124 to 147 um against trial-3's 97 to 125 um). The ZC store's logic now stands in the channel between its slice columns, at x = 11.6 to 31.6 um, 8 um further west than release 2.0's channel east of the macro, which lengthens the half select's wires to the lanes. No CORDIC path is among them.

Channels
--------

Cells in each density region at global route (counted by the cell's centre in the region of 50% density, with the flow's ``hold`` names for the hold buffers), against release 2.0's rebuild (run rebuild-1) at the same stage:

.. list-table::
   :header-rows: 1

   * - Channel
     - Release 2.0: cells, flops, hold buffers, fill
     - Trial-5 third attempt
   * - ZC store
     - 2,950, 504, 477, 23.7%
     - 2,357, 411, 482, 18.5%
   * - Tracking SRAM
     - 2,337, 317, 313, 18.3%
     - 2,754, 363, 214, 22.4%
   * - E0 (release 2.0: E0 and E1)
     - 793, 82, 65, 11.0%
     - 1,559, 226, 20, 25.0%
   * - E1
     -
     - 1,275, 190, 87, 21.0%
   * - E2 (release 2.0: E2 and E3)
     - 1,130, 187, 25, 19.1%
     - 686, 107, 28, 11.1%
   * - E3
     -
     - 940, 118, 12, 14.6%

No channel is filled beyond a quarter of its area, and the hold buffers on the estimate slices' write data (87) and on their addresses and enables (51) are few against release 2.0's 26 and 39, so the 20 um channels were kept. The global route had no overflow. M2 was used to 33.1% and M3 to 25.0%, and the congestion map's hot spots lie at the ingress pins below the ZC store and south of the centre, not in the channels. The first attempt's figures at the same stage were within 1% of these.

.. image:: images/trial-5_placed.png
   :width: 600

The placed database of the third attempt (``build/flow/sram32/3_place.png``).

.. image:: images/trial-5_congestion.png
   :width: 600

Its congestion map at global route (``build/flow/sram32/5_1_grt_congestion.png``).
