trial-4: the compact derivative at 833 ps
=========================================

The trial ran ``make signoff VARIANT=compact`` in a clean checkout with an empty build, 8 threads, in two attempts. The variant is release 2.0's RTL, constraints and flow in the die of 200.88 x 133.92 um (``flow/compact.mk``), with the M7 and M8 straps at 10 um per net, the ``clk`` pin moved off E2, a placement density of 0.70 and a spare grid of 13 by 9. It takes the default's synthesized netlist, which equals release-11's to the byte. The placed, tree and global-route databases were read by ``scripts/trial_paths.tcl`` with the command of ``make trial-paths VARIANT=compact``, run by hand on each checkout's build while the run went on. The second attempt met the gate before detailed routing and went on, so its build is also the release run release-12 (runs/release-12.rst).

Attempts
--------

The first attempt, at commit 4ebd791's parent a35e178 (15:37 UTC), reached global route with no overflow and one endpoint under 0 ps at SS: ``s_axis_tvalid`` into the ZC store's clock gate, at -22.5 ps after the tree and -14.7 ps at global route. The next twenty endpoints at global route had +0.1 to +3.5 ps. Its port buffer stood 102 um from the pin, beside the ingress logic at (41.3, 99.6) um, so the wire from the pin at (0, 38.5) um took 70.3 ps from the outside driver (BUFx2, 18.4 fF, 109 ps of slew), and the enable reached the gate at 945.6 ps against 923.1 required. The input delay counts from the clock's arrival at the registers (277.4 ps in that report), while the gate's clock pin takes the clock at 151.8 ps, so the enable has 126 ps less than an input into a register, and it is the first ingress path to fail. No repair can size the port's own driver. The run was stopped in detailed routing two minutes after it began, since the gate asks for 0 ps or better at global route (design review, C3).

The second attempt, at commit 4ebd791 (16:07 UTC), moves the buffers of the ingress inputs (``s_axis_*``, 112 buffers) to their pins before the repair after placement, so that the block's own buffer drives the wire, and gives the repairs a setup margin of 5 ps. It reached global route at +5.1 ps with no overflow, and detailed routing began at 16:31.

Stages
------

