trial-1: the power levers of release 1.5 in one routed trial
============================================================

The trial ran ``make final`` in the working tree on commit 936096c with the levers uncommitted, 8 threads, from 19:10 to 21:12 UTC, on release 1.4's RTL with three of the levers chosen from run power-1: the clock tree's leaves as BUFx6f of at most 20 sinks within 50 um with no dummy loads, the estimate SRAMs' hold margin as a 26 ps minimum delay on their write-data pins, and the power recovery in the ECO stage (one size down for buffers and inverters, then threshold swaps, setup at SS kept at 50 ps). The tree reached the routed database and the ECO stage's recovery, and stopped in the ECO stage's second routing pass (below), so it has no final database and no sign-off run of its own. Release 1.3's base (the full-mask build of release-7, commit 572219d) is the comparison, because release 1.4 changed it in the interconnect alone.

Before it, the recovery was tried on release 1.3's routed database, in a scratch build with the ECO stage's own session. OpenROAD's ``repair_timing -recover_power 100 -setup_margin 50`` stopped there with a segmentation fault in ``grt::GlobalRouter::addDirtyNet``, called from ``dbInst::swapMaster`` in ``rsz::RecoverPower::downsizeDrvr`` (design review, P7). The scripted recovery then changed 34,221 cells in 761 s, took setup at SS from +106.44 to +50.15 ps with no recovered cell under 50 ps, and SLVT from 27.34% to 1.56% of the cells without spares. That run was stopped by hand in its routing pass, because its 21 GB and trial-1's detailed route (23 GB) filled the machine. The 3 ps guard was added after it.

Stages
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3's base (release-7)
     - trial-1
   * - insertion delay at SS, tree estimate (ps)
     - 313.8
     - 321.4
   * - insertion delay at FF, tree estimate (ps)
     - 218.6
     - 219.1
   * - clock buffers at the tree, dummy loads
     - 617, 181
     - 678, 0
   * - setup WNS at SS after the tree, global route (ps)
     - +86.4, +70.9
     - +94.7, +63.9
   * - global-route overflow
     - 0
     - 0
   * - routed, before the ECO stage: setup at SS (ps)
     - +106.44
     - +93.65
   * - routed, before the ECO stage: hold at SS, TT, FF (ps)
     - +22.13, +13.47, +3.44
     - +20.12, +8.80, -2.62
   * - placed cells, routed
     - 80,607
     - 80,902
   * - SLVT share without spares, routed
     - 27.34%
     - 26.46%

