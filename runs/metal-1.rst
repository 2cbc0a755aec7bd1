metal-1: trial of the metal revision 1.4
========================================

The patched database was judged by ``signoff run --only frozen,rtl,slack,routing,drc,lvs`` before the release run, with the revision built by ``flow/metal.mk`` on a copy of release 1.3's base results and ``[frozen] start`` on the 6_final.odb of this session's first rebuild of commit 572219d. The rebuild's base view equalled ``signoff/base_view.txt``, which was made from release-5's own database, and its stage figures equalled release-5's to the last digit.

First trial: an earlier patch
-----------------------------

The first trial ran on a revision that had been built from an earlier output of ``scripts/metal_patch.py``, 43 spare gates and a spare flop on 94 patch nets. Slack, frozen and LVS passed, and rtl, routing and DRC failed.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 135 s
   PASS  frozen       15 of 15 items passed, 160 s
   PASS  lvs          7 of 7 items passed, 257 s
   FAIL  routing      5 of 7 items passed, 698 s
         fail rules/Corner_Spacing/M2: 4 ...
         fail rules/Corner_Spacing/M3: 24 ...
   FAIL  drc          3 of 4 items passed, 729 s
         fail rule/M3.S.6: 3 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
   FAIL  rtl          5 of 6 items passed, 742 s
         fail registers: 14 of 8955 registers' next states differ from the RTL: u_core_regs.frame_errors[12], ...

The rtl check found the count registers without the clear. That version of the script looked for changed registers by simulation alone, and the clear's decode of 16 address and control bits was never hit by 4,096 random vectors, so the count registers looked unchanged. The script now proves every endpoint that simulation calls unchanged (ABC's equivalence check and a SAT proof) and adds each counterexample to the vectors. Its committed patch has 19 changed endpoints and a new register, and it is proved against the new netlist on all 365 endpoints of ``core_regs``.

The routing and DRC markers were corner-to-corner spacing between a patch wire and a held wire. The detailed router saw the held nets only as special wires, against which it does not apply the corner rule, so its own report was clean. The frozen check passed with ``nets_rerouted`` 94, no cell added, removed, resized or moved, and every held layer unchanged. Hold at FF was +5.5 ps and setup at SS +105.9 ps, as in release-5.

Second trial: the committed patch
---------------------------------

The committed patch went through release-6 (runs/release-6.rst), whose sign-off passed rtl, frozen, rebuilt, slack, DRC and LVS and found 13 corner-spacing markers in the routing check. The second trial tried two fixes of the routing on the same patch and base, with the committed flow otherwise.

A non-default rule of wider spacing on the patch nets, so that the router keeps their corners away from the held shapes, left 1,085, 561 and 439 router markers after its first passes, since pin access near the register block has no room for it, and was dropped.

The flow now routes in rounds (``flow/metal_rounds.py``). After each round the patch nets are spliced into the database, and ``flow/metal_check.py`` runs ``drt::check_drc`` on it with every net a regular routed net, in the tile sizes that sign-off's routing check uses. A marker on a patch net puts a keep-out of 15 nm on its layer at the marker in the next round, and only the nets with markers are routed again, with the others held. Markers among held nets alone are compared with the base and must not be new.

.. code-block:: text

   round 1: route 619 s 4.0 GB, splice 27 s 0.7 GB, check 131 s 3.8 GB, 3 markers on patch nets
   round 2: route 361 s 4.2 GB, splice 24 s 0.7 GB, check 131 s 3.8 GB, 1 markers on patch nets
   round 3: route 172 s 3.9 GB, splice 23 s 0.7 GB, check 135 s 3.8 GB, 0 markers on patch nets
   metal_compare: PASS, the changed nets are exactly the 48 patch nets
   metal_check: PASS, no marker on a patch net

The router session of each round also gives M2 and M3 a spacing table (20 nm where two shapes do not run side by side, 18 nm where they do), which exists only in that session. Alone, the keep-outs went from 14 to 8 markers, and with the table from 3 to 1 to 0. A second clean run gave the same counts. The route step took 29 min 35 s and the whole revision 42 min.

Sign-off's trial on the result (``--only frozen,rtl,slack,routing,drc,lvs``, 16.5 min) passed every check it ran, with the verdict SIGNOFF PARTIAL that ``--only`` gives:

.. code-block:: text

   frozen 15 of 15, rtl 7 of 7, slack 36 of 36, routing 6 of 6, drc 3 of 3, lvs 7 of 7
   nets_rerouted 48, router_violations 0, drc_violations 0, setup_slack_ns 0.059192, hold_slack_ns 0.005493

