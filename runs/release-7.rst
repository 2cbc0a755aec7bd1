release-7: release run of release 1.4, routed in rounds
=======================================================

``make signoff`` ran once in a clean checkout of commit a973841 with an empty build folder, on 8 threads, from 14:58 to 17:52 UTC, without stopping. It rebuilt release 1.3's base from the tree of commit 572219d with the base's own make under ``env -i`` (runs/base-make.rst), synthesized the new RTL, computed the patch again and compared it with ``eco/metal_1_4.patch`` (equal), applied it, routed the patch nets in rounds with every other net held, and built the views, the hand-off, both pictures, sign-off and the own checks.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - From
     - Time
   * - base of 572219d: synthesis, floorplan, placement, scan, tree, global route, detailed route, ECO stage, final
     - 14:58
     - 1 h 40 min (3.8, 1.5, 10.4, 0.9, 3.4, 5.2, 35.5, 30.9 and 7.6 min)
   * - synthesis of the new RTL
     - 16:39
     - 3.7 min
   * - patch computed again and compared
     - 16:43
     - 2.8 min
   * - patch applied
     - 16:45
     - 5 s
   * - route in three rounds
     - 16:45
     - 26 min 18 s
   * - splice and compare
     - 17:12
     - 1 min
   * - final report, GDS, compare, router's check, antennas
     - 17:13
     - 9.4 min
   * - base view, hand-off views and pictures
     - 17:22
     - 8.8 min
   * - sign-off (``-j 8``) and own checks
     - 17:31
     - 21 min

The base's stage figures equal release-6's and release-5's, run times aside, and its view equals ``signoff/base_view.txt``.

Rounds
------

.. code-block:: text

   round 1: route 569 s 4.0 GB, splice 24 s 0.7 GB, check 129 s 3.8 GB, 3 markers on patch nets
   round 2: route 374 s 4.2 GB, splice 29 s 0.7 GB, check 126 s 3.8 GB, 1 markers on patch nets
   round 3: route 166 s 3.9 GB, splice 24 s 0.7 GB, check 136 s 3.8 GB, 0 markers on patch nets
   metal_compare: PASS, the changed nets are exactly the 48 patch nets
   metal_check: PASS, no marker on a patch net and none new among held nets

Round 1 routed all 48 patch nets and left three Corner_Spacing markers on M3 (``u_core_regs/_0799_``, ``u_core_regs/net4630`` and ``m14_g12`` against held nets). Round 2 routed those three nets again and round 3 one. The patch nets' wire is 173.97 um on M2, 478.30 on M3 and 233.38 on M4, with no layer above M4. Every count and figure of the rounds equals the trial on release-6's base (run metal-1).

Patch nets and layers
---------------------

Sign-off's ``nets_rerouted`` is 48, with no cell added, removed, resized or moved. The patch nets are the 24 spare outputs (``m14_g01`` to ``m14_g23`` and ``m14_frame_errors_saturated``), the tie nets ``spare_087_lo``, ``spare_099_lo``, ``spare_100_lo``, ``spare_101_lo`` and ``spare_113_lo``, and the base nets ``frame_error_event``, ``net4386``, ``net4635``, ``req_address[3]`` and, in ``u_core_regs``, ``_0202_``, ``_0215_``, ``_0230_``, ``_0231_``, ``_0336_``, ``_0408_``, ``_0466_``, ``_0756_``, ``_0794_``, ``_0799_``, ``_0858_``, ``_0877_``, ``net3694``, ``net4630`` and ``net4654``.

.. list-table::
   :header-rows: 1

   * - Layer
     - M1
     - V1
     - M2
     - V2
     - M3
     - V3
     - M4
     - V4
     - M5
   * - shapes removed
     - 133
     - 133
     - 800
     - 330
     - 645
     - 50
     - 83
     - 2
     - 3
   * - shapes added
     - 157
     - 157
     - 1,098
     - 520
     - 1,356
     - 327
     - 502
     - 0
     - 0

