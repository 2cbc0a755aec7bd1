release-6: release run of release 1.4, the metal revision
=========================================================

``make signoff`` ran once in a clean checkout of commit 754d9ef with an empty build folder, on 8 threads, from 09:34 to 12:10 UTC, without stopping. It rebuilt release 1.3's base from the tree of commit 572219d (1 h 38 min, build/base/src), synthesized the new RTL, computed the patch again and compared it with ``eco/metal_1_4.patch`` (equal, 175 s), applied it, routed the patch nets with every other net held, and wrote the revision's views, the hand-off, the picture, the sign-off run and the own checks.

Base
----

The rebuilt base's view equals ``signoff/base_view.txt``, made from release-5's own database, and every figure of the base's stage summary (placement, tree, global route, detailed route, ECO stage and final) equals release-5's. Sign-off's rebuilt check passed.

Patch and routing
-----------------

.. code-block:: text

   Spares used: 24 (2 AOI3, 1 DFF, 7 NAND, 3 NOR, 8 NOT, 3 OAI3), largest distance 22.09 um.
   Self-check of u_core_regs: ... every one of the new netlist's 365 endpoints is equal on 67328 vectors (65536 random) and proved equal by SAT.
   detailed_route 439 s, markers on patch nets 0, markers among held nets 0, unrouted 0
   patch_wire_um M2:218.98 M3:482.56 M4:186.85
   nets compared 79516, held identical 79468 with 1582005 shapes
   layers with removed shapes: M1:145 V1:145 M2:842 V2:351 M3:671 V3:50 M4:83 V4:2 M5:3
   layers with added shapes: M1:170 V1:170 M2:1187 V2:569 M3:1429 V3:323 M4:503
   metal_compare: PASS, the changed nets are exactly the 48 patch nets

The 48 patch nets are the 24 spare outputs (``m14_g01`` to ``m14_g23``, ``m14_frame_errors_saturated``), the tie nets ``spare_087_lo``, ``spare_099_lo``, ``spare_100_lo``, ``spare_101_lo`` and ``spare_113_lo``, and the base nets ``frame_error_event``, ``net4386``, ``net4635``, ``req_address[3]``, ``u_core_regs/_0202_``, ``_0215_``, ``_0230_``, ``_0231_``, ``_0336_``, ``_0408_``, ``_0466_``, ``_0756_``, ``_0794_``, ``_0799_``, ``_0858_``, ``_0877_``, ``net3694``, ``net4630`` and ``net4654`` (the last fifteen in ``u_core_regs``). Sign-off's ``nets_rerouted`` is 48.

Sign-off
--------

.. code-block:: text

   PASS  rebuilt      1 of 1 items passed
   PASS  frozen       15 of 15 items passed
   PASS  rtl          7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   FAIL  routing      5 of 7 items passed
         fail rules/Corner_Spacing/M2: 2 ... clknet_4_6_0_u_core_regs/gated_clk and u_core_regs/_0799_ at 40.602 115.767 um, ...
         fail rules/Corner_Spacing/M3: 11 ... g_port_lane[1].u_lag_correlator/_0686_ and u_core_regs/_0466_ at 51.975 115.620 um, ...
   FAIL  record       15 of 17 items passed
         fail setup_slack_ns: 0.062346, recorded as 0.10661 (within 0.02)
         fail synth_cells: 80608, recorded as 78871 (within 1.58e+03)
   SIGNOFF FAIL pca (not signed off): 28 passed; failed: routing, record; not applicable: lock, antenna, levels, faults

Every marker of the routing check lies between a patch wire and a held wire. The router session holds the other nets as special wires, and the detailed router does not apply the corner rule against special shapes, so it reported none. The GDS deck ran on 77 of the 384 windows and found no judged marker this time. The record check failed on the two figures that the revision moves: setup at SS, whose worst path now ends at ``u_core_regs/frame_errors[0]`` through four spares (+62.3 ps against +106.6 ps), and the count of ``files.synth``, which is now the netlist written from the revised database (80,608, like release 1.3's written the same way) instead of release 1.3's synthesized netlist (78,871).

.. list-table::
   :header-rows: 1

   * - Figure
     - release-5 (1.3)
     - release-6 (1.4)
   * - setup WNS at SS / TT / FF (ps)
     - +106.6 / +197.4 / +243.1
     - +62.3 / +197.9 / +244.2
   * - hold WNS at SS / TT / FF (ps)
     - +22.1 / +13.5 / +5.5
     - +22.1 / +13.4 / +5.5
   * - power at TT, clock (mW)
     - 52.87, 5.24
     - 52.87, 5.24
   * - IR drop VDD (% of VDD)
     - 1.35
     - 1.35
   * - cells added, removed, resized, moved
     - 
     - 0, 0, 0, 0
   * - router markers in sign-off's check
     - 0
     - 13

The own checks passed: scan shift through the nine chains, the four-state reset simulation, SLVT 27.34% without the spares, outline, the floorplan on the base, and insertion at most 279.4 ps at SS and 193.5 ps at FF. ``check_handoff.py`` passed on 17 views, with 24 spares marked used. The free spares of the types that the patch used lie up to 24.2 um from the farthest cell (INVx2, NAND2x1, AOI21x1, OAI21x1), against 16.7 um before, since the patch took the spares near the register block.

Record and release
------------------

``signoff run signoff/pca.toml --record`` on the same build wrote the moved figures to ``runs/signoff.csv`` (commit 442b172, with the routing row in ``signoff/pending``): SIGNOFF FAIL, 28 passed, failed routing. ``signoff run signoff/pca.toml --release`` on the same build at 442b172 gave SIGNOFF FAIL with 29 checks passed and routing failed on the same 13 markers, so release 1.4 is not signed off.
