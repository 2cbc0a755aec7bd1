Fatehabad-PCA integration notes
===============================

The ASIC carries two ``pca`` blocks, one per 64-branch capture bank. Each is a flat hard block with its own clocks, resets and supply pins, and the two share nothing. This note gives what the chip team needs to place, clock, power and bring up one instance. Ports, registers and their timing at the pins are in the interface description (Fatehabad-PCA interface).

Views
-----

``make handoff`` writes the views into ``build/handoff/`` from the final routed database.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``pca.gds``
     - routed layout
   * - ``pca.lef``
     - abstract with pins, supply straps and obstructions
   * - ``pca_slow.lib``, ``pca_fast.lib``
     - timing views, each written with one corner loaded
   * - ``pca.v``
     - final netlist
   * - ``pca_<corner>.spef``
     - parasitics per corner
   * - ``pca_func.sdc``, ``pca_shift.sdc``
     - the block's constraints by mode
   * - ``insertion_slow.txt``, ``insertion_fast.txt``
     - clock insertion delay at every register and SRAM clock pin

The views have not yet been written from a routed database. ``make handoff`` was tried on the clock-tree database only, with estimated parasitics, so it has not produced a GDS or SPEF of this block so far.

Clocks
------

``clk`` (1.0 GHz) enters on the south edge and ``hclk`` (250 MHz) on the north edge. Each has one tree rooted near the die centre, with the SRAM clock pins on the same tree as the registers. The FFT and the capture block exchange data with the block over unretimed interfaces, so the chip team balances their clocks to the insertion delay in ``insertion_slow.txt`` and ``insertion_fast.txt``. The specification bounds that delay at 350 ps at every clock pin.

The port budgets of the constraints count from the mean clock arrival at the block's registers: 400 ps in and out on the ingress, 500 ps on the results, 2.0 ns on the host bus and ``irq``.

Resets and bring-up
-------------------

Both resets are asynchronous, active low, and must be held for at least 8 ``hclk`` cycles (32 ns) with both clocks running. At power-up both are asserted together. A reset of one domain alone is allowed at any time and has the effects given in the specification (sections Reset of the core alone and Reset of the fabric domain alone).

After reset the host loads the ZC sequence through the ZC window while ``STATUS.INGRESS_IDLE`` is set, writes ``CONFIG``, and then sets ``CTRL.INGRESS_ENABLE``. To load another sequence, the host clears the enable, waits for ingress idle and writes the window again. The sequence survives a core reset.

Power
-----

The supply pins are the M9 straps of an M8 and M9 mesh over M5 and M6 straps and M1 and M2 rails. Signals use M1 to M7. Static IR drop is bounded at 2% per rail with each SRAM taken at 3 mW, an estimate, and the whole of that budget is the block's own. The chip's drop down to the M9 straps adds to it, so the chip team budgets its grid with the block's measured drop and feed points in mind.

Scan
----

Nine chains stitched by placement: chains 0 to 7 on ``clk``, chain 8 on ``hclk``. ``scan_en`` high selects shift for every flop and opens every clock gate. The ASAP7 scan flop has only an inverted output and each flop takes the inverted output of the one before it, so a bit applied at ``scan_in`` arrives at ``scan_out`` inverted when the chain length is odd. The chain order is in ``scan_chains.txt`` beside the final database.