Setup at SS, against trial-3 (release 2.0 at 833 ps in release 2.0's outline). Placement is timed with ideal clocks, the tree with the placement's wire estimate and global route with the global router's.

.. list-table::
   :header-rows: 1

   * - Figure
     - trial-3
     - trial-4, first attempt
     - trial-4, second attempt
   * - die (um2), core utilization at synthesis
     - 36,028, 45.68%
     - 26,902, 61.73%
     - 26,902, 61.73%
   * - placement: setup WNS, TNS at SS (flow's report)
     - +24.4, 0
     - +35.8, 0
     - +35.6, 0
   * - placed and stitched: setup WNS, TNS at SS (``trial_paths.tcl``)
     - -30.8, -30.8
     - -7.1, -7.1
     - -7.6, -7.6
   * - after the tree: setup WNS, TNS at SS
     - +1.9, 0
     - -22.5, -22.5
     - +5.3, 0
   * - global route: setup WNS, TNS at SS
     - +0.5, 0
     - -14.7, -14.7
     - +5.1, 0
   * - global-route overflow
     - 0
     - 0
     - 0
   * - SLVT share without spares: placed, tree, global route
     - 26.36%, 26.37%, 26.35%
     - 26.43%, 26.36%, 26.36%
     - 26.43%, 26.36%, 26.36%
   * - cells at global route, spares included
     - 85,355
     - 84,156
     - 84,164
   * - insertion delay at SS, tree estimate (ps)
     - 319.1
     - 304.2
     - 305.0
   * - global-route wirelength (um)
     - 499,111
     - not read
     - 481,119
   * - global-route usage of M2, M3, M4 (``GRT-0096``)
     - 34.5%, 24.4%, 9.7%
     - not read
     - 44.3%, 34.1%, 12.6%

The one placed endpoint under 0 ps is ``s_axis_tready`` in both trials, driven from the core reset synchronizer over 258 um of wire and five buffers with ideal clocks. After the tree it has +29.2 ps and at global route +28.4 ps. The wire is 3.6% shorter than in trial-3, while the core is 26% smaller, so the routing demand per track is higher: M2 and M3 carry 44% and 34% of their tracks, against 35% and 24%, and M7 a demand of 1 of its 438,879 (trial-3: 84).

.. image:: images/trial-4_placed.png
   :width: 600

.. image:: images/trial-4_congestion.png
   :width: 600

The congestion map of the second attempt's global route (``flow/congestion_map.py``) shows its densest GCells in the ingress area below the ZC SRAM and along the west and south edges of the centre, where the despread lanes run to the transform. The global router resolved every overflow after its repair.

Endpoints by unit
-----------------

Endpoints under 0 ps and between 0 and 50 ps of setup at SS in the second attempt, by the unit of the capturing register, with trial-3's at global route.

.. list-table::
   :header-rows: 1

   * - Unit
     - placed
     - after the tree
     - global route
     - trial-3, global route
   * - despread lanes
     - 0, 17
     - 0, 124
     - 0, 225
     - 0, 172
   * - CORDIC
     - 0, 0
     - 0, 8
     - 0, 38
     - 0, 66
   * - result egress
     - 0, 22
     - 0, 67
     - 0, 68
     - 0, 60
   * - bin crossbar
     - 0, 3
     - 0, 24
     - 0, 54
     - 0, 41
   * - lag correlators
     - 0, 0
     - 0, 30
     - 0, 48
     - 0, 5
   * - tracking filter
     - 0, 0
     - 0, 0
     - 0, 10
     - 0, 6
   * - port transform
     - 0, 0
     - 0, 7
     - 0, 9
     - 0, 0
   * - ingress
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 3
   * - top, register block, ZC store
     - 1, 1
     - 0, 4
     - 0, 4
     - 0, 4
   * - all
     - 1, 43
     - 0, 264
     - 0, 456
     - 0, 357

Path classes
------------

Worst setup slack at SS of each class in the second attempt (ps), with trial-3's at global route.

.. list-table::
   :header-rows: 1

   * - Class
     - placed
     - after the tree
     - global route
     - trial-3, global route
   * - lag accumulator loop
     - +239.5
     - +140.0
     - +133.4
     - +154.5
   * - phase accumulator loop
     - +231.5
     - +223.4
     - +205.3
     - +193.6
   * - intercept accumulator loop
     - +185.0
     - +169.3
     - +146.9
     - +155.4
   * - SRAM read into the capture registers
     - +302.5 (E3)
     - +296.7 (E3)
     - +292.1 (E0)
     - +239.1 (E1)
   * - SRAM addresses (tracking SRAM)
     - +397.0
     - +392.6
     - +365.1
     - +431.1
   * - SRAM write data
     - +329.9 (E1)
     - +276.3 (E1)
     - +235.1 (E1)
     - +269.2 (E3)
   * - SRAM write and chip enables
     - +577.4 (tracking)
     - +522.1 (E2)
     - +517.6 (E2)
     - +486.5 (E3)
   * - clock-gate enables (``s_axis_tvalid`` to the ZC store's gate)
     - +66.2
     - +7.8
     - +5.6
     - +3.3
   * - ingress output ``s_axis_tready``
     - -7.6
     - +29.2
     - +28.4
     - +12.9
   * - ``m_axis_tready``
     - +36.7
     - +5.3
     - +5.1
     - +6.0
   * - results outputs
     - +38.0
     - +19.2
     - +13.9
     - +42.6

In the first attempt the clock-gate enable had +64.8 ps placed, -22.5 after the tree and -14.7 at global route. With its buffer at the pin it has +7.8 and +5.6 ps, and the other ingress inputs have more.

Worst paths at global route
---------------------------

Twelve of the twenty worst endpoints at global route of the second attempt (+5.1 to +8.0 ps) are results paths from ``m_axis_tready``, into the egress FIFO count and the output data registers, over 37 to 66 um from the east edge. The others are despread-lane product sums launched by ``u_zc_store/half`` (+5.5 to +7.9 ps, over 77 to 124 um from the ZC store to the lanes), the ZC store's clock-gate enable (+5.6 ps) and one transform input (+6.6 ps). All of them sit at the repairs' margin of 5 ps. The columns are as in trial-3 (``5_1_grt_paths.txt``).

.. list-table::
   :header-rows: 1

   * - Rank
     - Slack (ps)
     - From
     - To
     - Cells
     - Buffers
     - Adder cells
     - Wire (um)
   * - 1
     - +5.1
     - ``m_axis_tready``
     - ``u_result_egress/count[0]/D``
     - 7
     - 2
     - 0
     - 37
   * - 2
     - +5.3
     - ``m_axis_tready``
     - ``u_result_egress/m_axis_tdata[33]/D``
     - 6
     - 2
     - 0
     - 65
   * - 3
     - +5.4
     - ``m_axis_tready``
     - ``u_result_egress/m_axis_tdata[17]/D``
     - 6
     - 2
     - 0
     - 56
   * - 4
     - +5.4
     - ``m_axis_tready``
     - ``u_result_egress/m_axis_tdata[46]/D``
     - 6
     - 2
     - 0
     - 66
   * - 5
     - +5.5
     - ``u_zc_store/half/QN``
     - ``g_lane[1].u_despread_lane/sum_i[14]/D``
     - 18
     - 3
     - 7
     - 116
   * - 6
     - +5.6
     - ``s_axis_tvalid``
     - ``u_zc_store/u_gate/u_icg/ENA``
     - 7
     - 2
     - 0
     - 128
   * - 7
     - +5.7
     - ``m_axis_tready``
     - ``u_result_egress/m_axis_tdata[40]/D``
     - 6
     - 2
     - 0
     - 61
   * - 8
     - +5.8
     - ``m_axis_tready``
     - ``u_result_egress/m_axis_tdata[47]/D``
     - 6
     - 2
     - 0
     - 60
   * - 9
     - +5.9
     - ``m_axis_tready``
     - ``u_result_egress/m_axis_tdata[24]/D``
     - 6
     - 2
     - 0
     - 59
   * - 10
     - +5.9
     - ``m_axis_tready``
     - ``u_result_egress/m_axis_tdata[41]/D``
     - 6
     - 2
     - 0
     - 62
   * - 11
     - +6.0
     - ``u_zc_store/half/QN``
     - ``g_lane[0].u_despread_lane/sum_q[7]/D``
     - 19
     - 3
     - 8
     - 124
   * - 12
     - +6.2
     - ``u_zc_store/half/QN``
     - ``g_lane[0].u_despread_lane/sum_q[8]/D``
     - 19
     - 3
     - 8
     - 123
   * - 13
     - +6.5
     - ``m_axis_tready``
     - ``u_result_egress/m_axis_tdata[16]/D``
     - 6
     - 2
     - 0
     - 60
   * - 14
     - +6.6
     - ``g_lane[1].u_despread_lane/despread_i[5]/QN``
     - ``u_port_transform/bin_i[46]/D``
     - 16
     - 2
     - 4
     - 71
   * - 15
     - +7.1
     - ``m_axis_tready``
     - ``u_result_egress/m_axis_tdata[45]/D``
     - 6
     - 2
     - 0
     - 61
   * - 16
     - +7.2
     - ``u_zc_store/half/QN``
     - ``g_lane[0].u_despread_lane/carry_q[8]/D``
     - 19
     - 3
     - 8
     - 124
   * - 17
     - +7.3
     - ``u_zc_store/half/QN``
     - ``g_lane[2].u_despread_lane/sum_i[8]/D``
     - 18
     - 3
     - 8
     - 77
   * - 18
     - +7.7
     - ``m_axis_tready``
     - ``u_result_egress/m_axis_tdata[9]/D``
     - 6
     - 2
     - 0
     - 54
   * - 19
     - +7.9
     - ``u_zc_store/half/QN``
     - ``g_lane[2].u_despread_lane/sum_i[15]/D``
     - 18
     - 3
     - 8
     - 83
   * - 20
     - +8.0
     - ``m_axis_tready``
     - ``u_result_egress/m_axis_tdata[7]/D``
     - 6
     - 2
     - 0
     - 56

Routed
------

Detailed routing of the second attempt took 38 min on 8 threads (25.0 GB at its peak) and ended with 0 violations after its iterations (22,178 in the first, 2,497 in the second). ``trial_paths.tcl`` on the routed database before the ECO stage, with the stage's own extraction (``5_2_eco_before.spef``, the command of ``make trial-paths-routed VARIANT=compact``):

.. list-table::
   :header-rows: 1

   * - Figure
     - trial-3
     - trial-4, second attempt
   * - global route: setup WNS at SS
     - +0.5
     - +5.1
   * - routed, before the ECO stage: setup WNS, TNS at SS
     - +19.26, 0
     - +9.8, 0
   * - gap from global route to routed
     - 18.8
     - 4.7
   * - endpoints under 50 ps, routed
     - 168
     - 243
   * - lag, phase, intercept accumulator loops, routed
     - +199.9, +216.3, +176.7
     - +158.3, +218.5, +166.0
   * - clock-gate enable from ``s_axis_tvalid``, routed
     - +34.8
     - +22.8
   * - ``m_axis_tready``, routed
     - +19.4
     - +9.8

The routed worst path is ``m_axis_tready`` into the egress output register ``m_axis_tdata[33]``, six cells and 65 um from the east edge, and fifteen of the twenty worst are the same class (+9.8 to +15.9 ps). The ZC half select into the lanes, which trial-3 routed at +19.3 ps, is at +14.7 ps. The gap from global route to routed is 4.7 ps, against 18.8 ps in trial-3. In the compact die the worst endpoints at both stages are the results paths from ``m_axis_tready`` (+5.1 ps at global route, +9.8 ps routed), a class that trial-3 took from +6.0 to +19.4 ps, while trial-3's worst at global route were the lane paths. The cause of the smaller gain of that class here was not traced. A later detailed route of the derivative therefore starts at a global-route setup at SS of -4.7 ps or better (design review, C3).
