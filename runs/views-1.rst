views-1: timing views of release 1.5.1 on release-9's routed database
=====================================================================

``make handoff HANDOFF_DATABASE=...`` ran the hand-off of commit 8f32710 on the final database of run release-9 (``/var/cache/pca-rel9-build``, outside the repository), with its own hand-off folder. It was run several times while the views were built, and each fault below was found in one of those runs. The figures are from the last, with every view, comparison and the two-instance test made by the committed scripts. The sessions of views, comparison and top took 15.6 min with two flat sessions at a time on four threads each.

Faults found on the way
-----------------------

- OpenSTA 3.1.0 keeps the reduced parasitics of an output net after ``set_load`` on its port. Sweeping the load over one session left ``s_axis_tready`` at 718.8 ps from 0.5 to 10 fF, while fresh sessions gave 713.3, 724.2 and 742.7 ps at 1, 5 and 12 fF. A probe at 7 fF then found the views' late outputs up to 20.5 ps early. The session now reads the output nets' parasitics again after each load, which gave the fresh sessions' values exactly.
- ``write_timing_model`` leaves the output loads changed. Flat figures taken after it gave ``s_axis_tready`` 710.50 ps against 718.76 ps without it. It now runs last, for the pins and their capacitance only.
- Without ``set_propagated_clock`` the comparison's wrapper took the clock-tree path arcs out of every arc (``m_axis_tlast`` late 161.0 against 435.7 ps). The comparison sets propagated clocks, as a top must.
- With ``scan_en`` given an input delay against both clocks in mode shift, the paths between the clocks through it took the crossing bound (-969.5 ps at SS). They are false in the views' constraints (``flow/views_shift.sdc``).
- In the two-instance top, x1 neighbours drove the ingress pins at up to 228 ps at SS, and scalar setup values were up to 30.6 ps above flat timing. The lumped pin capacitance (up to 13.4 fF of wire) made early clock-to-output of the neighbour 15.3 ps later than over the extracted wire, and the ``hresetn`` bound was 7.3 ps loose with a 44.7 ps driver. The checks became tables over the input slew, the early views give the gates' capacitance alone, and the reset bounds are taken at 80 ps.

Results
-------

``check_handoff`` passed on the 27 views, with 473 timing groups in each library, no Warning 1111 and the reset bounds 929.6 ps (``rst_n``) and 916.4 ps (``hresetn``). The six comparisons passed with every figure within 0.01 ps of flat timing and no missing arc. ``write_views`` took the ``scan_en`` checks of mode func from mode shift at each corner (24 tables). Probes at SS func against freshly timed flat designs:

.. list-table::
   :header-rows: 1

   * - Condition
     - Setup, inputs
     - Hold, inputs
     - Late outputs
     - Early outputs
   * - 7 fF on every output
     - 0.0
     - 0.0
     - -0.1 to +0.2
     - -0.1 to +0.2
   * - 40 ps at the data inputs
     - 0.0
     - 0.0
     - 0.0
     - 0.0
   * - 10 ps at the clocks
     - +1.8 to +2.0
     - +1.9 to +2.2
     - +1.9 to +2.2
     - +1.8 to +2.0
   * - 40 ps at the clocks
     - -2.9 to -2.6
     - -3.2 to -2.9
     - -3.2 to -2.9
     - -2.8 to -2.6

The two-instance top passed (``build/handoff/work/top/two_instance_top.txt``):

.. code-block:: text

   two_instance_top: SS func setup, inputs: 354 pins, views minus flat -6.2 to +0.1 ps, worst slack views 356.9, flat 361.3 ps
   two_instance_top: SS func hold, inputs: 354 pins, views minus flat -100.3 to +0.0 ps, worst slack views 131.5, flat 133.3 ps
   two_instance_top: SS func hold, outputs: 222 pins, views minus flat -0.0 to +0.0 ps, worst slack views 38.7, flat 38.7 ps
   two_instance_top: SS func bound, inputs: 4 pins, views minus flat -15.6 to -11.0 ps, worst slack views 833.6, flat 844.6 ps
   two_instance_top: FF func hold, inputs: 354 pins, views minus flat -41.4 to -0.1 ps, worst slack views 55.9, flat 56.3 ps
   two_instance_top: FF func hold, outputs: 222 pins, views minus flat -0.1 to +0.0 ps, worst slack views 2.8, flat 2.8 ps
   two_instance_top: FF func capture clock 28 ps late: hold misses flat 118, views 118
   two_instance_top: PASS

Release 1.5's ``pca_fast.lib`` (run release-9), timed by hand in the same top with the capture clock 28 ps late, one library for both analyses and the top's derates on it, found 48 of the 118 misses, worst -3.93 ps against -10.66 ps in flat timing. Its hold at the outputs was 1.0 to 88.7 ps above flat timing, worst at ``s_axis_tready`` and ``m_axis_tvalid``.

``tests/cases/views_bad/run.sh`` failed as it must on this folder: each of the six planted views failed the comparison with its own line, check_handoff failed on the set with one library short of an arc (``missing arc irq hclk rising_edge`` and Warning 1111), and the two-instance top failed on views whose FF func early clock-to-output was 30 ps late.

Not checked: TT in the two-instance top, and the probes at TT, FF and in mode shift.