The DRC deck ran on 77 of the 384 windows, so its clean M3.S.6 result is a sample. The loop's failure after three rounds with markers left was never run on a real input. The result has not been through a release run.

The check was seen to fail on an earlier first-round route (14 markers on patch nets) and, with exit 1, on a copy of a revision with a patch wire moved to 18.7 nm from a held wire's corner (``make metal-check-bad-input``).


Third trial: keeping V4 and M5
------------------------------

Release-6 changed V4 and M5 only because every patch net was routed again whole. Of the 48 patch nets, 13 keep every base pin and only gain pins (``frame_error_event``, ``net4635``, ``req_address[3]`` and ten nets of ``u_core_regs``), and only ``req_address[3]`` has base shapes on V4 and M5 (one M5 segment and two VIA45, the 3 M5 and 2 V4 shapes that release-6 removed). The other 35 are new nets, tie nets that lose spare inputs, and nets that lose pins. The trial kept the base wire of each of the 13 nets and routed only the branches to their new pins, on the committed patch and release-6's rebuilt base, at 8 threads. Four forms were tried, each judged by the router's own count and by the check after the first splice.

.. list-table::
   :header-rows: 1

   * - Form
     - Router markers
     - Check after splice
     - Outcome
   * - base wire as special wires of the net itself
     - 0 after 4 iterations
     - 74 on patch nets, shorts of other patch wires over the kept wires
     - the router ignores special wires of a net that it routes, stopped
   * - base wire on a special net of its own, the net routed between its new pins and the nearest old pin
     - 1 to 2 from the 5th to the 21st iteration
     - not reached
     - stopped; the router writes its markers only at its end, so they were not read
   * - as above, with a block pin laid on the nearest segment of the base wire as the anchor
     - 15 after 6 iterations
     - not reached
     - stopped, markers not read
   * - as the second, with the kept via at the anchor pin and the M2 segments on it left to the router
     - 0 after 6 iterations (397 s)
     - 2, 1 and 1 in three rounds
     - failed the route stage

In the last form the router's VIA12 on the anchor pin ``u_core_regs/_1168_/C`` of ``u_core_regs/_0858_`` overlapped the kept VIA12 without matching it, in all three rounds, and another patch net ran over an M2 segment that had been left to the router in the first round:

.. code-block:: text

   round 1: route 428 s 5.5 GB, splice 25 s 0.7 GB, check 131 s 3.8 GB, 2 markers on patch nets
     Cut_Short V1 41544 108684 41562 108702 u_core_regs/_0858_
     Short M2 42079 114390 42359 114408 m14_g10 u_core_regs/_0794_
   round 2: route 100 s 2.9 GB, splice 28 s 0.7 GB, check 145 s 3.8 GB, 1 markers on patch nets
   round 3: route 98 s 2.9 GB, splice 33 s 0.7 GB, check 148 s 3.8 GB, 1 markers on patch nets
   error: 1 markers on patch nets after 3 rounds

The stage failed there, which is the rounds loop's failure on a real input. The revision never came out of the route stage, so the sign-off trial ``--only frozen,rtl,slack,routing,drc,lvs`` was not run on it. Release 1.4 therefore keeps the rounds flow of 2793d09, which routes each patch net whole, and is released with nine new masks. The code of the four forms was not committed. A form that merges the router's via with the kept one at the anchor, or that routes to a kept via rather than to a pin, was not tried.

The loop's failure with the committed flow
------------------------------------------

At commit a973841 (route step without the wait on the machine, rounds from ``PCA_METAL_ROUNDS``), the committed patch on release-6's rebuilt base was routed twice at 8 threads. With the three rounds of the flow it gave 3, 1 and 0 markers on patch nets, as the second trial did. With ``PCA_METAL_ROUNDS=1`` the first round left the same 3 markers and the route stage failed the build:

.. code-block:: text

   round 1: route 564 s 4.0 GB, splice 25 s 0.7 GB, check 142 s 3.8 GB, 3 markers on patch nets
     Corner_Spacing M3 41022 116537 41040 116539 u_core_regs/_0799_ u_core_regs/_0848_
     Corner_Spacing M3 41130 114077 41148 114079 u_core_regs/_0762_ u_core_regs/net4630
     Corner_Spacing M3 41742 115229 41760 115231 m14_g12 u_core_regs/_0764_
   error: 3 markers on patch nets after 1 rounds
   make: *** [flow/metal.mk:40: .../stamps/route] Error 2
