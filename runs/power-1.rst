power-1: where the power goes
=============================

Release 1.4 of ``pca`` draws 52.87 mW at TT on sign-off's workload (``test=workload,seed=1``, 79,884.37 ns with ``clk`` at 1 ns), of which sign-off puts 33.09 mW in the six SRAMs. This run splits the other 19.78 mW, the standard cells, by class of cell, on release-7's sign-off build. Every figure is read from or computed on that build. The SRAM power is an estimate, because the fakeram Liberty models hold one fixed energy per clock edge and a fixed leakage, and the limits add 3 mW for each SRAM.

What was run
------------

The scripts ran on the tree of commit 936096c with this record's files added, reading release-7's sign-off folder and writing only under ``build/power`` and ``build/power_bad``:

.. code-block:: text

   scripts/power_breakdown.py /var/cache/pca-rel7-build/signoff/pca          (83 s, exit 0)
   PCA_SIGNOFF=/var/cache/pca-rel7-build/signoff/pca tests/cases/power_bad/run.sh   (78 s, exit 1 as expected)

``scripts/power_breakdown.py`` reads ``report.json``, ``power/instances.tsv``, ``power/clocks.log`` and the ``[power]`` section of ``signoff/pca.limits.toml``. It then starts one OpenSTA session (``scripts/power_split.tcl``, ``openroad -threads 4``) that takes the Liberty files, ``layout/final.odb``, ``parasitics/TT.spef`` and ``activity/activity.tcl`` from sign-off's own ``power/power.tcl`` and repeats that script up to the activity, ``power/ports.sdc`` included. The session writes each cell's master, each pin's net and net type, Liberty capacitance and activity, and the power of every instance. Every one of the 209,001 instances got sign-off's power from it, within 1e-9 of the figure in ``instances.tsv``.

Cells are put in classes by function and net type from the database first and by name second. A buffer or inverter whose output net is of type CLOCK is a clock buffer, and one whose input is on a clock net and whose output drives nothing is a dummy load. The names ``clkbuf_*``, ``clk_input_buffer``, ``delaybuf_*``, ``sram_clock_buffer_*`` and ``eco_clock_split_*`` only divide the clock buffers into families. No cell with such a name or a ``clkload`` name lies off the clock nets, and no clock buffer has another name. Hold, port and repair buffers are named by the flow's prefixes, and the remaining cells are logic, by the top-level instance they belong to.

SRAM figure
-----------

The SRAMs' 33.09 mW is sign-off's ``macro_power_mw``. It is one of the four groups (clock, sequential, combinational, macro) that make up ``power_mw``. The figures ``internal_``, ``switching_`` and ``leakage_power_mw`` hold only what the SRAMs' Liberty models give, and not the 18 mW of ``power.macro_mw``:

.. code-block:: text

   power_mw        52.8686 = clock 5.2436 + sequential 6.2264 + combinational 8.3130 + macro 33.0856
                   52.8686 = internal 26.7320 + switching 7.0739 + leakage 1.0627 + power.macro_mw 6 x 3.0
   macro_power_mw  33.0856 = Liberty 15.0856 (internal 14.2961 + switching 0.0161 + leakage 0.7734) + 18.0000
   standard cells  19.7830 = 52.8686 - 33.0856 mW, and 19.7830 x 79,884.37 ns / 1000 = 1,580.4 nJ
   whole block     52.8686 mW x 79,884.37 ns / 1000 = 4,223.4 nJ (workload_energy_nj), 2,643.0 nJ of it in the SRAMs

.. list-table::
   :header-rows: 1

   * - SRAM
     - Model
     - Clock pin (transitions/s)
     - Liberty (mW)
     - power.macro_mw (mW)
     - In macro_power_mw (mW)
   * - ``u_estimate_buffer/g_macro[0..3].u_sram``
     - fakeram_256x64
     - 2.00e9
     - 2.8200 to 2.8203 each
     - 3.0 each
     - 23.2804
   * - ``u_tracking_filter/u_tracking_ram``
     - fakeram_256x128
     - 1.31e9
     - 1.8918
     - 3.0
     - 4.8918
   * - ``u_zc_store/u_sram``
     - fakeram_256x128
     - 1.32e9
     - 1.9134
     - 3.0
     - 4.9134

