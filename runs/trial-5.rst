trial-5: release 4.0's 32-bit memory set at 833 ps
==================================================

The trial ran ``make signoff VARIANT=sram32`` in clean checkouts with an empty build, 8 threads, and read the placed, tree and global-route databases with ``scripts/trial_paths.tcl`` while the run went on (the command of ``make trial-paths``, by hand on the checkout's build with 4 threads). Release 2.0's trial, trial-3, is the reference: the same RTL, constraints and flow with six macros. The variant's settings (``flow/sram32.mk``) gave the slice plan, the M7 and M8 straps at 10 um, the ``clk`` pin at the registers' centroid and a 15 by 9 spare grid. Channels, density and the tree were release 2.0's.

Attempts
--------

The first attempt, at commit 009f624 (20:17 UTC), reached global route with no overflow and one endpoint under 0 ps at SS, ``s_axis_tvalid`` into the ZC store's clock gate, at -3.9 ps after the tree and -0.1 ps at global route. The next twenty endpoints at global route had +0.6 to +4.4 ps (``m_axis_tready`` into the egress registers and the ZC half select into lanes 2 and 3). The port's buffer stood away from the pin at (0, 62.3) um, so the pin's wire took 75.1 ps from the outside driver (19.7 fF, 151 ps of slew at the buffer), as in the first attempt of release 3.0's trial (run trial-4). The run then stopped in the global-route stage, whose congestion map took one SRAM per role (``congestion_map: no single role for SRAM u_estimate_buffer/g_macro\[0\].u_sram/g_slice\[1\].u_macro``), so no detailed route began, and the gate (0 ps or better at global route) was missed in any case.

The second attempt, at commit 37e9e5b (20:56 UTC), moves the ingress inputs' port buffers to their pins before the repair after placement (``PCA_PIN_BUFFER_PORTS = s_axis_*``) and keeps 5 ps of setup in the repairs (``SETUP_SLACK_MARGIN = 5``), the two settings that closed release 3.0's trial, and draws each slice in the pictures. It reached +18.5 ps at placement (flow's report), +7.3 ps after the tree and -2.1 ps at global route with no overflow, one endpoint under 0 ps: ``m_axis_tready`` into the egress's ``m_axis_tlast``, at +11.5 ps after the tree (the clock-gate enable went to +6.8 ps). Between the tree and global route the path lost 13.6 ps: the mean register arrival that the port budget counts from rose by 7.1 ps, the data path by 11.8 ps, and the capture clock by 2.4 ps. The path runs from the port buffer ``input88``, a BUFx2 with six loads (9.3 fF, 53.7 ps of slew, 36.1 ps), through a NOR2, an OR2x4 with 14 loads, a BUFx5 with 16 loads, an OR3 and an OA211 to the flop. The repair at global route started at -17.4 ps, stopped at +2.3 ps on this endpoint (``RSZ-0062 Unable to repair all setup violations``, worst ``u_result_egress/m_axis_tlast$_SDFFE_PP0P_/D``), and the legalization and the incremental global route after it took the rest. It never sized the port buffer. The same database with ``input88`` as BUFx3, BUFx4f or BUFx6f gave +6.8, +9.8 and +14.1 ps on the path and +5.1 ps as the block's worst, so the stage was stopped before detailed routing by the gate.

The third attempt, at the commit after 37e9e5b, places the port buffer of ``m_axis_tready`` as BUFx6f_ASAP7_75t_SL before the repair after placement (``PCA_PORT_BUFFER_MASTERS`` in ``flow/sram32.mk``, applied by ``flow/port_buffers.tcl``, which the variant takes as its hook before resizing and which runs ``flow/resize_prepare.tcl`` first). Nothing else changed.

First attempt
-------------

Setup at SS, against trial-3 (release 2.0, six macros). Placement is timed with ideal clocks, the tree with the placement's wire estimate and global route with the global router's.

.. list-table::
   :header-rows: 1

   * - Figure
     - trial-3, six macros
     - trial-5 first attempt, sixteen slices
   * - synthesized cells, SRAMs included
     - 79,577
     - 79,587
   * - placement: setup WNS, TNS at SS (flow's report)
     - +24.4, 0
     - +19.1, 0
   * - placed and stitched: setup WNS, TNS at SS (``trial_paths.tcl``)
     - -30.8, -30.8 (``s_axis_tready``)
     - -23.8, -23.8 (``s_axis_tready``)
   * - after the tree: setup WNS, TNS at SS
     - +1.9, 0
     - -3.9, -3.9 (``s_axis_tvalid`` to the ZC store's gate)
   * - global route: setup WNS, TNS at SS
     - +0.5, 0
     - -0.1, -0.1 (the same endpoint)
   * - global-route overflow
     - 0
     - 0
   * - SLVT share without spares: placed, tree, global route
     - 26.36%, 26.37%, 26.35%
     - 26.35%, 26.38%, 26.38%
   * - cells at global route, spares included
     - 85,355
     - 86,856
   * - insertion delay at SS, tree estimate (ps)
     - 319.1
     - 346.7 (E1's slice 1; the farthest spare flops 345.9)
   * - hold buffers at global route
     - 2,004
     - 2,107

Endpoints under 0 ps and between 0 and 50 ps of setup at SS by the unit of the capturing register, at global route: despread lanes 0 and 238 (trial-3: 0 and 172), bin crossbar 0 and 64 (41), CORDIC 0 and 63 (66), result egress 0 and 70 (60), lag correlators 0 and 42 (5), tracking filter 0 and 24 (6), port transform 0 and 19, ingress 0 and 6 (3), ZC store 1 and 0, top 0 and 2. After the tree the counts were 1 and 347 (trial-3: 0 and 168).

Worst setup slack at SS of each class at global route (ps), beside trial-3's: lag accumulator loop +159.4 (+154.5), phase accumulator loop +147.6 (+193.6), intercept accumulator loop +144.3 (+155.4), clock-gate enables -0.1 (+3.3), ingress output ``s_axis_tready`` +13.2 (+12.9), ``m_axis_tready`` +0.6 (+6.0), results outputs +48.8 (+42.6). The SRAM classes by role, over the slices of each role:

.. list-table::
   :header-rows: 1

   * - Role
     - Reads
     - Addresses
     - Write data
     - Enables
   * - ZC store
     - +501.3
     - +484.6
     - +509.8
     - +458.7
   * - Tracking SRAM
     - +415.5
     - +213.2
     - +493.2
     - +505.2
   * - E0
     - +264.4
     - +495.7
     - +241.0
     - +496.8
   * - E1
     - +195.0
     - +480.1
     - +218.0
     - +462.1
   * - E2
     - +307.1
     - +517.8
     - +322.1
     - +473.7
   * - E3
     - +252.8
     - +469.0
     - +300.1
     - +481.3

Trial-3's worst SRAM classes at global route were +239.1 (reads, estimate SRAM 1), +431.1 (addresses), +269.2 (write data) and +486.5 ps (enables). E1's reads at +195.0 ps are the worst SRAM paths here, from its slices at the far north-east into the estimate buffer's read registers, and no SRAM pin is near the period.

The twenty worst endpoints at global route are the clock-gate enable (-0.1 ps, 7 cells, 120 um), eleven ``m_axis_tready`` paths into the egress registers (+0.6 to +4.4 ps, 7 cells with 2 buffers, 39 to 60 um) and eight ZC half-select paths into lanes 2 and 3 (+1.7 to +4.4 ps, 18 to 20 cells, 128 to 163 um against trial-3's 97 to 125 um). The ZC store's logic now stands in the channel between its slice columns, at x = 11.6 to 31.6 um, 20 um further west than release 2.0's channel east of the macro, which lengthens the half select's wires to the lanes.

Channels
--------

Cells in each density region at global route (counted by the cell's centre in the region of 50% density, with ``hold\d+`` names for the hold buffers), against release 2.0's rebuild (run rebuild-1) at the same stage:

.. list-table::
   :header-rows: 1

   * - Channel
     - Release 2.0: cells, flops, hold buffers, fill
     - Trial-5 first attempt
   * - ZC store
     - 2,950, 504, 477, 23.7%
     - 2,378, 411, 496, 18.6%
   * - Tracking SRAM
     - 2,337, 317, 313, 18.3%
     - 2,742, 364, 200, 22.3%
   * - E0 (release 2.0: E0 and E1)
     - 793, 82, 65, 11.0%
     - 1,558, 226, 17, 25.0%
   * - E1
     -
     - 1,270, 191, 82, 21.0%
   * - E2 (release 2.0: E2 and E3)
     - 1,130, 187, 25, 19.1%
     - 683, 107, 25, 11.0%
   * - E3
     -
     - 948, 118, 19, 14.7%

No channel is filled beyond a quarter of its area, and the estimate hold buffers on write data (83) and on addresses and enables (52) rose little against release 2.0's 26 and 39, so the 20 um channels were kept. The global route had no overflow. M2 was used to 32.9% and M3 to 25.1%, and the map's hot spots lie at the ingress pins below the ZC store and south of the centre, not in the channels.