No clock pin was over 55 ps of slew at TT on the routed database, so the ECO stage split no leaf (release 1.3's stage split one CORDIC leaf).

Power at the tree
-----------------

``scripts/stage_power.tcl`` timed both tree databases at TT with the flow's wire estimate and the workload activity of sign-off's gate-level simulation of each netlist (for trial-1 from ``signoff run --only power -D stage=4_cts``, whose power step then stopped because the database has no routed net; for release 1.3 from release-7's activity). On release-7's routed sign-off build the script gave 19.770 mW of standard cells against sign-off's 19.783 mW.

.. list-table::
   :header-rows: 1

   * - Class (mW)
     - Release 1.3's tree
     - trial-1's tree
   * - clock buffers
     - 5.309
     - 4.625
   * - dummy loads
     - 0.125
     - 0
   * - clock gates
     - 0.068
     - 0.070
   * - flops
     - 6.250
     - 6.241
   * - hold buffers
     - 0.191
     - 0.176
   * - repair buffers
     - 0.874
     - 0.831
   * - logic
     - 7.235
     - 7.042
   * - standard cells
     - 20.076
     - 19.010

Hold buffers
------------

``scripts/hold_classes.py`` on the routed databases, before the ECO stage, by the endpoint that each chain of hold buffers ends on:

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.3's base
     - trial-1
   * - functional
     - 1,569
     - 1,380
   * - scan inputs
     - 340
     - 362
   * - tracking and ZC SRAM write data
     - 281
     - 284
   * - estimate SRAM address and enables (40 pins)
     - 111
     - 37
   * - estimate SRAM write data (256 pins)
     - 36
     - 29
   * - tracking and ZC SRAM address and enables
     - 10
     - 7
   * - all
     - 2,347
     - 2,099

The scan links were left in the order of the tree stage. They hold 362 of the hold buffers, and all hold buffers together took 0.19 mW in release 1.4 (run power-1), so the chain order was not changed.

Recovery
--------

From ``5_2_eco.txt``:

.. code-block:: text

   setup_buckets_before <0:0 0-25:0 25-50:0 50-75:0 75-100:1 100-150:244 150-200:381 200-300:1329 >=300:16132
   recovered_cells 33546 seconds 503
   recovered threshold SL->R 14445
   recovered threshold L->R 13543
   recovered threshold SL->L 4995
   recovered size BUFx24->BUFx16f 172
   recovered size INVx2->INVx1 126
   recovered size BUFx5->BUFx4f 98
   recovered size INVx4->INVx3 48
   recovered size BUFx3->BUFx2 45
   recovered size INVx3->INVx2 38
   recovered size BUFx6f->BUFx5 27
   recovered size (other steps) 9
   recovered_under_floor 0
   slvt_after_recovery 1.68% of 80902 standard cells, 1.72% of 79134 without spares
   setup_buckets_after <0:0 0-25:0 25-50:0 50-75:555 75-100:544 100-150:881 150-200:833 200-300:1617 >=300:13657
   recovered slow setup_wns_ps 53.01 hold_wns_ps 36.44
   recovered typical setup_wns_ps 184.14 hold_wns_ps 21.09
   recovered fast setup_wns_ps 249.67 hold_wns_ps 8.94

The buckets count endpoints by their worst setup slack at SS. The slower cells also took every hold endpoint over 5 ps, so the stage's hold repair had nothing left to do: no threshold swap and no delay cell.

Routing pass that failed
------------------------

The 563 resized cells changed 909 nets. The first routing pass routed them with every other net kept and left 2 markers on them and 102 among kept wires. The stage then routed the 909 nets and the 2 nets that the markers freed again from the start, and in that second pass the detailed router stopped at its third iteration (8,640 and 929 violations in the first two):

.. code-block:: text

   route pass 1 nets 909 local_guides 0 markers 2 kept_markers 102 freed 2
   [ERROR DRT-1231] Pin u_cordic/result_info\[3\]$_DFF_P_/SI does not have access point

The first pass took 25 minutes and the second had run 23 minutes when it stopped. In commit 925d4d8 a pass after the first routes only the nets of its remaining markers, and the other changed nets keep the wires of the first pass. That change has run only in release-8. A database from trial-1's recovery was not written, so sign-off's power check ran on trial-1's routed database before the ECO stage instead (``signoff run --only power -D stage=5_2_detail``).

Sign-off's power on the routed database
---------------------------------------

``signoff run signoff/pca.toml --only power -D stage=5_2_detail --out build/signoff/trial1-routed`` on trial-1's routed database before the ECO stage, so with the tree and hold levers and without the recovery, against release-7:

.. code-block:: text

   trial-1 5_2_detail  power_mw 51.796  macro_power_mw 33.086  clock 4.426  sequential 6.217  combinational 8.067  leakage 1.050
   release-7           power_mw 52.869  macro_power_mw 33.086  clock 5.244  sequential 6.226  combinational 8.313  leakage 1.063
   standard cells      trial-1 18.710 mW, 1,494.6 nJ (94.6% of release-7's 1,580.4 nJ); workload_ns 79,884.37 in both

The recovery's share was measured with ``scripts/stage_power.tcl`` on sign-off's copy of the same database, its extraction and its workload activity, once as it stands and once with the 33,546 swaps of ``5_2_eco.txt`` applied and the wires as they were. On that copy the script gives 18.698 mW of standard cells against sign-off's 18.710 mW (on the flow's own ``5_2_detail.odb`` it read 0.66 mW less in the clock buffers, whose nets the extraction names differently, so that database was not used).

.. list-table::
   :header-rows: 1

   * - Class (mW)
     - Routed
     - With the recovery's swaps
   * - logic
     - 7.037
     - 6.061
   * - flops
     - 6.217
     - 5.982
   * - clock buffers and gates
     - 4.426
     - 4.399
   * - repair, hold, port and spare cells
     - 1.019
     - 0.985
   * - leakage of the standard cells, included above
     - 0.277
     - 0.050
   * - standard cells
     - 18.698
     - 17.428

The recovery takes 1.27 mW, most of it from the internal power of the slower cells and from their leakage. Added to sign-off's figure it gives about 17.44 mW, or 1,393 nJ (88% of release-7's), before the nets of the resized cells are routed again. Only the release run measures the whole set with sign-off's check.

Not run
-------

The ECO stage's check, the final stage, the hand-off views and the rest of sign-off. The chain order for fewer hold buffers on scan links was not tried.