Nearly all of the Liberty part is the clock pin's internal power, 1.345 pJ on every clock edge whatever the chip enable does, with 0.1289 mW of leakage for each SRAM. The four estimate SRAMs hang on the ungated register tree and see every edge (2.690 mW each). The tracking and ZC SRAMs are clocked from their units' gated trees.

Standard cells by class
-----------------------

Energy is over the workload's 79,884.37 ns, and the share is of the 19.7830 mW of standard cells.

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - mW
     - nJ
     - Share
   * - clock buffers
     - 618
     - 5.0631
     - 404.5
     - 25.59%
   * - dummy loads (``clkload*``)
     - 181
     - 0.1222
     - 9.8
     - 0.62%
   * - clock gates (``ICG*``)
     - 20
     - 0.0584
     - 4.7
     - 0.29%
   * - flops, clock pin
     - 8,651
     - 4.6310
     - 369.9
     - 23.41%
   * - flops, data
     - 
     - 1.4034
     - 112.1
     - 7.09%
   * - flops, leakage
     - 
     - 0.0240
     - 1.9
     - 0.12%
   * - hold buffers (``hold*``)
     - 2,347
     - 0.1897
     - 15.2
     - 0.96%
   * - port buffers (``input*`` 170, ``output*`` 102, ``scan_in_buffer_*`` 9, ``scan_out_buffer_*`` 9, ``scan_en_input_buffer`` 1)
     - 291
     - 0.0251
     - 2.0
     - 0.13%
   * - repair buffers (``place*`` 1,581 at 0.8596 mW, ``load_slew*`` 124, ``wire*`` 60)
     - 1,765
     - 0.8607
     - 68.8
     - 4.35%
   * - spare cells (``spare_*``: 1,608 unused, 24 used, 136 island ties)
     - 1,768
     - 0.1697
     - 13.6
     - 0.86%
   * - tie cells outside the islands
     - 22
     - 0.0000
     - 0.0
     - 0.00%
   * - fill, decap and tap
     - 128,387
     - 0.0000
     - 0.0
     - 0.00%
   * - logic
     - 64,945
     - 7.2358
     - 578.0
     - 36.58%
   * - all classes
     - 208,995
     - 19.7830
     - 1,580.4
     - 100.00%

No cell is named ``rebuffer*``, ``split*`` or ``max_cap*``. Of the spares' 0.1697 mW, 0.1677 mW is the clock pins of the 136 spare flops, which stay on the tree. The 24 spares of the patch draw 0.0013 mW.

The clock buffers divide into the tree's ``clkbuf_*`` (590 cells, 4.7188 mW), the delay buffers ``delaybuf_*`` (20, 0.1987 mW), ``sram_clock_buffer_*`` (6, 0.1305 mW), ``clk_input_buffer`` (1, 0.0135 mW) and ``eco_clock_split_1`` (1, 0.0016 mW). Clock buffers, dummy loads and clock gates are exactly the 819 cells of sign-off's clock group in ``power/clocks.log``, with its 5.2436 mW. The flops and the spare flops make its sequential group without the SRAMs (6.2264 mW).

