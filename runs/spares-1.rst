spares-1: spare islands judged at global route
==============================================

The spare plan was tried by ``make grt`` on 8 threads in a clean checkout of commit c71cf33 with an empty build, against release-3's build of the same RTL and settings. The commit adds the islands after global placement (``flow/spares.tcl``), the flops' dont_touch after the tree and the SLVT share without spares. Synthesis gave the same 78,877 cells as release-3.

Insertion
---------

.. code-block:: text

   [INFO FLW-0951] 136 spare islands of 13 cells, 200.3 um2, 1.92% of the standard-cell area
   [INFO FLW-0922] placement check passed: constraints, 6 SRAMs and supply pins
   [INFO CTS-0011]  Clock net "clk_buffered5717_regs" for registers has 597 sinks.
   [INFO FLW-0945] 136 spare flops set dont_touch

Of the 150 grid points, 14 fell on an SRAM and moved to a place within half a pitch of an island already placed, so they were dropped. The 1.92% is of the cell area at global placement. The largest distance from any standard cell's centre to the nearest spare of each type, from ``scripts/check_floorplan.py``, was 17.6 to 19.7 um at global placement (a port buffer on the west edge, not yet legalized) and 16.4 to 16.7 um once placed and after global routing, against the 20 um aim.

The ungated ``clk`` register tree took the 136 spare flops beside its 461 registers. The tree builder gave it 38 buffers instead of 23, and the whole tree 597 buffers instead of 582. The largest insertion delay at SS after the tree moved from 317.2 to 318.1 ps.

Figures against release-3
-------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - release-3
     - spares-1
   * - placed setup WNS, SS (ps)
     - +160.5
     - +157.9
   * - placed cells / utilization
     - 79,636 / 46.89%
     - 81,404 / 47.48%
   * - setup WNS after the tree, SS (ps)
     - +88.5
     - +107.9
   * - hold buffers after the tree / after global route
     - 2,293 / 107
     - 2,286 / 62
   * - insertion delay after the tree, clk, SS max / min (ps)
     - 317.2 / 246.1
     - 318.1 / 258.8
   * - global-route setup WNS, SS (ps)
     - +70.3
     - +93.0
   * - global-route hold WNS, SS / FF (ps)
     - +27.7 / +9.4
     - +24.2 / +12.0
   * - global-route overflow
     - 0
     - 0
   * - global-route usage M2 / M3 / M4 (ORFS report)
     - 33.74% / 24.28% / 9.20%
     - 33.89% / 24.16% / 9.33%
   * - GCells over 85% / over 100%, largest of M2 to M7 (``flow/congestion_map.py``)
     - 2,917 / 247
     - 2,859 / 238

Setup and hold after the tree and global route are no worse than release-3's. The differences of a few picoseconds to tens of picoseconds in either direction come from the changed placement, as between any two placements of this block.

Congestion
----------

.. image:: images/spares-1_congestion.png

The map (``openroad -python -exit flow/congestion_map.py`` on both ``5_1_grt.odb``) counts the nets whose guides cover each GCell of 0.57 um against the layer's tracks, so it reads higher than ORFS's report, which takes off the layer adjustment. It serves only to compare the two runs. The hot regions are the same in both: the port-transform cluster west of centre, the de-rotator blocks along the south edge and the channel between the estimate SRAM pairs. Over windows of 20 by 20 GCells the mean usage differs by at most 2.1 points, and windows that hold an island are 0.18 points higher on average. No hot spot forms at an island.

Beyond global route
-------------------

The same build was then taken on with ``make final``. Detailed routing ended with no marker in 36.1 minutes. The ECO stage split one clock leaf and swapped seven cells, and its routing session was killed by the kernel's out-of-memory handler at 28 GB, when the detailed routing of run release-4 had started beside it. Nothing of this build is used further, since release-4 repeats its flow from the same inputs.

Decision
--------

The plan stands as tried, and release 1.3 is built from it (run release-4).
