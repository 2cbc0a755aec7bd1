Fatehabad-PCA design review
===========================

The plan was read against the requirements in three passes: ordinary operation, limits and errors and mode changes, and the budgets. Each finding below was shown on a worked case, and the plan was fixed before the RTL was written. A second reading of the plan raised R1 to R4, and the results of the layouts raised L1 to L15, the power recovery of release 1.5 raised P1 to P9, the hand-off views H1 to H4, a reading of the release 1.5.1 plan for timing views V1 to V5, each shown on small libraries in OpenSTA 3.1.0 before the work began, a reading of the release 2.0 plan for the 1.2 GHz grade S1 to S4, made while the plan stood at 1.1 GHz, a reading of the release 3.0 plan for the compact derivative C1 to C5, and a reading of the release 4.0 plan for the 32-bit memory set W1 to W5. Cases that were worked and showed no fault, such as the word, cycle and area figures, the SRAM timing and the pin edges, are not listed.

Bench runs are named as in the testbench plan (Fatehabad-PCA testbench).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - Result back-pressure holds pass 2. Beat 0 of a later branch-symbol reaches the write register, finds its macro still held, and the ingress stops only then, while seven more beats are already in a pipeline that cannot stall. They are lost or overwrite unread estimates.
     - serious
     - Admission at the ingress from the release state of the macro that word ``n`` will use. Nothing behind the ingress register stalls.
     - bench run backpressure
   * - D2
     - Pass 2 drains each de-rotator before loading the next slope, losing about 7 cycles a branch-symbol. It falls behind by 30 + 7j cycles and passes the 153-cycle window at branch 18, so the ingress stalls at about 413 cycles a branch-symbol.
     - serious
     - Pass 2 runs branch-symbols back to back with their tags, and the accumulators load on the first word.
     - bench run workload, ``FIGURE cycles_per_branch``
   * - D3
     - The tracking filter averages against undefined SRAM contents after power-up, and against stale ones after a core reset, so no result is bit-exact.
     - serious
     - One seeded flag per branch and port, cleared by a core reset and by ``TRACK_CLEAR``. The first update writes the new sums.
     - bench runs basic, settings_clear, reset_core; gate simulation from random starts
   * - D4
     - With ports on odd cyclic shifts, despreading by the plain base sequence leaves a residual ramp, each bin holds two ports, and the lag angle turns by half a turn.
     - serious
     - The host loads the sequence multiplied by the first port's shift ramp. The specification and the model say so.
     - bench run shifts (cases shifts_odd, shifts_even)
   * - D5
     - The bridge toggles lose step when one domain is reset alone. The core replays the last request after a core reset, and a fabric reset alone makes the core perform a phantom access.
     - serious
     - See R1, which replaced the first fix. Payload registers have no reset. An access that the core has not performed when its synchronized reset asserts, or that reaches the core during that reset, ends with ERROR. One that it has already performed completes as it would without the reset, with OKAY when the access is valid. An access reaches the core a little over one ``hclk`` cycle after its address phase, so one whose address phase lies within about one ``hclk`` cycle before ``rst_n`` rises can also complete with OKAY.
     - bench runs reset_core, reset_fabric, reset_both
   * - D6
     - A synchronous reset does not reach registers behind a closed clock gate, so the egress FIFO can power up presenting a random result.
     - serious
     - Every clock gate's enable is ORed with its domain's synchronized reset. The reset length counts the gate's latch.
     - gate simulation from random starts and all ones; four-state simulation after reset
   * - D7
     - Disabling the ingress mid-branch and writing a new sequence either splits a branch-symbol between two sequences or meets datapath reads on the single SRAM port.
     - serious
     - The clear takes effect when the open branch-symbol closes, ``STATUS.INGRESS_IDLE`` follows, and ZC accesses get ERROR unless idle. A host access opens the ZC clock gate.
     - bench run disable
   * - D8
     - A branch-symbol dropped for a framing error never releases its macros, and the ingress stops after the next one.
     - serious
     - An errored branch-symbol goes through pass 2 with its results suppressed and its tracking entries untouched. A core reset releases every macro.
     - bench run frame_clear
   * - D9
     - The lag sums are needed after two later branch-symbols have overwritten the accumulators.
     - minor
     - They are copied out when pass 1 ends and carried with the branch-symbol.
     - bench run workload
   * - D10
     - The band centre is 203.5 beats. Using 204 shifts the intercept phase by half a slope.
     - minor
     - The phase accumulator has one fraction bit, ``P[k] = theta (407 - 2k)``, which is exact.
     - bench runs basic, shifts
   * - D11
     - Settings written mid-flight reach a branch-symbol at different stages, giving a wrong ``m_axis_tlast`` or a mixed filter shift.
     - minor
     - Settings are sampled with beat 0 and travel with the branch-symbol.
     - bench run settings_clear
   * - D12
     - ``irq`` can still be high one ``hclk`` cycle after its clearing write completes, so the interrupt is taken twice.
     - minor
     - A write to ``IRQ_STATUS`` or ``IRQ_ENABLE`` completes 3 ``hclk`` cycles after the acknowledgement.
     - bench run frame_clear (register checks)
   * - D13
     - ``s_axis_tready`` stays high for the synchronizer's two cycles after ``rst_n`` falls.
     - minor
     - The core counts as in reset while its synchronized reset is asserted, and the bench checks that no beat is accepted then.
     - bench runs reset_core, reset_both
   * - D14
     - Three lanes do not divide a four-subcarrier beat, and two lanes miss the 408-cycle throughput.
     - minor
     - Only 2 and 4 lanes are built. LANES is 4.
     - synthesis cell count; bench run workload; lane-count bench at both counts
   * - D15
     - The 2% IR budget sits wholly at block level, while the chip's own drop adds to it.
     - minor
     - None. The block is the only level that the specification defines. The integration notes give the measured drop and the feed points assumed.
     - signoff ir
   * - R1
     - With both sides copying each other in reset, the toggles circulate: each ``hclk`` edge maps ``(R, a1, a2)`` to ``(a2, R, a1)`` and never settles. On release the core can see a new request and execute the old payload again.
     - serious
     - Only the core copies. ``hresetn`` clears ``R``, a core reset leaves ``R`` alone, and ``A`` loads the synchronized ``R`` while either reset is seen.
     - bench runs reset_fabric, reset_both
   * - R2
     - The ingress enable is cleared after the last branch-symbol has closed and the stream has stopped. The clear waits for an ``s_axis_tlast`` that never comes, so ingress idle is never set.
     - serious
     - With no branch-symbol open, the clear takes effect at once.
     - bench run disable
   * - R3
     - The host clears the tracking flags right after the last beat. That branch-symbol's pass 2 ends about 440 ns later and seeds the entries with old sums.
     - serious
     - A clear marks every branch-symbol already admitted. A marked one sends its results but writes no entry.
     - bench run settings_clear (case clear)
   * - R4
     - An AHB access in the first cycles after ``hresetn`` rises is accepted while the bridge is still held in its synchronized reset, and completes with OKAY without effect.
     - serious
     - Address-phase capture runs during the synchronized reset, and ``ahb_hreadyout`` stays low for a captured access until the reset ends.
     - bench run reset_fabric
   * - L1
     - On the layout of the frozen RTL, sign-off's RTL comparison finds 2,039 of 8,850 registers different and 167 RTL registers without a partner (run route-2). read_slang makes every unpacked array a memory. The memory passes drop constant lanes and renumber the rest (the tracking filter's ``target``), or copy read-address registers into the memory under generated names (the queues of the estimate buffer, ingress, pass-2 control and tracking filter), so the comparison pairs registers wrongly.
     - serious
     - The affected arrays are packed vectors, which stay registers under their RTL names. Function, ports and pipeline are unchanged.
     - signoff rtl; bench runs, coverage and mutants on the new RTL
   * - L2
     - ``clk`` enters at x = 26 um, 100 um west of its registers' centroid, and the port drives the wire to the tree's root unbuffered (94 ps at SS). The tree's estimate at the clock-tree stage is 358.6 ps against the 350 ps bound (run route-2), and the routed tree of run route-1 had 15 ps to spare.
     - serious
     - ``clk`` and ``rst_n`` move to x = 126 um on the south edge, and a BUFx12f beside the pin drives the root. Leaves hold 24 sinks within 60 um.
     - own check insertion_delay at SS and FF; signoff clocks
   * - L3
     - Repair after the tree adds 10,049 hold buffers, 11% of the cells (run route-2). Eight in ten sit on scan paths. 3,509 chain links inside one leaf need a buffer only because of the 20 ps flow margin, and 2,499 links between leaves miss hold by up to 86 ps on the skew between branches.
     - moderate
     - Chains are stitched again after the tree, one leaf after the other (666 links between leaves remain), keeping the flops next to the scan ports at the chain ends. The flow margin stays at 20 ps. A margin of 15 ps was tried in run route-3 (4,405 hold buffers), and hold fell by 15.5 ps to -0.5 ps at sign-off.
     - hold buffer count in the run record; signoff slack at FF; own check scan_shift
   * - L4
     - All 18 scan ports stand together at x = 25 um on the south edge, because the pin placer sets them before they have loads, while the chains of the east strips begin and end up to 201 um away. The port wire moves hold by up to 56 ps at FF between the tree and the routed database, and release 1.0 misses hold by 3 ps at FF from ``scan_in[5]`` (run release-1).
     - serious
     - The scan stage moves each ``scan_in`` and ``scan_out`` to the M5 track nearest its chain's first and last flop, the ``hclk`` chain's on the north edge. No chain begins or ends on a synchronizer, whose second stage can sit far from the port. The longest port-to-flop distance falls from 200.6 to 21.2 um on the placement of release-1.
     - signoff slack in both modes; own check scan_shift; floorplan check in CI
   * - L5
     - The flow has no repair on the routed database. The last picoseconds of hold and clock slew are left to margins set after the tree, which cost 7,726 hold buffers and still missed hold by 3 ps and slew by 2.5 ps at TT (run release-1).
     - moderate
     - The stage ``eco`` after detailed routing repairs hold to 8 ps at every corner on extracted parasitics, splits clock leaves whose sinks pass 55 ps at TT, routes the changed nets globally and the block again in detail from the kept guides. The hold margin before routing falls to 12 ps.
     - the stage's report ``5_2_eco.txt``; signoff slack and clocks
   * - L6
     - The ECO stage writes its database after ``extract_parasitics``, which takes the detailed router's patch shapes off every wire. The routed database, the DEF and the GDS then miss 128,709 patch rectangles, and routing (24,973 minimum-area markers on M2), DRC (22,028 markers) and LVS (14 shapes missing from the GDS) fail (run release-2).
     - serious
     - The stage runs in three sessions, and only the one that extracts nothing writes the database (``eco_extract.tcl``, ``eco.tcl``, ``eco_check.tcl``). Its DEF keeps the router's 128,719 patch rectangles on release-2's routed database (run eco-2).
     - signoff routing, drc and lvs on the stage's result (runs eco-2 and release-3)
   * - L7
     - The ECO stage routes the whole block again from the kept guides after adding 207 delay cells, the clock nets included. Hold moves by up to 13 ps at endpoints that the stage did not touch, and one scan link falls from over 5 ps to -0.56 ps at FF (run release-2).
     - serious
     - Hold is repaired first by threshold swaps, which move no wire, and the delay cells that remain have only their own nets routed, every other net keeping its wires and no clock net routed again. The stage reports the largest hold change at untouched endpoints and the largest clock-arrival change (0.06 and 0.05 ps on release-2's routed database, run eco-2, and the same in release-3, where six endpoints took seven swaps and no cell was added). Where swaps fall short, the delay cells' nets alone are routed. On release-2's database that routed 174 nets in one pass and passed routing, DRC and LVS once local nets got guides and markers among kept clock wires were counted apart (run eco-2). One untouched endpoint, ``u_cordic/sum_angle[3]$_DFF_P_/D``, moved by 1.42 ps at FF, and the cause is coupling to a rerouted neighbour. Its hold path from ``u_cordic/product_angle[3]$_DFF_P_`` through one inverter keeps its cells, pins and wires, and every net on it has the same resistance in both extractions. The flop's output net ran for 4.6 um on the M4 track next to the write data of estimate SRAMs 2 and 3 (``wd_in[9]``), which took two delay cells and was routed again on M2 and M3, so the coupling between the two nets fell from 0.51 to 0.03 fF and the output net's capacitance from 1.67 to 1.28 fF. The clock-to-output delay fell from 35.53 to 34.41 ps and the inverter's from 7.56 to 7.36 ps, while the clock paths moved by 0.01 ps. Of the 17,850 untouched endpoints 19 moved by more than 0.5 ps and 4 by more than 1 ps, each through a net with unchanged wires whose capacitance moved by 0.14 to 0.53 fF next to a rerouted net, and the six that lost slack kept at least 17.3 ps at FF. The nets that moved them had new pins and had to be routed again, so the stage is left as it is. The stage's figure is the change of the worst slack over the corners, which FF sets; at SS the same endpoint moved by 3.21 ps. In release-4 the stage split a clock leaf and its report called an endpoint under that leaf untouched (10.77 ps, its clock 8.4 ps earlier), because the walk from the changes skipped clock nets. Registers under a changed clock net and the data that they launch now count as touched, and their clock pins are reported apart (0.34 ps at the other endpoints of release-4's result).
     - the stage's report ``5_2_eco.txt``; signoff slack (run release-3); the cause from timing both states of run eco-2 at FF with the stage's set-up and comparing the two extractions net by net
   * - L8
     - The shift constraints hold ``scan_en`` at 1, and OpenSTA then passes no rising clock edge through the kit's clock gate (ICGx1_ASAP7_75t_R), so the shift mode times 1,179 endpoints and no flop behind a gate, although 8,651 flops shift (release-2's final database, the kit's Liberty).
     - moderate
     - The shift constraints hold the scan enable of each scan flop at 1 and leave ``scan_en`` free at the port with the scan ports' budget, so the clocks pass the gates. The shift mode then times 18,017 hold endpoints, every scan input among them.
     - signoff slack, sdc, constrained and exceptions in mode shift (release-3, and a run of those checks on release-2's final database)
   * - L9
     - The signed-off base layout of release 1.2 carries no spare cells, so a functional fix found after tape-out needs new base layers and every mask.
     - serious
     - 136 islands of twelve LVT spare cells and a tie cell on a 15 by 10 grid over the core, go in after global placement, the flops on the ``clk`` tree and the rest dont_touch (the specification, section Spare cells). The placement check holds the database to the plan, and the hand-off lists every spare.
     - floorplan check in CI and on the final database; the spare list in ``make handoff``; runs spares-1 and release-5
   * - L10
     - ``scan_en`` has no port buffer, because ORFS's port buffering skips an input under case analysis. Whether the port meets logic then depends on how the repair after placement buffers the tree: release-3 got a buffer at the port by chance, and release-4 left SE pins of the first despread lane on the port net, which fails sign-off's electrical check (port_buffers).
     - moderate
     - A BUFx2 LVT goes in at the ``scan_en`` pin ahead of the repair after placement (``flow/resize_prepare.tcl``).
     - signoff electrical (run release-5)
   * - L11
     - A metal revision is made on a base other than the released one, such as a full-mask build of the current tree or a rebuild whose placement moved by one cell. Its masks then fit no wafer of the released base, and every frozen check passes, because each compares the revision with its own start.
     - serious
     - The base is rebuilt on every run from release 1.3's own tree, commit 572219d, taken from history into the build folder, and a checkout without that commit stops. A base view of the instances, rows, terminals and every layer (``scripts/base_view.py``), made from release-5's own database, is committed, and sign-off's rebuilt check compares it with the one made from the run's start database.
     - signoff rebuilt and frozen (runs metal-1, release-6 and release-7)
   * - L12
     - The detailed router of the ECO stage rewrites nets that it was not asked to route, the clock nets among them, and drops their taper flags. In a metal revision every such net would change masks outside the patch.
     - serious
     - Every net outside the patch is made special with its own shapes in a scratch session before the patch nets are routed, and only the patch nets' wiring is copied back. ``flow/metal_compare.py`` compares the revision with the base net by net and layer by layer and fails unless the changed nets are exactly the patch's.
     - metal_compare in ``make signoff`` and its bad case; signoff frozen, nets_rerouted (runs metal-1, release-6 and release-7)
   * - L13
     - The spare flop that holds ``SATURATED`` has no scan input and stays out of the chains, so ATPG can neither load nor unload it.
     - minor
     - None in the layout. The integration notes (section Metal revision 1.4) name the flop and the patch gates around it, and give the faults that ATPG can only reach through functional capture.
     - unit bench of ``core_regs`` and the changed-line mutants (function); the scan shift simulation (chains unchanged)
   * - L14
     - The router session of a metal revision holds every net outside the patch as special wires, and OpenROAD's detailed router does not apply the corner-to-corner spacing rule against special shapes. Its own report was clean, while sign-off's routing check found 13 Corner_Spacing markers between patch wires and held wires (2 on M2, 11 on M3) in release-6.
     - serious
     - The patch is routed in rounds (``flow/metal_rounds.py``). The router session gives M2 and M3 a spacing table of 20 nm where two shapes do not run side by side. After each round the patch is spliced into the revision and ``drt::check_drc`` runs on it with every net a regular net (``flow/metal_check.py``). The nets of a marker are routed again, with a keep-out at a held corner, for up to three rounds, and the stage fails on any marker left.
     - metal_check in ``make signoff`` and its bad case (``make metal-check-bad-input``); the loop's failure with one round allowed (run metal-1); signoff routing (runs metal-1 and release-7)
   * - L15
     - The base's make inherits this tree's command-line variables and environment. Called from a shell whose ``PWD`` names the base tree through the ``build/`` link, release 1.3's stage record of its RTL takes absolute paths, and its synthesis starts again, as it did in the first rebuild of release 1.4. A variable such as ``FLOW_VARIANT`` would also reach release 1.3's settings.
     - moderate
     - ``flow/base.mk`` starts the base's make in the tree's real path under ``env -i``, with only the machine's tool variables.
     - run base-make; signoff rebuilt (run release-7)
   * - P1
     - A power target in milliwatts can be met by a longer workload window. The average falls when idle cycles are added at the end of the run, while the energy of the work stays the same.
     - moderate
     - Release 1.5 is held to the standard cells' energy over the workload, (``power_mw`` - ``macro_power_mw``) x ``workload_ns``, at most 90% of release-7's 1,580.4 nJ, and to a window of at most release-7's 79,884.37 ns, both as goals in ``signoff/pca.toml`` beside the limit on ``power_mw``.
     - signoff goals in run release-9 (``--release`` at 2adf8fe): 1,393.7 nJ in the same 79,884.37 ns window
   * - P2
     - The SRAM views charge 1.345 pJ on every clock edge whatever ``ce_in`` is, and the four estimate SRAMs hang on the ungated register tree (2.69 mW each). A chip enable gated to access cycles saves nothing in the model, and the 18 mW that the limits add for the six SRAMs moves with no lever, so a target on ``power_mw`` alone would mostly measure an estimate.
     - moderate
     - SRAM power stays an estimate and outside the energy goal, which subtracts ``macro_power_mw``. The split of ``macro_power_mw`` into the views' 15.09 mW and the limits' 18 mW is recorded.
     - run power-1; signoff goals in run release-9
   * - P3
     - Recovery takes every path with slack down towards the floor. Without a floor a later metal fix could not close: release 1.4's fix through four spares cost its path 47.4 ps at SS.
     - serious
     - The recovery in the ECO stage keeps setup at SS through every changed cell at 50 ps or more, with 3 ps more for the difference to sign-off's extraction (specification, section ECO on the routed database). The stage counts the recovered cells under the floor, which must be 0.
     - ``5_2_eco.txt`` (``recovered_under_floor`` 0 and ``recovered_under_floor_after`` 0 in runs trial-2 and release-9); signoff slack of release-9, +53.0 ps at SS
   * - P4
     - The bench is locked, so a new mutant survivor from an RTL change for power would have no answer in it, and the five survivors of release 1.4 could not get better tests there.
     - moderate
     - The five survivors are killed by unit benches outside the lock (``make mutants-survivors``, in CI). RTL gating was weighed against the pending row that a new survivor would leave and was not made in release 1.5 (specification, section Power).
     - make mutants-survivors (CI)
   * - P5
     - Levers judged with a default activity misjudge clock gates and hold buffers. A default toggle rate puts every gated branch at the clock's rate and every scan link at the data's, while in the workload the unit gates are open 2 to 66% of the window and the hold buffers take 0.19 mW.
     - moderate
     - Each lever is judged with the activity of sign-off's gate-level simulation of the workload on the trial's own netlist, read into OpenSTA's ``report_power`` on a database with its clock tree (``scripts/stage_power.tcl``), which gave 19.770 mW on release-7's build against sign-off's 19.783 mW.
     - runs power-1 and trial-1
   * - P6
     - The estimate SRAMs' extra hold margin sat on their clock pins, so it also raised their 40 address and enable inputs, whose paths switch on every access. Release 1.4 had 111 hold buffers on those 40 pins.
     - minor
     - The margin is a 26 ps minimum delay on the write-data pins alone in the flow's repairs (specification, section Clock tree).
     - ``scripts/hold_classes.py`` on release-7's base, trial-1 and release-9 (37 hold buffers on those 40 pins)
   * - P7
     - OpenROAD's own power recovery (``repair_timing -recover_power``) on the routed database stopped with a segmentation fault in the global router's callback for a changed cell (``grt::GlobalRouter::addDirtyNet`` from ``dbInst::swapMaster``), so it cannot serve as the stage's recovery.
     - moderate
     - The recovery is a script of the ECO stage, which swaps masters itself and checks the floor a batch at a time. Since it moves thresholds only, it routes no net again.
     - a trial of the recovery on release 1.3's routed database (run trial-1); the ECO stage of runs trial-1, release-8, trial-2 and release-9
   * - P8
     - The recovery's 563 resized cells changed 909 nets. The ECO stage routed them with every other net kept, and then, for 2 markers left on them, routed all 909 again from the start. In that second pass the detailed router stopped on a scan input that had no access point left (DRT-1231, ``u_cordic/result_info[3]$_DFF_P_/SI``), 48 minutes into the route.
     - serious
     - A pass after the first routes only the nets of its remaining markers and the nets they free, and the other changed nets keep the wires of the first pass.
     - run trial-1 (the failure); the ECO stage of release-8, whose later passes routed 4 nets each without a stop but kept reporting two M2 shorts, which sign-off's routing, DRC and LVS did not find. Since release-9 the recovery resizes nothing, so the routing passes serve only the hold repair's delay cells and split clock leaves
   * - P9
     - The recovery of release-8 judged a smaller buffer or inverter with the old wires of its nets, which were then routed again: the 911 rerouted nets took setup at SS from +53.0 ps in the recovery's timing to +36.4 ps after the new extraction, with 96 recovered cells on paths under the 50 ps floor. Its threshold swaps had no slew guard, and sign-off's electrical check found 45 pins over the 320 ps max slew at SS (worst ``u_estimate_buffer/place4856/A``, 352.8 ps), all loads of five flops (SDFHx1, fanouts 4 to 21) that the recovery had moved from LVT to RVT. The pending row of release-8's record put those pins behind resized buffers; the drivers, read from release-8's final database, showed otherwise.
     - serious
     - Downsizing is dropped, so the recovery keeps every wire and its timing is that of the routed wires. A threshold swap is undone where any pin on the cell's output nets goes over 280 ps of slew at any corner (specification, section Power recovery).
     - run release-8 (the failure: ECO check and sign-off electrical of the ``--record`` run); run trial-2 (the fix on release-8's routed database); run release-9 (electrical and slack of ``--release``, max slew 278.6 ps at SS)
   * - H1
     - The timing views carry no OCV derate, and each output has only the late clock-to-output arc. At SS an early output comes 17 to 157 ps later than in flat timing (``m_axis_tvalid``, ``s_axis_tready`` worst, run release-9), which hides hold misses at the top.
     - serious
     - Release 1.5.1 writes a late and an early library for each corner and mode from flat timing of the routed block, with the block's derates in every arc, and the top sets derate 1.0 on the block's instances (integration notes, section Timing views).
     - ``scripts/compare_views.tcl`` in ``make handoff``, which fails on an early output later than flat; the two-instance top's hold-miss case (runs views-1 and release-10)
   * - H2
     - ``write_timing_model`` counts the SDC's driving cell on ``clk`` (about 25 ps) and the output loads (up to 28 ps on ``m_axis_tdata``) into every arc.
     - moderate
     - The views are no longer taken from ``write_timing_model``. Their arcs are flat timing at stated slews, and the output arcs are tables over the load outside the pin.
     - per-port comparison of each view with flat timing
   * - H3
     - ``write_timing_model`` writes VDD and VSS as plain input pins, so the views have no supply pins for power-aware tools.
     - minor
     - ``scripts/write_views.py`` writes ``pg_pin`` groups on a voltage map at the corner's supply.
     - own check check_handoff
   * - H4
     - ``rst_n`` and ``hresetn`` are bounded by ``set_max_delay`` without clock latency in sign-off, but the views gave them a clocked setup arc, which accepted ``rst_n`` 236.5 ps and ``hresetn`` 39.4 ps later than flat timing at SS (run release-9).
     - minor
     - The views carry no arc on either reset. ``pca_instance.sdc`` bounds each reset pin by sign-off's figure at the tightest corner and mode.
     - ``scripts/compare_views.tcl``, which fails on a bound looser than flat or sign-off timing; check_handoff, which fails on any arc on a reset (runs views-1 and release-10)
   * - V1
     - OpenSTA builds the timing graph from the cell of the library that the link binds, and a scene's other library only supplies values for arcs that this cell has. With setup in a late library and hold in an early one, ``define_scene -liberty_max LATE -liberty_min EARLY`` reports no hold path, with only Warning 1111. A shift library's ``scan_en`` arcs that the func library lacks are dropped the same way, and two plain ``rising_edge`` groups in one library keep the first for both.
     - serious
     - Every library of the views has the same cell, pins and timing groups, written from one list over all corners and modes. Only the values differ. A group with no flat path in one mode or for one edge takes the figure of the other edge or mode, which can only add a check.
     - check_handoff reads all twelve libraries in one session with a scene for each corner and mode and fails on Warning 1111 or a missing arc; its bad case in ``make bad-inputs`` (runs views-1 and release-10)
   * - V2
     - Derates left to the top cannot match flat timing. A view's setup value is D + s - C, while flat timing at SS needs 1.05 D - 0.95 C. For an ingress flop with D = 100, s = 10 and C = 237 ps the view accepts data 16.9 ps later than flat, and ``-cell_check 1.05`` makes it 23.2 ps.
     - serious
     - The block's 1.05 and 0.95 derates (1.10 and 0.90 on the SRAMs) are in every arc, late and early, and ``pca_instance.sdc`` sets derate 1.0 on the instance for cell delays and checks.
     - ``scripts/compare_views.tcl`` at every corner and mode, under the block's derates on the flat side (runs views-1 and release-10)
   * - V3
     - A hand-off constraint cannot undo a clocked reset arc, since the arc holds the internal clock latency that ``-ignore_clock_latency`` does not remove, so the top accepted ``rst_n`` up to 1,192.4 ps where sign-off allows 955.9 ps.
     - moderate
     - The views have no clocked check on ``rst_n`` or ``hresetn``, and ``pca_instance.sdc`` bounds each pin by ``set_max_delay -ignore_clock_latency`` at sign-off's figure at the tightest corner and mode.
     - ``scripts/compare_views.tcl`` (bound against flat and sign-off figures); the two-instance top's reset paths (runs views-1 and release-10)
   * - V4
     - The views were written with no slew at the clock pins. The BUFx12f behind ``clk`` takes 28.1 ps at SS with a 0 ps input slew and 44.3 ps with 50 ps, so late outputs came 7 to 16 ps earlier than flat with sign-off's BUFx2 on ``clk``, and hold requirements were looser by as much.
     - moderate
     - The views are written at a stated slew of 20 ps at ``clk``, ``hclk`` and the data inputs, and so are ``clock_insertion.csv``, the comparison and the two-instance top. The notes give the error away from that slew.
     - the comparison and the two-instance top at the stated slews (runs views-1 and release-10)
   * - V5
     - A bad view planted in one direction leaves the others unchecked. A check that flags only views later than flat catches an early output moved 20 ps later, but passes release-9's late outputs, which were 9.8 to 35.9 ps early at SS.
     - moderate
     - The comparison fails on each unsafe direction, and ``make bad-inputs`` plants one bad view for each: a late output earlier, an early output later, a looser setup, a looser hold, a looser reset bound and a missing arc, and a set in which one library lacks an arc.
     - ``tests/cases/views_bad/run.sh`` in ``make bad-inputs`` (runs views-1 and release-10)
   * - S1
     - A gate before detailed route on global-route setup blocks a layout that would close, and then leaves nothing to release. Global route read +63.9 ps at SS against +93.65 ps routed in trial-1, and +70.9 against +106.44 ps on release 1.3's base, because the estimate puts 1.5 to 2 times the extracted capacitance on the wires. An SLVT limit at the same gate fails the same way, since release-9 was at 26.46% before its recovery took it to 1.73%.
     - serious
     - Detailed route starts with no overflow and a global-route setup at SS no worse than the negative of the gap between global route and routed, measured again by routing the trial. SLVT is held on the final database, and the routed database before the recovery is reported. After three attempts the best database is routed and released as not signed off.
     - run trial-3, which routed the trial: +0.5 ps at global route and +19.26 ps routed, a gap of 18.8 ps, so the gate is -18.8 ps; SLVT 26.35% routed and 7.13% on the final database (release-11)
   * - S2
     - A recovery floor lowered with the period leaves a metal fix no room. Release 1.4's fix through four LVT spares cost its path 47.4 ps at SS (106.6 to 59.2 ps). Spare cells keep their delays at any period, so a path left at a 45 ps floor ends at -2.4 ps after the same fix on the grade's base.
     - serious
     - The floor stays 50 ps at SS with the 3 ps guard, and the specification's section Spare cells says that a fix on release 2.0's base must close at 833 ps, and what room the paths that no recovery touched leave.
     - run release-11: 0 of 27,952 recovered cells under the floor in the recovery's timing and after the ECO stage's own extraction
   * - S3
     - Moving the only base view to the new grade breaks metal fixes on the signed-off grade. ``signoff/base_view.txt`` held release 1.5's base, and the metal flow's rebuilt check compares a rebuild of ``BASE_COMMIT`` with it, so a view of the new grade, even one not signed off, makes a fix on release 1.5.1 fail that check.
     - moderate
     - Each grade keeps its own committed base view (``signoff/base_view_1_5.txt`` for the 1.0 GHz grade), the new grade's only once it is signed off. ``flow/base.mk`` maps each base commit to its view, ``make signoff`` hands that view to sign-off, and a base commit without a view stops the metal flow. The README names each grade's base commit and view.
     - the README's releases and metal-revision sections; ``flow/base.mk`` with ``BASE_COMMIT`` set to 1cc9391 names ``signoff/base_view_1_5.txt``, and to a commit without a view it stops (run release-11 builds no revision, so sign-off's rebuilt check was not run)
   * - S4
     - An energy goal at release 1.4's 1,580.4 nJ passes a grade whose recovery does nothing. Energy over the workload hardly moves with the clock, since dynamic power rises with the frequency while the window shortens. Trial-1's routed database before recovery took 18.710 mW over 79,884.37 ns, 1,494.6 nJ, so a grade without recovery lands near that plus its repair and passes 1,580.4 nJ.
     - serious
     - The goal is 1,494.6 nJ, release 1.5's layout before its recovery, so the faster grade may spend part of what the recovery saved but no more. The specification derives it (section Power).
     - run release-11: 1,418.9 nJ over 68,908.37 ns against the goal of 1,494.6 nJ in sign-off's goals check, after a recovery of 27,952 cells (the goals check of ``--release``)
   * - C1
     - The plan said that every limit stays, yet the outline is the one that changes. 15,650.3 um2 of synthesized cells and SRAMs fill 62.1% of a 25,194 um2 core, and the outline and floorplan checks held 46.0% within 0.5 points, so the derivative failed them whatever its layout did.
     - serious
     - The derivative's outline is its own target, derived in the specification (section Compact derivative). Each build's settings give the target that its checks take (``PCA_TARGET_UTILIZATION``, 46.0 in ``flow/config.mk`` and 62.1 in ``flow/compact.mk``), and a settings file without one fails the outline check.
     - run release-12: the outline check at 61.73% and the floorplan check at 62.12% against 62.1%; on release 2.0's rebuild (run rebuild-1) the default's 46% holds; the outline and floorplan checks with the compact's settings on release-11's final database fail (die, core and 45.68% against 62.1%); ``tests/cases/check_outline_bad`` fails, and ``floorplan_bad`` and ``spares_bad`` fail on both builds' global placement in CI (CI dry run 22)
   * - C2
     - Static IR drop goes over 2% with release 2.0's grid. 1.63% on VDD in release-11, times 34,048 / 25,194 = 1.35 for the same power in the smaller core, gives 2.20%. Sign-off feeds each net at every M9 strap, so shorter straps do not help, and the flow's own estimate at global route is not sign-off's figure.
     - serious
     - The derivative's M7 and M8 straps are at 10 um per net, half release 2.0's pitch, chosen from the segment drops of release-11's sign-off run, which lay in the M6 and M7 straps that feed the SRAMs (specification, section Compact derivative).
     - sign-off's IR check on release-12's routed database: 0.72% on VDD and 0.72% on VSS, against 1.63% and 1.00% in release-11
   * - C3
     - A gate of -18.8 ps before detailed route is release 2.0's gap and does not hold in a smaller die. The wires shorten, so the gap shrinks, and a global route at -18.8 ps routes to a failing layout that the ECO stage does not repair.
     - serious
     - The first detailed route of the derivative needs global-route setup at SS of 0 ps or better and no overflow. Once a compact database is routed, the gate is the negative of the gap measured there and never below -18.8 ps.
     - run trial-4: the first attempt had -14.7 ps at global route and was stopped in detailed routing; the second had +5.1 ps at global route with no overflow and +9.8 ps routed, a gap of 4.7 ps, so the gate is -4.7 ps
   * - C4
     - The metal-fix flow cannot rebuild a release 3.0 base. ``flow/base.mk`` mapped only release 1.5's and 2.0's commits, ran the base's ``make final`` with no variant and read ``results/asap7/pca/base``, so a base rebuilt from a 3.0 commit would be release 2.0's layout.
     - moderate
     - An entry of ``BASE_VIEWS`` may name a variant (``COMMIT:VIEW:VARIANT``). The base's make then gets ``VARIANT``, and its results are read from the variant's folder. Release 3.0's base view is made from release-12's final database only if release 3.0 is signed off, and the specification (section Spare cells) says what a fix on its base closes at.
     - ``make -n base BASE_COMMIT=4ebd791`` runs the base's ``make final VARIANT=compact``, and the base view is made from ``build/base/src/build/flow/results/asap7/pca/compact/6_final.odb`` and compared with ``signoff/base_view_3_0.txt`` (made from release-12's final database); no revision was built on it
   * - C5
     - CI could not take the derivative as planned. Its own synthesis and floorplan would add at least 390 s to 1,282 s, and on a floorplan database only ``clk`` and ``rst_n`` are placed and no spare island exists, so the floorplan check would leave the pin sides and spare grid unchecked.
     - moderate
     - The variant takes the default's synthesized netlist when its settings set nothing that synthesis reads (``flow/variant_synth.sh``, which fails on ``tests/cases/variant_bad/synth.mk``), runs to global placement in CI and is held there to its own floorplan targets, with ``signoff run --early``. ``make ci`` runs the function checks, the default's layout and the variant's side by side.
     - CI dry runs in clean clones with an empty HOME: 592 s at 30266bf alone on the machine and 746 s at 7ff311f beside release-12's detailed route (1,282 s at 7771501 before the variant); dry run 21 at 4ebd791 failed in the default's floorplan, because ORFS's make ran its steps in parallel under ``make -j3``
   * - W1
     - Sign-off cannot measure power or IR drop for the 32-bit memory set with the block's limits. Included files merge table by table, so a ``macro_mw.fakeram7_256x32`` added by the variant's configuration joins the entries for ``fakeram_256x128`` and ``fakeram_256x64``, and the power check stops on the first master that has no instance. Power, IR and the energy goal could then never run.
     - serious
     - The variant has limits of its own, ``signoff/pca_sram32.limits.toml``, with release 2.0's limits and 3 mW for ``fakeram7_256x32`` alone, and its configuration includes them.
     - ``signoff lock`` (LOCK PASS, 28 files); ``signoff run signoff/pca_sram32.toml --only lock,design,bench`` (3 passed); the power and IR checks of run release-13 passed (113.37 mW on the workload, 92.28 mW of it in the sixteen slices, 1,452.9 nJ of standard-cell energy), as in trial-5's third attempt
   * - W2
     - Release 2.0's grid gives more than 2% of IR drop. Each slice takes the clock-pin energy of a whole 256x128 macro in Liberty, so the SRAMs rise from 35.79 mW (18 mW of it the 3 mW estimates) to about 93 mW (48 mW of estimates). The north estimate banks put about 24.9 mW into 73.44 um of width against 12.5 mW into 53.44 um, 1.45 times the current per um, and release 2.0's worst drop of 1.63% lay in E0's pin channel, so 2.4% to 3.3% follows.
     - serious
     - The M7 and M8 straps are at 10 um per net from the first floorplan, as in release 3.0 (``PCA_PDN_UPPER_PITCH`` in ``flow/sram32.mk``), derived in the specification (section 32-bit memory set).
     - sign-off's IR check in run release-13: 1.65% on VDD (at the tracking SRAM's slice 2, east of the last M9 VDD strap) and 1.33% on VSS, under 2% but above the 0.8% to 1.1% that the specification derived (trial-5's third attempt: 1.66% and 1.33%)
   * - W3
     - The constraints' SRAM derate matches no slice. ``[get_lib_cells */fakeram_*]`` in both SDCs and in the two-instance top does not match ``fakeram7_256x32``, so the placement check and sign-off's constraint checks fail on the warning, and with ``-quiet`` the slices' clock-to-output arc would carry 5% instead of 10%, about 10.9 ps optimistic on reads and on hold.
     - serious
     - The derate takes every SRAM master by its Liberty memory group, ``[get_lib_cells -filter "is_memory == 1" */*]``, which gives the default and compact builds the same two masters as before.
     - the variant's placement check (``FLW-0922``, 16 SRAMs) and ``signoff run --early`` on its global placement in CI; sign-off's sdc, constrained and exceptions checks in runs trial-5 (third attempt) and release-13 (passed); the default's global placement equal to run rebuild-1's (instances, pins, blockages and grid)
   * - W4
     - More scripts name the masters than the plan listed, and each fails on the slices. ``flow/pdn.tcl`` built the SRAM grid for two named masters, which pdngen matches silently, so the slices' supply pins would stay off the grid. ``flow/sram_roles.py`` and ``scripts/check_floorplan.py`` took one SRAM per role by master. ``flow/cts_repair.tcl`` set the estimate write-data hold margin on ``u_estimate_buffer/g_macro*/u_macro/wd_in*``, which reaches no slice.
     - serious
     - Every script finds the macros by query: block masters in the database, the design file's macro list, the Liberty memory group or the wrapper hierarchy. Roles count their slices (``PCA_MACRO_SLICES``: 4, 4, 2, 2, 2, 2), and the hold margin takes the write-data pins of every macro under the estimate buffer.
     - the variant's floorplan check on its global placement and placement (16 slices, stacking, six channels); the hold-margin count in the tree stage's log (``FLW-0947 estimate SRAM hold margin on 256 write-data pins of 8 macros (32 per macro)``); sign-off's macros check (``supply/fakeram7_256x32: 0 faults``) and grid check in runs trial-5 (third attempt) and release-13; the default's netlist and global placement equal to run rebuild-1's
   * - W5
     - Copying the compact variant's mechanism gives the wrong design and stale netlists. The compact configuration reads ``design.json``, so the bench, coverage, mutants and equivalence would run on the default wrappers, and equivalence would compare six macros with sixteen. The synthesis stamp hashed the files that ``design.json`` lists, so an edit to a slice wrapper would leave the variant's netlist stale, and ``scripts/xcheck.sh`` read only ``design.json``. CI ran the function checks on the default alone, so a wrapper that drives one slice's chip enable would pass CI.
     - serious
     - A design file of the variant, ``design_sram32.json``, names its wrappers and ``fakeram7_256x32``. ``flow/flow.mk`` exports it as ``PCA_DESIGN``, and the configuration, the file list, the synthesis stamp, the four-state check, the scan-shift simulation and the local bench read it. A variant with a design file of its own synthesizes on its own. CI runs the variant's ``lock,design,bench``.
     - CI dry runs 25 to 29 in clean clones with an empty HOME (``ci-function-sram32``, 2 checks passed; dry run 29 at 978394e took 660 s alone on the machine, against 592 s before the variant); ``tests/cases/sram32_bad``, a wrapper with one slice's chip enable tied low, fails ``tb/run.sh`` and sign-off's bench (``BENCH FAIL`` on every run, run planted-1); ``flow/variant_synth.sh check flow/compact.mk design_sram32.json`` fails in ``make bad-inputs``; sign-off's bench, coverage, mutants, equivalence and gate-level simulation on the variant's wrappers in run release-13 (16 of 16 bench items, 24 of 24 gate-level items); its mutant survivor, a slice's chip enable stuck at 1, is killed by ``tb/sram32_tb.sv`` in ``make mutants-survivors``