Logic by unit:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - mW
     - nJ
     - Share
   * - ``g_lane[0..3].u_despread_lane``
     - 10,944
     - 3.0961
     - 247.3
     - 15.65%
   * - ``g_derotator[0]`` / ``[1]`` / ``[2]`` / ``[3]``
     - 3,749 / 3,851 / 3,851 / 3,851
     - 0.5824 / 0.6196 / 0.5816 / 0.6110
     - 46.5 / 49.5 / 46.5 / 48.8
     - 12.10% together
   * - ``g_port_lane[0..3].u_lag_correlator``
     - 8,444
     - 0.7170
     - 57.3
     - 3.62%
   * - ``u_port_transform``
     - 2,383
     - 0.5096
     - 40.7
     - 2.58%
   * - ``u_bin_crossbar``
     - 1,781
     - 0.1511
     - 12.1
     - 0.76%
   * - ``u_zc_store``
     - 681
     - 0.1463
     - 11.7
     - 0.74%
   * - ``u_cordic``
     - 10,351
     - 0.0960
     - 7.7
     - 0.49%
   * - ``u_estimate_buffer``
     - 965
     - 0.0428
     - 3.4
     - 0.22%
   * - ``u_ingress``
     - 447
     - 0.0249
     - 2.0
     - 0.13%
   * - ``u_tracking_filter``
     - 7,226
     - 0.0234
     - 1.9
     - 0.12%
   * - ``u_core_regs``, ``u_ahb_bridge``, ``u_result_egress``, ``u_pass2_control``, both reset synchronizers and the top level
     - 6,421
     - 0.0338
     - 2.7
     - 0.17%

Flops: clock pin and data
-------------------------

OpenSTA gives power per instance only. The session therefore computed the flops a second time with every pin except the clock (``D``, ``SI``, ``SE`` and the output ``QN``) set to zero transitions at its own duty, the clock pin keeping its activity. What remains is the clock pin's internal power with the data held, and leakage, which is unchanged. The data part is the rest of the flop's power, the output's internal and switching power included, because the output changes only when the data does. The other cells' power is the same before and after (28.6422 mW), since every pin has its own annotated activity and the output net's switching is counted at its driver.

.. list-table::
   :header-rows: 1

   * - Flops
     - Count
     - Clock pin (mW)
     - Data (mW)
     - Leakage (mW)
     - Total (mW)
     - Clock pin share
   * - functional (``SDFHx1`` L 8,648, R 3)
     - 8,651
     - 4.6310
     - 1.4034
     - 0.0240
     - 6.0584
     - 76.4%
   * - spare (``DFFHQNx1_ASAP7_75t_L``)
     - 136
     - 0.1677
     - 0.0000
     - 0.0003
     - 0.1679
     - 99.8%

Leakage by threshold
--------------------

