release-14: releases 2.1, 3.1 and 4.1, the two-lane RTL
=======================================================

Commit 6dd9b4c builds the two-lane block that the specification describes (section Sizing). At four lanes its RTL elaborates as before, and ``make synth`` and ``make synth VARIANT=sram32`` give netlists equal byte for byte to those of commit 190797e, the last commit before it, made in a clone of 190797e on the same machine. The compact variant takes the default's netlist. The release run built all three layouts again from that commit, each with ``make signoff`` in a clean checkout with an empty build on 8 threads, to show that the layouts and verdicts of releases 2.0, 3.0 and 4.0 hold for the new RTL.

The three builds ran side by side. One lock let only one detailed route or sign-off run at a time, because a detailed route takes 28 GB of the machine's 47 GB. The ECO stages of the 32-bit memory set and the compact were started again outside the lock once the default's ECO stage was seen to take 3.7 GB. Release 2.1's global route ran beside CI dry run 31, and release 3.1's sign-off beside CI dry run 32.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``make signoff`` at 6dd9b4c (release 2.1), 16:47 to 20:03 UTC
     - SIGNOFF PASS, 28 passed, the record check among them; not applicable: lock, frozen, antenna, rebuilt, levels, faults. Own checks all PASS.
   * - ``make signoff VARIANT=sram32`` at 6dd9b4c (release 4.1), 17:40 to 20:22 UTC
     - SIGNOFF PASS, 28 passed, the record check among them; not applicable: lock, frozen, antenna, rebuilt, levels, faults. Own checks all PASS.
   * - ``make signoff VARIANT=compact`` at 6dd9b4c (release 3.1), 17:40 to 21:15 UTC
     - SIGNOFF PASS, 28 passed, the record check among them; not applicable: lock, frozen, antenna, rebuilt, levels, faults. Own checks all PASS.
   * - ``signoff run signoff/pca.toml --release`` on release 2.1's build at 12d237c, which holds these records
     - SIGNOFF PASS, 28 passed (20:23 to 20:48, beside the next); not applicable: lock, frozen, antenna, rebuilt, levels, faults
   * - ``signoff run signoff/pca_sram32.toml --release`` on release 4.1's build at 12d237c
     - SIGNOFF PASS, 28 passed (20:23 to 20:48)
   * - ``signoff run signoff/pca_compact.toml --release`` on release 3.1's build at c1ede05, which holds its records
     - SIGNOFF PASS, 28 passed (21:15 to 21:30); not applicable: lock, frozen, antenna, rebuilt, levels, faults

The own checks of release 2.1: scan shift through all nine chains, the four-state reset check, SLVT 7.13% of the cells without spares (6.98% with them), the outline, the floorplan check and insertion delay at most 288.3 ps at SS and 200.1 ps at FF, both at ``u_estimate_buffer/g_macro[1].u_sram/u_macro/clk``.

Those of release 3.1: scan shift, the four-state reset check, SLVT 8.79% of the cells without spares (8.65% with them), the outline, the floorplan check and insertion delay at most 273.2 ps at SS (``spare_096_ff0/CLK``) and 181.9 ps at FF.

Those of release 4.1: scan shift through all nine chains, the four-state reset check, SLVT 7.15% of the cells without spares (7.00% with them), the outline, the floorplan check and insertion delay at most 300.3 ps at SS and 207.6 ps at FF, at E1's slice 0.

Layouts
-------

Each layout repeats its release's. ``scripts/base_view.py`` on the final database of release 2.1 gives a file equal to ``signoff/base_view_2_0.txt`` (210,769 instances), and on that of release 4.1 a file equal to ``signoff/base_view_4_0.txt`` (210,884 instances). The flow's stage reports give release-11's figures to the 0.01 ps:

.. list-table::
   :header-rows: 1

   * - Stage, setup at SS (ps)
     - release 2.1
     - release-11 (2.0)
   * - placement (flow's report)
     - +24.4
     - +24.4
   * - clock tree
     - +1.9
     - +1.9
   * - global route, overflow
     - +0.5, 0
     - +0.5, 0
   * - routed, before the ECO stage
     - +19.26
     - +19.3
   * - sign-off
     - +19.05
     - +19.1

Release 4.1 repeats release-13 in the same way: +5.2 ps at global route with no overflow, +27.78 ps routed before the ECO stage and +28.9 ps at sign-off at SS, hold +7.52 ps at FF, 113.37 mW on the workload and 1,452.9 nJ in the standard cells. Its detailed route took 37.9 min with no marker left, and its ECO stage 18.7 min.

Release 3.1 repeats release-12: ``scripts/base_view.py`` on its final database gives a file equal to ``signoff/base_view_3_0.txt`` (175,423 instances), global route gave +5.1 ps with no overflow, the routed database +9.68 ps before the ECO stage and sign-off +7.7 ps at SS, hold +5.55 ps at FF, 56.297 mW on the workload and 1,412.9 nJ in the standard cells. Its detailed route took 40.3 min with no marker left, and its ECO stage 23.4 min.

Sign-off of release 2.1 gave hold +5.42 ps at FF, 56.385 mW on the workload and 1,418.9 nJ in the standard cells, release-11's figures, and the ECO stage recovered 27,952 cells to a SLVT share of 7.13%, as in release-11. Detailed routing took 45.3 min (peak 28.3 GB) with no marker left, and the ECO stage 22.5 min.

Two-lane checks
---------------

The lane-count bench (``make bench-lanes``) passed at four and at two lanes on the cases basic, settings and framing, with 408 and 816 cycles a branch-symbol, at seeds 1 and 5, and on shifts_odd and saturation at seed 9. At commit 190797e the same bench failed at two lanes: ``branch-symbol 0 took 408 cycles from beat 0 to the next beat 0, expected 816`` on basic and ``a beat accepted in clk cycle 29539 right after another`` on settings. A scratch copy of the locked bench built at two lanes passed every run except its full-rate check, which expects a beat a cycle.

Eight mutants of the two-lane lines, each made by hand in a scratch copy and run with ``PCA_LANES=2 tb/lanes.sh basic``, all failed the bench: the pacing term of ``s_axis_tready`` removed, the upper ZC half taken from the lower, the held sample or ZC half loaded a cycle off, the lanes' second valid cycle removed, the transform's control delayed four cycles, the held half selected a cycle early, and the gathered subcarriers fed to the DFT twice. The second-valid mutant failed only at result 92, the first after a branch-symbol's last beat, since at full load the next beat keeps the lanes' clock running. These mutants are not in a make target.

Not run or not checked
----------------------

The two-lane block was not synthesized or laid out. At two lanes the bench runs only at full load with ``m_axis_tready`` high, so back-pressure, gaps, resets and the register checks run at four lanes only. ``make bad-inputs`` was not run on these builds.
