eco-2: the new ECO stage on release-2's routed database
=======================================================

The stage ``eco`` of commits c6ec7ef to 19e776f (``flow/eco_extract.tcl``, ``flow/eco.tcl``, ``flow/eco_check.tcl``) was run on the detailed-routed database of run release-2 (``5_2_detail.odb``, before its own ECO stage), in scratch builds with 8 threads, before any whole run used it. That database misses hold at 70 endpoints under 5 ps, the worst at -12.85 ps at FF.

Threshold swaps
---------------

With the stage as committed, the swaps alone repaired every endpoint, so no cell was added and nothing was routed:

.. code-block:: text

   before fast setup_wns_ps 248.44 hold_wns_ps -12.85
   hold_classes sram 68 functional 1 scan 1
   swapped_cells 55
   delay_cells 0
   changed_cells added 0 reconnected 0 swapped 54
   after fast setup_wns_ps 248.44 hold_wns_ps 5.16
   untouched_endpoints 17439 of 26636 largest_hold_change_ps 0.061 at u_estimate_buffer/g_macro[0].u_sram/u_macro/wd_in[14]
   clock_pins 8677 largest_arrival_change_ps 0.051 at u_bin_crossbar/estimate[11]$_SDFF_PN1_/CLK

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - setup WNS at SS (ps)
     - +112.49
     - +106.90
   * - hold WNS at TT (ps)
     - +15.57
     - +17.28
   * - hold WNS at FF (ps)
     - -12.85
     - +5.16
   * - endpoints under 5 ps
     - 70
     - 0
   * - SLVT share of standard cells
     - 27.18%
     - 27.18%
   * - patch rectangles in the DEF
     - 10 (release-2's ECO result)
     - 128,719

The 70 endpoints were 67 SRAM write-data pins (65 of the estimate SRAMs, two of the tracking SRAM), one ZC SRAM address pin, one scan link and one functional path. The 55 swaps were 41 BUF LVT to RVT, 12 SDFHx1 LVT to RVT (the launching flops of the estimate write data) and one AO21x2 SLVT to LVT to RVT, so the SLVT share moved by one cell. Every repaired endpoint came out between 5.70 and 19.22 ps. The largest hold change at an endpoint outside the fanout of a swapped cell was 0.06 ps, and the largest change of clock arrival 0.05 ps, at a swapped flop's clock pin, whose input capacitance differs slightly between the flavours. The first version of the comparison counted the swapped flops' own data pins as untouched and showed 3.4 ps there, which is the flop's own hold time in the slower flavour, so a swapped cell now marks its input nets as changed too.

The layout checks were run on the result after fill and the final stage, by ``signoff run signoff/pca.toml --only drc,lvs`` and ``--only routing``, each with its own ``--out``:

.. code-block:: text

   FAIL  lvs          7 of 8 items passed, 104 s
           fail pending/gds/wires: nothing fails under the pending row pca:lvs:gds/wires: remove the row
   FAIL  drc          3 of 5 items passed, 619 s
           fail pending/rule/*: nothing fails under the pending row pca:drc:rule/*: remove the row
           fail pending/gds/wires: nothing fails under the pending row pca:drc:gds/wires: remove the row

Both checks pass on the database, and fail only because the pending rows of release-2 still stand.

The stage was then run again on its own result, after a new extraction. It found nothing under 5 ps, changed no cell and copied its input: the two databases are identical byte for byte.

Delay cells routed alone
------------------------

To exercise the routing of changed nets, the stage was run on the same database from a copy of ``flow/eco.tcl`` with the swap step removed. It added 136 BUFx2 RVT delay cells beside the 70 endpoints and reconnected 8 cells, which changed 174 nets.

A first try routed those nets with up to 64 iterations. The detailed router stood at 159 markers after its first iteration and at 104 (metal spacing, 11 on M1 and 93 on M2) from the second to the fifth, each iteration taking about 48 s once the first two full passes (8 and 7.5 minutes) were done. The run was stopped there, since it could not clear markers against wires that it may not move, and each pass now ends after eight iterations (commit 19e776f).

Run again with eight iterations a pass, the method freed the nets that the remaining markers touch and routed them again with the changed nets:

.. code-block:: text

   changed_nets 174
   route pass 1 nets 174 markers 104 freed 10
   route pass 2 nets 184 markers 199 freed 1

.. list-table::
   :header-rows: 1

   * - Pass
     - Nets routed
     - Markers after each iteration
   * - 1
     - 174 (the changed nets)
     - 159, then 104 from the second to the ninth iteration
   * - 2
     - 184 (10 freed)
     - 258, then 199 at the end

Each pass took about 21 minutes, most of it in the router's first two iterations, which visit the whole die. The rerouted neighbours met other kept wires in turn, so the markers grew instead of falling, and the run was stopped at the start of its third pass, because the release run's detailed routing was waiting for the memory (it was paused for 1 min 50 s). Freeing the nets that the markers touch, pass by pass, did not converge on this database. 
A third try freed, before the first pass, every signal net with a global-route guide on M1 to M3 within 2 um of a new cell (671 nets, 845 routed in all). The router went from 1,764 markers to 142, 119 and then 104 from the fourth to the ninth iteration. The report of that pass shows the same 104 markers as in the first try, all of them metal spacing (93 on M2, 11 on M1), and every one of them touches a clock-tree net kept with its wires (``clknet_0_*`` and the gated clock nets, which carry the tree's non-default rule, and ``delaynet_*_clk``), mostly against VDD or VSS. None touches a delay cell's net. The markers are therefore the router's view of the kept clock wires in a session that routes only some nets, and not faults of the new routing, and freeing the signal nets beside them only moved other wires into the clock nets' way.

Run with one pass only, the stage then stopped on ``FLW-0961``: nets were left unrouted. The global router had routed 41 of the 174 changed nets, and gave no guide to the others, whose pins share one routing cell, mostly the nets between delay cells placed side by side. The detailed router does not route a net without a guide. Commit 1aed5e3 therefore gives such a net a guide over its pins on M1 to M3, and counts the markers that touch no routed net apart, since freeing the signal nets beside kept clock wires cannot clear them. The stage of that commit, with the swaps left out again, gave:

.. code-block:: text

   changed_nets 174
   route pass 1 nets 174 local_guides 131 markers 0 kept_markers 104 freed 0
   rerouted_nets 174
   after fast setup_wns_ps 248.44 hold_wns_ps 5.17
   untouched_endpoints 17850 of 26636 largest_hold_change_ps 1.420 at u_cordic/sum_angle[3]$_DFF_P_/D
   clock_pins 8677 largest_arrival_change_ps 0.134 at u_cordic/product_info[7]$_DFF_P_/CLK

One pass of 23 minutes routed every changed net, with no marker on a routed net, and the 70 endpoints came out between 12.37 and 27.82 ps at FF. The largest hold change at an endpoint outside the changes' fanout, 1.42 ps, is above the 1 ps that the issue asks for. Its cause was not traced: the endpoint is in the CORDIC, away from the delay cells, and coupling to a rerouted wire is only a guess.

After fill and the final stage, ``signoff run signoff/pca.toml --only routing,drc,lvs`` with its own ``--out`` passed on that result (routing 6 of 6, DRC 3 of 3, LVS 7 of 7). The 104 markers that the router kept reporting are therefore not faults of the layout. Release-3 was built with the stage of 19e776f, before this fix, and needed no delay cell, so the fix has been run only in this trial and not in a whole flow.

