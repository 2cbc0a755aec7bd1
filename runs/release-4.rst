release-4: first release run of 1.3, failed on the scan_en port buffer
=====================================================================

The block was rebuilt by ``make signoff`` on 8 threads in a clean checkout of commit 6e2618b with an empty build folder, from 02:27 to 04:32 (2 h 5 min; the trial spares-1 and a CI dry run shared the machine for part of it). Its flow figures up to global routing are those of run spares-1, since the flow is deterministic at a fixed thread count. Every check passed but one, so the run decided the fix below and a second release run (release-5).

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 140 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en
   SIGNOFF FAIL pca (not signed off): 27 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Cause
-----

ORFS buffers the input ports with ``buffer_ports`` after global placement, and that command skips an input under case analysis. The functional constraints hold ``scan_en`` at 0, so it never got a port buffer. In release-3 the repair after placement happened to put a long-wire buffer (``wire5716``) between the port and the whole tree. With the spare islands the placement moved, the repair buffered the tree with ``load_slew`` buffers instead and left some SE pins of the first despread lane on the port net itself. The fix (commit 572219d) inserts a BUFx2 LVT at the ``scan_en`` pin ahead of the repair (``flow/resize_prepare.tcl``), like the port buffers of the other inputs. On this run's global placement the port net then carries that buffer alone.

ECO stage
---------

The stage ran two of its three paths. A clock leaf of de-rotator 0 (``clkbuf_leaf_5_g_derotator[0].u_derotator/gated_clk``) had a sink over 55 ps of slew at TT and was split, 24 sinks into 12 and 12 on a copy of the BUFx12f, and six endpoints under 5 ps at FF (two scan links, two functional, two SRAM inputs, worst 1.37 ps) took seven threshold swaps on six cells. No delay cell was needed. The split's three clock nets were routed in one pass of 28 minutes with every other wire kept, with no marker on a routed net and 105 kept markers (as in run eco-2), and hold at FF ended at +5.53 ps. The delay-cell path therefore still rests on the trial of run eco-2 alone.

.. code-block:: text

   split clkbuf_leaf_5_g_derotator\[0\].u_derotator\/gated_clk BUFx12f_ASAP7_75t_SL sinks 24 -> 12 + 12 on eco_clock_split_1
   swapped_cells 7
   route pass 1 nets 3 local_guides 0 markers 0 kept_markers 105 freed 0
   untouched_endpoints 17890 of 26772 largest_hold_change_ps 10.767 at g_derotator[0].u_derotator/i_sin_high[10]$_DFF_P_/D
   clock_pins 8813 largest_arrival_change_ps 8.409 at g_derotator[0].u_derotator/i_sin_high[10]$_DFF_P_/CLK

The 10.77 ps at an "untouched" endpoint is a fault of the report, not of the layout. The register sits on the split leaf, whose load halved, so its clock arrives 8.4 ps earlier. The stage's walk skipped clock nets and so counted it as untouched. Commit 572219d counts the registers under a changed clock net, and the data they launch, as touched, and reports their clock pins apart. Run again on this run's ECO result (the report session only, in a scratch folder): 7,930 untouched endpoints, largest hold change 0.34 ps, clock pins away from the changes 0.03 ps, clock pins under them 8.41 ps.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - release-3
     - release-4
   * - setup WNS, func, SS (ps)
     - +111.8
     - +104.2
   * - hold WNS, SS / TT / FF (ps)
     - +28.2 / +17.6 / +6.5
     - +21.5 / +12.7 / +5.5
   * - clock power / total power at TT (mW)
     - 4.92 / 52.4
     - 5.25 / 52.9
   * - clock-pin slew at TT (ps)
     - 49.5
     - 53.2
   * - IR drop VDD (%)
     - 1.34
     - 1.31
   * - placed cells (sign-off's count)
     - 79,476
     - 81,235
   * - SLVT share, without / with spares
     - 27.10% / (no spares)
     - 27.13% / 26.54%

rtl, gatesim, drc, lvs, routing, slack, clocks and the own checks passed with the spares in the layout, and the router drew no wire on M1.
