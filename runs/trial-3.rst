trial-3: release 1.5.1's RTL and flow at 833 ps
================================================

The trial ran ``make signoff`` in a clean checkout of commit 9294aec with an empty build, 8 threads, from 10:34 UTC. The commit is release 1.5.1's RTL, flow and hand-off with the core clock at 833 ps in mode ``func``, the resets' and crossings' bounds at 833 ps in both modes, ``ABC_CLOCK_PERIOD_IN_PS`` and the bench's clock at 833 ps, and release 2.0's goals in ``signoff/pca.toml``. Nothing else changed, so the flow's repairs, the tree, the hold margins and the recovery floor are release 1.5.1's. The placed, tree and global-route databases were read by ``scripts/trial_paths.tcl`` while the run went on, with the command of ``make trial-paths`` run by hand on the checkout's build, since the targets were committed after 9294aec, and the run continued to the routed database, the ECO stage, the hand-off and sign-off. Since the trial needed no RTL change (below), its build is also the release run release-11 (runs/release-11.rst).

Stages
------

Setup at SS, against release-10 (release 1.5.1, the same RTL and flow at 1.0 ns). Placement is timed with ideal clocks, the tree with the placement's wire estimate and global route with the global router's.

.. list-table::
   :header-rows: 1

   * - Figure
     - release-10, 1.0 ns
     - trial-3, 833 ps
   * - synthesized cells, SRAMs included
     - 79,577
     - 79,577 (the same netlist)
   * - placement: setup WNS, TNS at SS (flow's report)
     - +131.2, 0
     - +24.4, 0
   * - placed and stitched: setup WNS, TNS at SS (``trial_paths.tcl``)
     - not run
     - -30.8, -30.8 (one endpoint)
   * - after the tree: setup WNS, TNS at SS
     - +94.7, 0
     - +1.9, 0
   * - global route: setup WNS, TNS at SS
     - +63.9, 0
     - +0.5, 0
   * - global-route overflow
     - 0
     - 0
   * - SLVT share without spares: placed, tree, global route
     - not reported
     - 26.36%, 26.37%, 26.35%
   * - cells at global route, spares included
     - 85,036
     - 85,355
   * - insertion delay at SS, tree estimate (ps)
     - 321.4
     - 319.1

The flow's placement report times the database before the chains are stitched, with the platform's wire estimate. ``trial_paths.tcl`` times the stitched database with the project's layer parasitics, under which the one failing endpoint is ``s_axis_tready``, driven from the core reset synchronizer over 256 um of wire and five buffers. After the tree it has +11.3 ps and at global route +12.9 ps.

Endpoints by unit
-----------------

Endpoints under 0 ps and between 0 and 50 ps of setup at SS, by the unit of the capturing register (``top`` is a register or port outside the units).

.. list-table::
   :header-rows: 1

   * - Unit
     - placed
     - after the tree
     - global route
   * - despread lanes
     - 0, 12
     - 0, 80
     - 0, 172
   * - CORDIC
     - 0, 0
     - 0, 23
     - 0, 66
   * - result egress
     - 0, 25
     - 0, 61
     - 0, 60
   * - bin crossbar
     - 0, 0
     - 0, 0
     - 0, 41
   * - tracking filter
     - 0, 0
     - 0, 0
     - 0, 6
   * - lag correlators
     - 0, 0
     - 0, 0
     - 0, 5
   * - ingress
     - 0, 0
     - 0, 2
     - 0, 3
   * - top, register block, ZC store
     - 1, 1
     - 0, 2
     - 0, 4
   * - all
     - 1, 38
     - 0, 168
     - 0, 357

Path classes
------------

Worst setup slack at SS of each class (ps).

.. list-table::
   :header-rows: 1

   * - Class
     - placed
     - after the tree
     - global route
   * - lag accumulator loop
     - +220.0
     - +176.9
     - +154.5
   * - phase accumulator loop
     - +243.8
     - +212.9
     - +193.6
   * - intercept accumulator loop
     - +186.6
     - +177.4
     - +155.4
   * - SRAM read into the capture registers (worst: estimate SRAM 1)
     -
     -
     - +239.1
   * - SRAM addresses (worst: tracking SRAM)
     -
     -
     - +431.1
   * - SRAM write data (worst: estimate SRAM 3, from the crossbar)
     -
     -
     - +269.2
   * - SRAM write and chip enables (worst: estimate SRAM 3)
     -
     -
     - +486.5
   * - clock-gate enables (``s_axis_tvalid`` to the ZC store's gate)
     - +79.5
     - +3.1
     - +3.3
   * - ingress inputs
     - +72.7
     - +3.1
     - +3.3
   * - ingress output ``s_axis_tready``
     - -30.8
     - +11.3
     - +12.9
   * - ``m_axis_tready``
     - +35.4
     - +1.9
     - +6.0
   * - results outputs
     - +22.9
     - +51.9
     - +42.6

The SRAM classes were printed for every stage by the script; at global route the SRAM reads range from +239.1 (estimate SRAM 1) to +497.6 ps (ZC SRAM), and no SRAM pin is near the period.

Worst paths at global route
---------------------------

Fifteen of the twenty worst endpoints at global route (+0.5 to +7.3 ps) are despread-lane product sums launched by ``u_zc_store/half``, the register that selects the half of the ZC word for the beat. The worst, into ``g_lane[0].u_despread_lane/sum_i[17]``, has 19 cells: the flop, two fan-out buffers of ten loads each, the half select (NAND2 and OA21 with a fan-out of seven), 24.8 ps of wire to a lane buffer of twelve loads, then the partial-product AND2 and an adder chain of AO21, OAI21, AO32 and three XNOR2. Its launch clock arrives 46.8 ps after the capture clock (292.3 against 245.5 ps), and the path runs 120 um from the ZC store beside the ZC SRAM to lane 0. Three are CORDIC stage paths (``stage_y[9][25]`` to ``stage_x[10][25]`` and ``stage_x[10][24]``, +3.4 and +3.8 ps, the first through a fan-out buffer of 54 loads and a carry chain of five MAJx2, and ``stage_y[4][25]`` to ``stage_y[5][24]``, +4.8 ps), one is ``s_axis_tvalid`` to the ZC store's clock-gate enable (+3.3 ps, 111 um from the west edge), and one is ``m_axis_tready`` to the egress FIFO count (+6.0 ps, through the input buffer and a hold buffer that the repair put on the port).

Release-9's routed database, with the repair of 1.0 ns, had 626 endpoints under 200 ps of setup at SS before its recovery, which at 833 ps would lose 167 ps. Here the flow's repairs after placement, after the tree and at global route worked against 833 ps, and no endpoint fails at any stage after the tree. Synthesis maps without ABC (``SYNTH_ARGS = -noabc``), so ``ABC_CLOCK_PERIOD_IN_PS`` changed nothing: ``1_2_yosys.v`` equals release-10's to the byte.

Correction. The last sentence above is wrong about ABC, as the synthesis logs of runs release-11 and release-10 (``1_2_yosys.log``) and ORFS's ``synth.tcl``, ``synth_preamble.tcl`` and ``abc_speed.script`` show. ``-noabc`` drops only the ABC pass inside Yosys's ``synth -run fine:``. ORFS then maps every gate with its own call, logged as ``abc -script /opt/orfs/flow/scripts/abc_speed.script`` with the SS libraries of LVT, RVT and SLVT and the two SRAM libraries, ``-dont_use`` on ``*x1p*_ASAP7*``, ``*xp*_ASAP7*``, ``SDF*``, ``ICG*`` and ``DFFHQx4*``, ``-constr`` on a file with ``set_driving_cell BUFx2_ASAP7_75t_L`` and ``set_load 3.898``, and ``-D 833``. Release-10's log has the same call with ``-D 1000``. The 833 is ``ABC_CLOCK_PERIOD_IN_PS`` from ``flow/config.mk``, which ORFS writes to ``clock_period.txt``, and the SDC's period would be taken only with the variable unset. Yosys puts the ``-D`` value only into its built-in scripts, in place of ``{D}``, and hands a script file to ABC unchanged through ``source``. ``abc_speed.script`` gives ``&nf``, ``upsize`` and ``dnsize`` no target, so ABC maps for the least delay it can reach whatever the period. That is why ``1_2_yosys.v`` equals release-10's to the byte, with ``1_1_yosys_canonicalize.rtlil`` equal too.

The twenty worst endpoints at global route (``5_1_grt_paths.txt``), with the cells on each path, the buffers and inverters among them, the adder cells (full and half adders, majority, XOR and XNOR) and the Manhattan wire from pin to pin along the path:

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
     - +0.5
     - ``u_zc_store/half/QN``
     - ``g_lane[0].u_despread_lane/sum_i[17]/D``
     - 19
     - 4
     - 4
     - 120
   * - 2
     - +0.8
     - ``u_zc_store/half/QN``
     - ``g_lane[0].u_despread_lane/sum_i[9]/D``
     - 19
     - 3
     - 11
     - 123
   * - 3
     - +0.8
     - ``u_zc_store/half/QN``
     - ``g_lane[0].u_despread_lane/sum_i[15]/D``
     - 18
     - 3
     - 10
     - 118
   * - 4
     - +0.9
     - ``u_zc_store/half/QN``
     - ``g_lane[1].u_despread_lane/sum_q[18]/D``
     - 18
     - 3
     - 3
     - 110
   * - 5
     - +1.2
     - ``u_zc_store/half/QN``
     - ``g_lane[0].u_despread_lane/sum_q[15]/D``
     - 19
     - 3
     - 7
     - 108
   * - 6
     - +1.5
     - ``u_zc_store/half/QN``
     - ``g_lane[0].u_despread_lane/sum_i[11]/D``
     - 18
     - 4
     - 5
     - 125
   * - 7
     - +1.8
     - ``u_zc_store/half/QN``
     - ``g_lane[0].u_despread_lane/carry_i[18]/D``
     - 19
     - 4
     - 4
     - 119
   * - 8
     - +2.0
     - ``u_zc_store/half/QN``
     - ``g_lane[2].u_despread_lane/sum_i[8]/D``
     - 20
     - 4
     - 7
     - 97
   * - 9
     - +3.3
     - ``s_axis_tvalid``
     - ``u_zc_store/u_gate/u_icg/ENA``
     - 7
     - 2
     - 0
     - 111
   * - 10
     - +3.4
     - ``u_cordic/stage_y[9][25]/QN``
     - ``u_cordic/stage_x[10][25]/D``
     - 18
     - 2
     - 6
     - 63
   * - 11
     - +3.8
     - ``u_cordic/stage_y[9][25]/QN``
     - ``u_cordic/stage_x[10][24]/D``
     - 18
     - 2
     - 6
     - 66
   * - 12
     - +4.6
     - ``u_zc_store/half/QN``
     - ``g_lane[0].u_despread_lane/sum_i[18]/D``
     - 19
     - 5
     - 3
     - 119
   * - 13
     - +4.8
     - ``u_cordic/stage_y[4][25]/QN``
     - ``u_cordic/stage_y[5][24]/D``
     - 19
     - 1
     - 4
     - 77
   * - 14
     - +5.4
     - ``u_zc_store/half/QN``
     - ``g_lane[0].u_despread_lane/sum_i[8]/D``
     - 19
     - 3
     - 11
     - 126
   * - 15
     - +5.4
     - ``u_zc_store/half/QN``
     - ``g_lane[0].u_despread_lane/carry_i[8]/D``
     - 18
     - 3
     - 10
     - 106
   * - 16
     - +5.5
     - ``u_zc_store/half/QN``
     - ``g_lane[0].u_despread_lane/sum_q[18]/D``
     - 18
     - 3
     - 1
     - 113
   * - 17
     - +5.6
     - ``u_zc_store/half/QN``
     - ``g_lane[0].u_despread_lane/carry_i[7]/D``
     - 19
     - 5
     - 6
     - 109
   * - 18
     - +6.0
     - ``m_axis_tready``
     - ``u_result_egress/count[0]/D``
     - 7
     - 2
     - 0
     - 19
   * - 19
     - +6.4
     - ``u_zc_store/half/QN``
     - ``g_lane[0].u_despread_lane/sum_i[16]/D``
     - 18
     - 3
     - 7
     - 118
   * - 20
     - +7.3
     - ``u_zc_store/half/QN``
     - ``g_lane[0].u_despread_lane/sum_q[9]/D``
     - 19
     - 3
     - 8
     - 103

Routed database
---------------

Detailed route took 53.8 minutes and ended with no marker. The ECO stage's extraction of the routed database, before its changes, gives:

.. list-table::
   :header-rows: 1

   * - Figure
     - trial-1, 1.0 ns (release 1.5's layout)
     - trial-3, 833 ps
   * - global route: setup WNS at SS (ps)
     - +63.9
     - +0.5
   * - routed: setup WNS at SS (ps)
     - +93.65
     - +19.26
   * - gap between global route and routed (ps)
     - 29.8
     - 18.8
   * - routed: hold at SS, TT, FF (ps)
     - +20.12, +8.80, -2.62
     - +18.62, +9.18, -0.04
   * - SLVT share without spares, routed
     - 26.46%
     - 26.35%

Setup at SS by endpoint, routed, before the ECO stage: none under 0 ps, 5 between 0 and 25 ps, 163 between 25 and 50 ps, 207 between 50 and 75 ps, 320 between 75 and 100 ps, 877 between 100 and 150 ps, 1,303 between 150 and 200 ps, 2,254 between 200 and 300 ps and 12,958 at 300 ps or more (``5_2_eco.txt``). ``trial_paths.tcl`` on the same database and extraction (the command of ``make trial-paths-routed``) finds the 168 endpoints under 50 ps in the despread lanes (82), the egress (58), the CORDIC (17), the crossbar (8), the ZC store and the top (3). The accumulator loops have +199.9 (lag), +216.3 (phase) and +176.7 ps (intercept), the ZC store's clock-gate enable from ``s_axis_tvalid`` +34.8 ps, ``s_axis_tready`` +25.5 ps, and ``m_axis_tready`` +19.4 ps. The worst path is again the ZC half select into lane 0 (+19.3 ps).

The routed database gains 18.8 ps of setup at SS over global route here, against 29.8 ps in trial-1. The gate for detailed routing at 833 ps is therefore no overflow and a global-route setup at SS of -18.8 ps or better (design review, S1). The trial passed it at +0.5 ps.

No RTL change
-------------

No path class and no unit fails at global route, the accumulator loops keep 154 ps or more, and the SRAM paths keep 239 ps or more, so no path of the trial calls for an RTL change. The RTL stays release 1.5.1's, and the pipeline, the latencies and the locked bench's results are unchanged.

Pictures
--------

.. image:: images/trial-3_placed.png
   :alt: Placed and stitched database of trial-3, cells coloured by unit, SRAMs dark

.. image:: images/trial-3_congestion.png
   :alt: Global-route congestion of trial-3, largest usage of M2 to M7 in each GCell