Over the 80,608 cells without fill, decap and tap (sign-off's placed-cell count):

.. list-table::
   :header-rows: 1

   * - Threshold
     - Cells
     - Share of cells
     - Leakage (mW)
     - Share of leakage
   * - R (``_R``)
     - 43,408
     - 53.85%
     - 0.0040
     - 1.4%
   * - LVT (``_L``)
     - 15,642
     - 19.41%
     - 0.0315
     - 10.9%
   * - SLVT (``_SL``)
     - 21,558
     - 26.74%
     - 0.2538
     - 87.7%
   * - all
     - 80,608
     - 100%
     - 0.2893
     - 100%

Clock tree
----------

A leaf buffer drives flop, SRAM or clock-gate clock pins. A root buffer is driven by a clock port or by a clock gate, which gives the input buffer, ``clkbuf_0_hclk`` and the first buffer under each of the 20 gates. Every other tree buffer is a branch. The stage count is the number of buffers and gates from the port to the cell.

.. list-table::
   :header-rows: 1

   * - Level
     - Buffers
     - Masters
     - mW
     - nJ
     - Stages from the port
   * - root
     - 22
     - BUFx12f_ASAP7_75t_SL 22
     - 0.2282
     - 18.2
     - 1 (2), 6 to 10 (20)
   * - branch
     - 101
     - BUFx12f_ASAP7_75t_SL 101
     - 0.9161
     - 73.2
     - 2 to 11
   * - leaf
     - 495
     - BUFx12f_ASAP7_75t_SL 489, BUFx16f_ASAP7_75t_SL 6
     - 3.9187
     - 313.0
     - 2 (8, ``hclk``), 4 to 12 (487), most at 9 (190)

The 20 clock gates stand 5 to 9 stages from the port. Of the 20 delay buffers, 12 are branches and 8 are leaves whose only clock pins are clock gates'.

The 495 leaves drive 8,813 clock pins (8,651 flops, 136 spare flops, 6 SRAMs and 20 clock gates), from 1 to 24 each, median 24 and mean 17.8:

.. list-table::
   :header-rows: 1

   * - Clock pins per leaf
     - 1 to 4
     - 5 to 8
     - 9 to 12
     - 13 to 16
     - 17 to 20
     - 21 to 24
   * - Leaves
     - 20
     - 54
     - 89
     - 39
     - 14
     - 279

The 20 smallest leaves are the six SRAM clock buffers, 13 buffers whose only clock pins are clock gates' (the 8 delay buffers and 5 leaves of the ``clk_buffered5093`` tree) and one leaf with 4 flops.

There are 181 dummy loads, every one named ``clkload*`` with its output open. 175 are inverters (INVx1 to INVx13 and CKINVDCx5p33 to CKINVDCx20 in all three thresholds) and 6 are BUFx12f_ASAP7_75t_SL. 160 hang on leaf nets and 21 on branch nets. Their cost is estimated as their own power plus the switching power that their input capacitance adds to the driving nets, C V^2 density / 2 with the Liberty pin capacitance, 0.7 V and the net's activity. The same formula with the nets' whole capacitance gives sign-off's switching power of all 398 clock nets' drivers to 0.000%.

.. list-table::
   :header-rows: 1

   * - Dummy loads
     - Value
   * - own power
     - 0.1222 mW, 9.8 nJ
   * - input capacitance
     - 628.8 fF
   * - its switching on the driving nets
     - 0.1712 mW, 13.7 nJ
   * - estimate
     - 0.2934 mW, 23.4 nJ, 1.48% of the standard cells

Largest classes
---------------

The clock takes half of the standard cells' power. The tree, its dummy loads and gates draw 5.2436 mW (26.5%), and the flops' clock pins with the spare flops' another 4.7987 mW (24.3%). Leaf buffers alone draw 3.9187 mW. Logic follows with 7.2358 mW (36.6%), most of it in the four despreading lanes (3.0961 mW) and the four de-rotators (2.3946 mW). The flops' data part is 1.4034 mW (7.1%) and the repair buffers 0.8607 mW (4.4%), nearly all ``place*``. Leakage of the standard cells is 0.2893 mW (1.5%), 87.7% of it in SLVT cells. With the SRAM estimate the standard cells are 37.4% of the block's 52.87 mW.

Checks and bad inputs
---------------------

The script fails on a missing file or column, a line that it cannot parse (a field count unlike the header's, a value that is not a finite number, a last line without newline), on an instance that the session and ``instances.tsv`` disagree on, and when the classes miss the standard-cell total by more than 0.1%. On release-7's build the classes gave 19.7830 mW against 19.7830 mW (+0.0000%). ``tests/cases/power_bad/run.sh`` cut ``instances.tsv`` three ways under ``build/power_bad/``, and the script failed on each:

.. code-block:: text

   power_breakdown: FAIL .../power_bad/inside_line/power/instances.tsv: the last line has no newline (file cut short?)
   power_breakdown: FAIL instances.tsv gives 19.6438 mW of standard cells, and power_mw - macro_power_mw is 19.7830 mW
   power_breakdown: FAIL the session's instances differ from instances.tsv (109002, e.g. ['FILLER_100_1001', 'FILLER_100_1011', 'FILLER_100_1013'])

The last copy lost only fill, decap and tap cells of no power after line 100,000, so it passed the total and failed only at the session's comparison.

Not covered: glitch power, which sign-off leaves out because the activity comes from a run without cell delays. The dummy-load estimate leaves out the wire to the dummy loads. The flops' data part was not divided further between ``D``, ``SI`` and the output.