Every other layer, V5 to M9 and V0 with the cell layers below it, is unchanged. ``scripts/m1_pads.py`` on the same databases: 136 new landing pads, 38 of them past their pin, every one of those pins with a stored access point and an on-track position whose pad stays inside, and 112 old pads removed, 22 of them past a pin.

Worst paths
-----------

The worst setup path at SS (+59.2 ps) starts at ``u_rst_sync/data_out`` and runs through the reset's buffer tree (``place4392`` to ``place4387``) into the register block, through ``u_core_regs/_1096_``, ``place3695`` and ``_1813_``, then through the four spares of the count's bit 0, to ``u_core_regs/frame_errors[0]``:

.. code-block:: text

   1.0083 v u_core_regs/_1813_/Y (AND2x2_ASAP7_75t_R)
   1.0283 ^ spare_100_inv1/Y (INVx2_ASAP7_75t_L)
   1.0640 v spare_087_nor0/Y (NOR2x1_ASAP7_75t_L)
   1.0945 ^ spare_100_nand0/Y (NAND2x1_ASAP7_75t_L)
   1.1132 v spare_100_oai0/Y (OAI21x1_ASAP7_75t_L)
   1.1135 v u_core_regs/frame_errors[0]$_SDFFE_PP0P_/D, required 1.1727, slack 0.0592

The worst hold path at FF (+5.5 ps) is the scan path from ``g_derotator[0].u_derotator/valid_1`` to ``u_tracking_filter/entry_sum_q[104]/SI``, outside the patch and as in release 1.3. In ``u_core_regs`` and the spare flop the worst hold is +11.8 ps at FF and +30.4 ps at SS.

Sign-off
--------

.. code-block:: text

   PASS  rebuilt      1 of 1 items passed
   PASS  frozen       15 of 15 items passed
   PASS  rtl          7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   FAIL  routing      6 of 7 items passed
         fail pending/rules/Corner_Spacing/*: nothing fails under the pending row pca:routing:rules/Corner_Spacing/*: remove the row
   PASS  record       17 of 17 items passed
   SIGNOFF FAIL pca (not signed off): 29 passed; failed: routing; not applicable: lock, antenna, levels, faults

The routing check passed on every rule and failed only because the pending row of release-6 was still listed. Every other check passed, and so did the own checks (scan shift, four-state reset simulation, SLVT 27.34% without the spares, outline, floorplan on the base, insertion at most 279.4 ps at SS and 193.5 ps at FF). ``check_handoff.py`` passed on 17 views.

.. list-table::
   :header-rows: 1

   * - Figure
     - release-5 (1.3)
     - release-6 (1.4)
     - release-7 (1.4)
   * - setup WNS at SS / TT / FF (ps)
     - +106.6 / +197.4 / +243.1
     - +62.3 / +197.9 / +244.2
     - +59.2 / +197.8 / +243.2
   * - hold WNS at SS / TT / FF (ps)
     - +22.1 / +13.5 / +5.5
     - +22.1 / +13.4 / +5.5
     - +22.1 / +13.5 / +5.5
   * - power at TT, clock (mW)
     - 52.87, 5.24
     - 52.87, 5.24
     - 52.87, 5.24
   * - IR drop VDD (% of VDD)
     - 1.35
     - 1.35
     - 1.35
   * - router markers in sign-off's check
     - 0
     - 13
     - 0

Record and release
------------------

``signoff run signoff/pca.toml --record`` on the same build (17:24 to 17:41, beside the run of ``make signoff``) wrote the figures to ``runs/signoff.csv``: SIGNOFF FAIL, 28 passed, failed routing on the pending row alone. The csv and the removal of the row from ``signoff/pending`` are commit b072dff. ``signoff run signoff/pca.toml --release --out build/signoff/release`` on the same build at b072dff (17:53 to 18:10) gave the verdict:

.. code-block:: text

   PASS  routing      6 of 6 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS pca: 30 passed; not applicable: lock, antenna, levels, faults

Release 1.4 is signed off. The DRC deck ran on 77 of the die's 384 windows, as in every run, so its clean result is a sample, and the 30,246 markers of the 16 rules that sign-off does not judge were not read.
