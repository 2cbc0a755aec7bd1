cts-2: clock root, leaf size, chain order and hold margin at the clock-tree stage
===============================================================================

The stitched placement of run route-2 (RTL of commit 7e2edcc) was taken through the clock tree several times on 4 threads, each time with one set of changes, and judged before timing repair and after it. The insertion figures use the stage's placement parasitics with clock wires estimated on M5, as ``scripts/check_insertion.tcl`` reads them in the flow. The changes that held were committed in 9bf89f8.

Insertion delay
---------------

In route-2 the port drove the wire from x = 26 um to the root near the die centre, and the tree's latest pins were the SRAMs and the pass-2 control's leaves of 39 sinks (76 ps for the leaf stage alone at SS):

.. code-block:: text

        2   22.81  183.65   94.04   94.04 ^ clk (in)
        2   11.49   24.41   31.05  125.09 ^ clkbuf_0_clk/Y (BUFx12f_ASAP7_75t_SL)
   ...
       39   34.13   43.56   75.76  344.88 ^ clkbuf_leaf_23_u_pass2_control/gated_clk/Y (BUFx12f_ASAP7_75t_SL)

Moving the pin alone took the mean at FF down by 7 ps but left the port driving 22 fF, 94 ps at SS. A BUFx12f beside the pin took that to 32 ps.

.. list-table::
   :header-rows: 1

   * - Trial
     - Max SS (ps)
     - Mean SS (ps)
     - Max FF (ps)
     - Clock pins over 55 ps at SS
   * - route-2 tree, pin at 26 um
     - 358.6
     - 321.4
     - 251.1
     - not measured
   * - pin at 126 um
     - 366.1
     - 330.7
     - 244.4
     - not measured
   * - pin at 126 um, input buffer, leaves of 40
     - 330.0
     - 297.0
     - 234.5
     - 31
   * - pin at 126 um, input buffer, leaves of 24
     - 332.4
     - 295.8
     - 234.1
     - 4
   * - the same, after chain order and repair
     - 336.5
     - 295.8
     - not measured
     - 4

The latest pins are now the SRAMs (E1 at 336.5 ps). Four register clock pins stay over 55 ps at SS: three flops of ``u_port_transform`` that one upper-level buffer drives directly over 78 um, and the tracking SRAM, whose copy buffer drives 38 um. Adding ``-distance_between_buffers 40`` to the tree builder changed nothing measurable and was not kept.

Hold repair
-----------

Before repair, with the 20 ps margin, 7,588 endpoints were short of hold at FF. The scan inputs were four fifths of them, and the links inside one leaf only missed the margin:

.. list-table::
   :header-rows: 1

   * - Endpoints (route-2 tree)
     - Count
     - Worst slack (ps)
   * - scan input, launch in the same leaf
     - 3,509
     - +10.9
   * - scan input, launch in another leaf
     - 2,499
     - -86.5
   * - scan input from the scan-in port
     - 8
     - -59.0
   * - SRAM inputs (write data, address, enables)
     - 551
     - -66.2
   * - functional D inputs
     - 1,021
     - -69.2

Of the 9,083 buffers named ``hold*`` in route-2, 8,400 lay on scan paths (shift mode), 351 before the SRAM inputs and 328 on functional D inputs (func mode). Two causes were cut:

- Chain order. After the tree, each chain is stitched again with its flops grouped by leaf buffer, the groups in the order the chain first met them (``flow/scan_reorder.tcl``). Links between leaves fell from 3,510 to 666.
- Margin. In route-1 the worst hold slack fell from 20.0 ps after repair to 7.5 ps at sign-off, and 20 endpoints ended under 15 ps, so the flow margin is 15 ps on top of the SDC's 10 ps uncertainty.

.. list-table::
   :header-rows: 1

   * - 
     - route-2 tree
     - cts-2 (24 sinks, chain order, 15 ps)
   * - endpoints repaired
     - 7,089
     - 2,836
   * - hold buffers inserted
     - 10,049
     - 4,247
   * - of them on scan paths
     - about 8,400
     - about 2,600
   * - hold WNS at FF after repair (ps)
     - +19.7
     - +15.0
   * - setup WNS at SS after repair (ps)
     - +47.2
     - +30.3
   * - cells
     - 91,071
     - 85,400

The lower setup slack comes from a zc_store to despread-lane path whose launch clock is now later; it is repaired in the later stages.

What went wrong
---------------

Two versions of the chain script crashed or stopped the stage. ``repair_design`` right after restitching crashed in ``dbModITerm::getParent``, and removing the chain's orphaned repair buffers with ``remove_buffers`` stopped on ``EST-0104`` (inconsistent parasitics) until the parasitics were estimated first. Neither happened on a database read back from disk, so both come from editing the netlist in the session. The committed version removes the buffers with ``remove_buffers`` after an estimate and leaves long scan wires to the repair after global routing. A buffer added to the clock port by ``insert_buffer`` is taken by the tree builder for one of its own (CTS-0105) and the ``clk`` tree is then not built, so the flow marks it as a netlist cell.
