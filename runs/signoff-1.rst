signoff-1: first whole sign-off run
===================================

``signoff run signoff/pca.toml`` on the routed database of route-1 (RTL of commit 16338be), with the synthesized netlist of that RTL made again with the same settings, because the results folder's own had been overwritten (see route-1). 12 cores, about 12 minutes.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   FAIL  rtl          fail registers: 3 of 16743 registers' next states differ from the RTL:
                      u_ahb_bridge.ahb_hreadyout, u_ahb_bridge.state[0], u_ahb_bridge.state[2]
   ERROR power        the workload test=workload,seed=1 fails on the final netlist: BENCH FAIL:
                      workload: power-up: ID: register 0000 reads 00000000, expected 50434101
   ERROR ir           (same)
   FAIL  clocks       fail slew/func/TT: 70.341 ps (at most 60), u_cordic/result_info[9]$_DFF_P_/CLK;
                      22 of 8643 pins over
   figures: setup_slack_ns=0.046649 hold_slack_ns=0.007489 cell_area_um2=11383 wire_length_um=3.5609e+05

24 checks passed, among them every setup and hold item in both modes at SS, TT and FF, equivalence of the final netlist with the synthesized one, crossings, coverage and mutants.

rtl and power
-------------

Synthesis had recoded the bridge's state machine one-hot into ``state[12:0]``, under the same name as the RTL's four bits, so the register comparison paired unlike bits. The recoded machine has illegal codes that the RTL's default arm would clear and the netlist does not. The power run simulates the final netlist from an all-zero start, and there the first register read after reset returned 0. The same binary passed from random starts and from all ones (``+verilator+rand+reset+2`` and ``+1``), and the RTL passed 120 random starts of the reset_fabric run, so the fault lies in the recoded machine and not in the bridge's design. Commit 7e2edcc keeps the binary encoding (``fsm_encoding = "none"``), which a trial synthesis confirmed, but no layout has been made from it yet. ir needs power's activity, so it did not run either.

clocks
------

22 clock pins of the CORDIC's result registers see 70.3 ps of slew at TT against the limit of 60 ps. They hang on one leaf buffer. The tree was built with clusters of up to 40 sinks within 80 um, and this cluster needs to be smaller. The slow and fast corners and the insertion delay are within their limits.

Own checks
----------

``scripts/own_checks.sh`` on the same database: scan shift through all nine chains, four-state reset simulation, SLVT 22.54%, outline 3:2, floorplan and scan targets, insertion delay 335.3 ps at SS and 239.3 ps at FF, and no clock-slew limit in the SDC, all passed. The floorplan check first failed because it looked for ``scan_en`` on every scan enable, while the flow buffers that net; it now follows the buffer tree.

Not run: the hand-off views (``make handoff``) from this database, and ``--record``.
