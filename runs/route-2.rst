route-2: the frozen RTL through the clock tree (not finished)
==============================================================

``make final`` from synthesis on commit c7e59f2: the frozen RTL, with the bridge state machine kept binary, and clock-tree clusters limited to 60 um. The run was still in its later stages when the session's work was landed, so only the stages below have figures.

.. code-block:: text

   synth cells 78955 (six SRAMs included)
   place setup_wns_ps_slow 73.6
   place utilization_pct 46.92
   scan chains 9 flops 8634 (... 8:hclk:97)
   cts insertion_ps_clk_slow max 358.6 min 301.0
   cts insertion_ps_clk_fast max 251.1 min 194.7
   cts check_insertion_slow FAIL

The synthesized netlist is 1,310 cells smaller than route-1's. The bridge lost the nine extra flops of its one-hot state, and the CORDIC came out 1,383 cells smaller (12,594 against 13,977) although its RTL did not change. The cause was not found. The insertion estimate at the tree is 358.6 ps at SS, against 390.3 ps for the same estimate in route-1, which routed at 335.3 ps.

Sign-off checks run on the stitched database of this run:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   rtl  fail registers: 2036 of 8829 registers' next states differ from the RTL:
        u_cordic.stage_info[0][15], u_cordic.stage_info[0][16], u_tracking_filter.average[0][0], ...
        note: 193 registers of the RTL have no partner: u_cordic.stage_z[3][5], ...

The bridge registers no longer appear, but the comparison now fails on the CORDIC and tracking-filter registers, while the same bench passes on this netlist from three random starts and from all ones. A trial synthesis of the same RTL outside the flow gave the same result. Why the comparison pairs these registers differently from route-1 is open.
