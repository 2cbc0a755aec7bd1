trial-2: threshold-only recovery with a slew guard, on release-8's routed database
==================================================================================

The trial took release-8's build folder (``flow`` and ``scan``, routed database ``5_2_detail.odb`` and its extraction ``5_2_eco_before.spef`` unchanged) into a clean clone of commit 5c32684, and ran there the ECO stage's sessions ``flow/eco.tcl`` and ``flow/eco_check.tcl``, fill, ``do-final`` and ``do-gds`` by hand, on 8 threads, from 01:12 to 01:41 UTC. Sign-off then ran ``--only slack,electrical,power,goals,clocks`` on it (``build/signoff/trial2``). Commit 5c32684 drops the downsizing from the recovery and undoes a threshold swap where any pin of the cell's output nets goes over 280 ps of slew (specification, section Power recovery; design review, P9). The routed database is the same as release-8's, so the stages up to routing were not run again.

ECO stage
---------

From ``5_2_eco.txt``:

.. code-block:: text

   before slow setup_wns_ps 93.65 hold_wns_ps 20.12
   before fast setup_wns_ps 260.65 hold_wns_ps -2.62
   slvt_before 25.88% of 80902 standard cells, 26.46% of 79134 without spares
   setup_buckets_before <0:0 0-25:0 25-50:0 50-75:0 75-100:1 100-150:244 150-200:381 200-300:1329 >=300:16132
   recovered_cells 33277 seconds 766
   recovered threshold SL->R 14747
   recovered threshold L->R 13707
   recovered threshold SL->L 4823
   recovered_under_floor 0
   slvt_after_recovery 1.69% of 80902 standard cells, 1.73% of 79134 without spares
   setup_buckets_after <0:0 0-25:0 25-50:0 50-75:537 75-100:492 100-150:898 150-200:873 200-300:1734 >=300:13553
   recovered slow setup_wns_ps 53.00 hold_wns_ps 36.44
   recovered fast setup_wns_ps 248.51 hold_wns_ps 7.77
   delay_cells 0
   changed_cells added 0 reconnected 0 swapped 33277
   after slow setup_wns_ps 53.00 hold_wns_ps 36.44
   after fast setup_wns_ps 248.50 hold_wns_ps 7.77
   recovered_under_floor_after 0 of 33277

No net was routed again, so the extraction after the stage gives the recovery's own figures within 0.01 ps, and no recovered cell is under the floor. The recovery took 766 s against 587 s in release-8, for the slew of every pin on the output nets; the whole ECO stage with its two extractions, fill and the route's report took 22 minutes, against 132 minutes for release-8's four routing passes. Release-8's recovery changed 33,546 cells (563 of them resized); this one changes 33,277, and the slew guard kept back the flops whose loads would pass 280 ps.

Sign-off, partial
-----------------

.. code-block:: text

   FAIL  electrical   13 of 14 items passed
         fail pending/slew/*: nothing fails under the pending row pca:electrical:slew/*: remove the row
   PASS  slack        36 of 36 items passed
   PASS  power        4 of 4 items passed
   PASS  clocks       16 of 16 items passed
   ERROR goals        3 of 7 items passed (the other four need checks that this run left out)

Max slew at SS is 278.6 ps (``u_tracking_filter/entry_lag_i[115]$_DFFE_PP_/SI``), with no pin over 320 ps in either mode at any corner: release-8's 45 misses are gone, and only the pending row is left to remove. Setup at SS is +53.0 ps (``u_cordic/stage_y[6][25]`` to ``u_cordic/stage_x[7][21]/D``), against +36.4 ps in release-8, hold +36.4, +21.0 and +7.8 ps at SS, TT and FF, clock-pin slew 45.8 ps at TT.

Power at TT on the workload of 79,884.37 ns: 50.53 mW for the block and 50.53 - 33.09 = 17.45 mW for the standard cells, so their energy is 1,393.7 nJ, 88.2% of release-7's 1,580.4 nJ, against 1,393.0 nJ with the downsizing in release-8. Without release-8's 563 smaller buffers and inverters, and with the swaps that the slew guard keeps back, the energy is 0.7 nJ (0.05%) above release-8's.

Decision: the release run (release-9) runs commit 5c32684.
