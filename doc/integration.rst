Fatehabad-PCA integration notes
===============================

``pca`` (top module ``pca_top``) is the SRS phase-coherence analyzer of one 64-branch capture bank, a flat hard block of 232.47 x 154.98 um on ASAP7 that holds two 256x128 and four 256x64 SRAMs and runs on ``clk`` at 1.2 GHz (833 ps) in release 2.0, or at 1.0 GHz in release 1.5.1, and on ``hclk`` at 250 MHz. The ASIC carries two instances, one per bank, each with its own clocks, resets and supply pins, and the two share nothing.

Views
-----

Sections Pins, Supply pins, Scan and Spare cells give release 2.0's figures, measured on the final database of run release-11. Release 3.0's, from run release-12, are in section Compact derivative (release 3.0), whose views are written into ``build/handoff-compact/`` by ``make handoff VARIANT=compact``. Release 4.0's, from run release-13 (commit ad1ced7), are in section 32-bit memory set (release 4.0), whose views are written into ``build/handoff-sram32/`` by ``make handoff VARIANT=sram32``.

``make handoff`` writes the views into ``build/handoff/`` from the routed database of the full-mask flow (``build/flow/results/asap7/pca/base/6_final.odb``, with the GDS, SPEF and DEF beside it), and ``scripts/check_handoff.py`` then reads each view back. ``make handoff HANDOFF_DATABASE=PATH`` takes another routed database as it stands, without running the flow. Release 2.0 is the block's 1.2 GHz grade, laid out from release 1.5.1's RTL with ``clk`` at 833 ps, and its figures below are from its release run, release-11. Release 1.5.1 stays the 1.0 GHz grade, with release 1.5's layout (run release-9) and the timing views of run release-10, and a chip that takes that grade uses the views built from release 1.5.1's own commit. The two grades have different layouts, so their views are not interchangeable.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``pca.gds``
     - routed layout with the top cell ``pca_top``, a copy of the flow's final GDS
   * - ``pca.lef``
     - abstract written by ``write_abstract_lef -bloat_occupied_layers``, with the signal pins, the VDD and VSS straps and the obstructions
   * - ``pca.v``
     - netlist for simulation and STA, without the tap, fill and decap cells
   * - ``pca_lvs.v``
     - netlist for LVS, with the tap, fill and decap cells and with the VDD and VSS ports and connections
   * - ``pca_<corner>_<mode>_late.lib``, ``pca_<corner>_<mode>_early.lib``
     - timing views for each corner (``slow`` at SS, 0.63 V, 100 C, ``typical`` at TT, 0.70 V, 25 C, ``fast`` at FF, 0.77 V, 0 C) and mode (``func``, ``shift``), with the late clock-to-output arcs or the early ones, libraries named as the files (see Timing views below)
   * - ``pca_instance.sdc``
     - constraints that a top sources once for each instance of the block, with derate 1.0 on the instance and the bounds of the resets
   * - ``pca_slow.spef``, ``pca_typical.spef``, ``pca_fast.spef``
     - parasitics, three copies of the one final extraction, because the kit has one set of extraction rules
   * - ``pca_func.sdc``, ``pca_shift.sdc``
     - copies of ``constraints/pca_func.sdc`` and ``constraints/pca_shift.sdc``
   * - ``clock_insertion.csv``
     - clock arrivals by clock, sink group and corner (see Clock table below)
   * - ``scan_chains.txt``
     - order of the flops in each scan chain (see Scan below)
   * - ``scan_en_arrival.csv``
     - arrival of ``scan_en`` at the scan enables and of the clock at the flops, by corner (see Scan below)
   * - ``pca_spares.csv``
     - every spare cell with its master, origin, orientation, tie net and clock net, and whether a metal fix uses it, with its pins and nets (see Spare cells below)
   * - ``pca_spares_free.csv``
     - each spare type with its total, used and free count and the largest distance from any cell to a free spare of the type

``pca_func.sdc`` and ``pca_shift.sdc`` source the sign-off command's ``sdc.tcl`` for ``at_mean_arrival``, which sets the reference of the port budgets, so they are read where that command is installed.

``scripts/check_handoff.py`` fails on a view that is missing, empty or unreadable. It holds the signal ports of both netlists, the abstract, the DEF and the twelve Liberty views to one another and requires that ``pca.v`` has no physical cell, that the abstract's pins reach the outline and have the DEF's shapes, and that VDD and VSS are POWER and GROUND pins on M9 alone. KLayout must find the single top cell ``pca_top`` in the GDS, OpenROAD must read the abstract back and OpenSTA each Liberty view, the views' supplies must rise from slow to fast, every library must hold the same timing groups and none on a reset, all twelve must read in one OpenSTA session with a scene for each corner and mode and without Warning 1111, ``pca_instance.sdc`` must set the derates and bound both resets, the SDCs must equal the constraints, the clock table must have rows for both clocks at every corner, the chain file must list the nine chains with their positions in order, the ``scan_en`` table must have a row for each corner that reaches every flop of the chains, and the spare list must match the DEF's spare cells, master, place and orientation, with every island complete and every net it names present. On the 27 views of run release-11 it passed with these notes:

.. code-block:: text

   check_handoff: pca_lvs.v has 129542 tap, fill and decap cells
   check_handoff: pca.lef has 296 pins and obstructions on 15 layers
   check_handoff: pca.gds has the top cell pca_top of 232.470 x 154.980 um
   check_handoff: pca_slow.spef has 80283 nets
   check_handoff: pca_typical.spef has 80283 nets
   check_handoff: pca_fast.spef has 80283 nets
   check_handoff: the 12 timing views read in one OpenSTA session as 6 scenes, with 473 timing groups in each and no Warning 1111
   check_handoff: pca_instance.sdc bounds rst_n at 762.8 ps
   check_handoff: pca_instance.sdc bounds hresetn at 748.7 ps
   check_handoff: pca_spares.csv lists 1768 spare and tie cells in 136 islands, 0 used, as placed and connected in .../base/6_final.def
   check_handoff: pca_spares_free.csv has free spares and the largest distance to one: inv 272 16.61 um, buf 136 16.61 um, nand 272 16.44 um, nor 272 16.44 um, aoi 136 16.44 um, oai 136 16.61 um, aoi22 136 16.71 um, xnor 136 16.71 um, ff 136 16.44 um, tie 136 16.39 um
   check_handoff: scan_chains.txt has 9 chains of 97 to 1070 flops

``pca_lvs.v`` of run release-11 holds 210,769 instances, of which 81,227 are in ``pca.v``. The 296 pins of the abstract are the 294 signal port bits, VDD and VSS.

Timing views
~~~~~~~~~~~~

Each view is taken from flat timing of the routed block, ``pca.v`` with the corner's SPEF, in an OpenSTA session of its own for each corner and mode (``scripts/view_figures.tcl``), because a view written with several corners loaded gets the slow delays. The session reads the kit's libraries of the corner with the SRAMs' one typical view, and the mode's constraints with four changes. The driving cells give way to a stated slew of 20 ps at ``clk``, ``hclk`` and every data input. The port budgets count from the clock edge at the clock port, not from a reference register. The clocks are propagated. In mode shift the scan enables of the flops are left free, so that ``scan_en`` is timed into the scan flops as well as the clock gates, with an input delay against each clock and its paths between the two clocks false (``flow/views_shift.sdc``). The derates of the block stay, 1.05 late and 0.95 early on cells and nets and 1.10 and 0.90 on the SRAMs.

At each data input the session takes, for each edge and capturing clock, the latest arrival at the pin that leaves zero setup slack and the earliest that leaves zero hold slack, without the block's clock uncertainty, which the top replaces by its own. The setup value of the view is the clock period less the latest arrival, and the hold value is the earliest arrival, both counted from the clock edge at the block's clock pin. At each output it takes the late and the early arrival of each edge at nine loads from 0.5 to 80 fF, with the slew at the pin. The load is the capacitance outside the pin, added to the block's own extracted port net, and each output pin has a capacitance of 0 in the views, so that a top's load indexes the tables directly. Paths between the two clocks are bounded by the block's own constraints and have no arc. There is no path from an input to an output.

``scripts/write_views.py`` writes a late and an early library for each corner and mode from these figures, twelve in all. Every library has the cell ``pca_top`` with the same pins and the same timing groups, written from one list over all corners and modes, and only the values differ. The late library holds the late clock-to-output tables, the early one the early tables, and both hold the same setup and hold values, so that either read alone keeps its checks. A group with no path in one mode or for one edge takes the figure of the other edge or mode at the same corner, which can only add a check. In runs release-10 and release-11 these were the ``scan_en`` checks of mode func, where ``scan_en`` is held at 0. The clock pins carry their minimum and maximum clock-tree path, the earliest early and the latest late arrival at the block's registers and SRAMs, for a top's clock tree. VDD and VSS are ``pg_pin`` groups on a voltage map at the corner's supply. The resets have no arc.

.. list-table::
   :header-rows: 1

   * - Library
     - Arcs read by a top
     - Groups in every library (run release-11)
   * - ``pca_<corner>_<mode>_late``
     - late clock-to-output (``rising_edge``), ``setup_rising``
     - 358 check groups (setup and hold of 177 data inputs against their clock, and of ``scan_en`` against both clocks), 111 output groups, and the clock-tree paths of ``clk`` and ``hclk``
   * - ``pca_<corner>_<mode>_early``
     - early clock-to-output (``rising_edge``), ``hold_rising``
     - the same

Reading the views at a top
~~~~~~~~~~~~~~~~~~~~~~~~~~

A top reads both libraries of a corner and mode into one scene, with the kit's libraries for its own cells in both lists, and times with propagated clocks. OpenSTA builds the timing graph from the library that the link binds and takes only the values of the other, so the two must hold the same groups, which ``scripts/check_handoff.py`` checks. With ideal clocks OpenSTA takes the clock-tree path out of the block's arcs.

.. code-block:: tcl

   # the kit's SS libraries (AO, INVBUF, OA, SIMPLE, SEQ in RVT, LVT, SLVT) and the SRAM views
   set kit $ss_libraries
   foreach library [list pca_slow_func_late.lib pca_slow_func_early.lib {*}$kit] { read_liberty $library }
   read_verilog top.v
   link_design top
   set_mode func
   define_scene ss_func -mode func -liberty_max [list pca_slow_func_late.lib {*}$kit] \
     -liberty_min [list pca_slow_func_early.lib {*}$kit]
   read_sdc -mode func top_func.sdc
   set_propagated_clock [all_clocks]
   foreach pca_instance {u_bank0 u_bank1} { source pca_instance.sdc }

The block's derates are in its arcs, so ``pca_instance.sdc`` sets derate 1.0 on the instance for cell delays and checks, and the top's own derates apply to its own cells and nets. The views hold at 20 ps of slew at ``clk``, ``hclk`` and the data inputs. Section Limits of the timing views gives the error at other slews.

``rst_n`` and ``hresetn`` reach only the first stage of their synchronizers and are bounded in sign-off by ``set_max_delay 833 -ignore_clock_latency`` (one core period) with no hold check. The views give them no arc, and ``pca_instance.sdc`` bounds the path up to each pin, ignoring clock latency, by the same budget. It is taken from flat timing under the sign-off constraints at the tightest corner, with 80 ps of slew at the reset pin, because a reset usually comes from far away and a slower edge takes budget: 762.8 ps for ``rst_n`` and 748.7 ps for ``hresetn`` (run release-11, both at SS). Release 1.5.1's views, at 1.0 ns, bound them at 929.6 and 916.4 ps (run release-10). A constraint cannot remove a clocked reset arc's internal clock latency, which is why the views have none (design review, V3).

In mode func ``scan_en`` is held at 0, and ``scan_in`` and ``scan_out`` keep their arcs, since the scan inputs of the flops are timed in that mode too. Mode shift runs both clocks at 10 ns (100 MHz). Its views time ``scan_in`` into the first flop of each chain, ``scan_out`` from the last, and ``scan_en`` into every scan flop and clock gate against each clock. Because the flops' scan enables are free there, the shift views also hold the functional arcs of every port, which a top at 100 MHz meets with room.

Pins
----

Ports, registers and the order of events at the ports are given in the interface description (Fatehabad-PCA interface). Coordinates here are in um from the lower-left corner of the outline. Each signal pin is a shape of 0.024 by 0.084 um at the outline edge, on M4 on the west and east edges and on M5 on the north and south edges.

``clk`` and ``rst_n`` are fixed by the flow near the middle of the south edge, and each ``scan_in`` and ``scan_out`` is placed by the scan stage beside the end flop of its chain (see Scan below). The other pins keep their edges but are set along them by the placer, so their spans can change with every layout. The spans below are the pin centres in the final database of run release-11 (release 2.0). Apart from the scan pins, they are the same as in release 1.5 (run release-9).

.. figure:: images/pca_floorplan.png
   :width: 600

   Floorplan of release 1.5, with the die and core outline, the six SRAMs by role, the standard cells by unit, the spare islands and the pin sides (run release-9, ``flow/floorplan_picture.py``, ``make picture``). Release 2.0 keeps its outline, SRAM places and pin sides.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge
     - Layer
     - Span along the edge (um)
     - Run
   * - ingress
     - ``s_axis_*`` (113 bits)
     - west
     - M4
     - y = 34.1 to 63.8
     - release-11
   * - results
     - ``m_axis_*`` (67 bits)
     - east
     - M4
     - y = 24.2 to 44.2
     - release-11
   * - host
     - ``ahb_*``, ``irq``, ``hclk``, ``hresetn`` (93 bits)
     - north
     - M5
     - x = 34.9 to 62.1, and ``ahb_htrans[0]`` at x = 134.0
     - release-11
   * - core clock and reset
     - ``clk``, ``rst_n``
     - south
     - M5
     - ``clk`` at x = 126.06, ``rst_n`` at x = 124.044
     - release-11 (flow setting)
   * - scan
     - ``scan_in[8:0]``, ``scan_out[8:0]``, ``scan_en``
     - south, and north for chain 8
     - M5
     - south: ``scan_in[0]`` to ``scan_in[7]`` at x = 23.1, 60.3, 87.2, 118.3, 127.4, 138.1, 169.2 and 201.9, ``scan_out[0]`` to ``scan_out[7]`` at x = 40.5, 75.2, 98.5, 121.6, 135.2, 164.4, 200.6 and 215.7, and ``scan_en`` at x = 25.7. North: ``scan_in[8]`` at x = 36.4 and ``scan_out[8]`` at x = 45.4
     - release-11

``hclk`` enters at x = 57.2 um (run release-11). ``ahb_htrans[0]`` is not read by the block, since only ``ahb_htrans[1]`` tells an active transfer from IDLE and BUSY, and it was placed apart from the bus.

Supply pins
~~~~~~~~~~~

VDD and VSS are the M9 straps of the block's grid, with USE POWER and USE GROUND in the abstract. Each strap is 1.6 um wide and runs north to south from y = 2.151 to 152.829 um. The straps of the two nets alternate every 10 um (run release-11, as in releases 1.4 and 1.5).

.. list-table::
   :header-rows: 1

   * - Pin
     - Use
     - Straps
     - West edges of the straps (um)
   * - VSS
     - GROUND
     - 12
     - x = 4.44 + 20 k, k = 0 to 11
   * - VDD
     - POWER
     - 11
     - x = 14.44 + 20 k, k = 0 to 10

Below the M9 straps the grid has M8 straps of the same width and pitch, M7 straps of 0.544 um on a 20 um pitch, M5 and M6 straps on a 5.4 um pitch, and M1 and M2 rails under the cell rows (``flow/pdn.tcl``). The SRAMs' M4 supply pins meet the M5 straps that pass over them.

Routing over the block
~~~~~~~~~~~~~~~~~~~~~~

The abstract obstructs all routing layers from M1 to M9 over the whole outline, as well as the threshold-voltage layers, because each of them carries wires. Signals use M1 to M7, and M8 and M9 carry the power mesh. The chip therefore routes nothing across the block below Pad, the kit's layer above M9, and reaches the supply only at the M9 strap pins.

Clocks
------

``clk`` (1.2 GHz in release 2.0) enters on the south edge and ``hclk`` (250 MHz) on the north edge. A BUFx12f beside the ``clk`` pin drives the wire to the root of the ``clk`` tree, which lies near the centroid of its sinks. The flow asks the tree builder for BUFx6f leaves of at most 20 sinks within 50 um and for no dummy loads. Each SRAM clock pin is fed from a BUFx16f copy of its nearest leaf buffer, so that the SRAMs sit on the register tree. The ``hclk`` tree is rooted among the bridge registers near the north-west corner. In run release-11 the ``clk`` tree has 538 leaves (``scripts/clock_leaves.py`` on the final database): 363 BUFx6f with at most 20 clock pins each, 169 BUFx12f in the clock gates' subtrees with up to 21, since the limit of 20 sinks does not hold under every gate, and the SRAMs' six BUFx16f copies. The largest distance between two clock pins on one leaf is 58.8 um on the BUFx6f leaves, with nine of them over 50 um and 44.4 um at the 95th percentile, and 44.0 um on the BUFx12f leaves. The ``hclk`` tree has 8 leaves and no dummy loads. The largest insertion delay is 288.3 ps at SS and 200.1 ps at FF (own check on the final database of run release-11; 286.1 and 198.1 ps in release 1.5.1), and the largest clock-pin slew at TT is 50.7 ps against the 60 ps limit (sign-off). The specification (Fatehabad-PCA specification, section Clock tree) bounds the insertion delay at 350 ps at every clock pin, SRAM clock pins included, because the FFT and the capture block exchange data with this block over unretimed interfaces.

Port budgets
~~~~~~~~~~~~

The constraints give each interface a budget outside the block. An input delay is the arrival at the pin after the clock edge at the reference, an output delay the time that the receiver needs after the pin. The reference of each clock is the register whose arrival lies nearest the mean over all registers of that clock at every corner. All inputs are driven by ``BUFx2_ASAP7_75t_R`` in sign-off.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Input delay, max and min (ps)
     - Output delay, max and min (ps)
     - Output load (fF)
   * - ingress
     - ``clk``
     - 400, 0
     - 400, 0
     - 3
   * - results
     - ``clk``
     - 500, 0
     - 500, 0
     - 10
   * - host bus and ``irq``
     - ``hclk``
     - 2,000, 0
     - 2,000, 0
     - 5
   * - scan chains 0 to 7
     - ``clk``
     - 400, 0
     - 400, 0
     - 5
   * - scan chain 8
     - ``hclk``
     - 2,000, 0
     - 2,000, 0
     - 5

Clock table
~~~~~~~~~~~

``scripts/clock_table.tcl`` writes the rows of ``clock_insertion.csv`` at each corner from the routed database and the final extraction, with propagated clocks and the constraints of mode func, derates included, with the stated 20 ps of slew at ``clk`` and ``hclk`` in place of the driving cell. Arrivals are therefore taken from the clock pin, and the chip adds its own driver and wire up to it.

.. list-table::
   :header-rows: 1

   * - Column
     - Meaning
   * - ``corner``
     - SS, TT or FF
   * - ``clock``
     - ``clk`` or ``hclk``
   * - ``sinks``
     - ``registers`` for the clock pins of all flip-flops on the clock (clock gates left out), ``srams`` for the SRAM clock pins, and ``ingress``, ``results`` or ``host`` for the port registers of that interface, the flip-flops that capture from its inputs or launch to its outputs (``host`` includes ``irq``)
   * - ``pins``
     - number of clock pins in the group
   * - ``min_ps``, ``mean_ps``, ``max_ps``
     - earliest, mean and latest arrival of the rising edge over those pins, in ps, each the late arrival at its pin

A neighbour balances its clock to the mean at the port registers of its interface, at every corner: the FFT to the ``ingress`` row of ``clk``, the capture block to the ``results`` row of ``clk``, and the host fabric to the ``host`` row of ``hclk``. The spread about the mean is the block's own, because its sign-off times every port register with its own propagated arrival. In run release-11 each interface mean lay within 10.6 ps of the mean over all registers of its clock, the largest gap being that of ``ingress`` at SS.

The table gives the clock arrivals of run release-11 in ps, as min, mean and max. The means over all registers are 2.1 to 3.7 ps earlier than release 1.5.1's (run release-10), whose layout is another. The ``srams`` row is an estimate, because the SRAMs have one typical timing view, whose clock pin load serves every corner.

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Pins
     - SS
     - TT
     - FF
   * - ``clk``
     - registers
     - 8,691
     - 219.6, 241.0, 276.2
     - 171.9, 189.3, 220.8
     - 145.7, 161.9, 192.4
   * - ``clk``
     - SRAMs (estimate)
     - 6
     - 247.8, 265.6, 278.2
     - 196.1, 211.1, 223.8
     - 168.8, 182.9, 196.2
   * - ``clk``
     - ingress
     - 151
     - 240.1, 251.6, 266.3
     - 187.6, 198.3, 210.9
     - 160.1, 170.5, 182.1
   * - ``clk``
     - results
     - 75
     - 238.3, 240.9, 264.8
     - 186.8, 188.7, 206.6
     - 158.9, 160.6, 176.0
   * - ``hclk``
     - registers
     - 97
     - 48.1, 49.1, 50.3
     - 37.8, 38.7, 40.0
     - 32.1, 33.0, 34.3
   * - ``hclk``
     - host
     - 87
     - 48.1, 49.1, 50.3
     - 37.8, 38.7, 40.0
     - 32.1, 33.0, 34.3

Timing at sign-off
------------------

Release 2.0 is signed off at 1.2 GHz (833 ps) on ``clk`` and 250 MHz on ``hclk`` with the 5% derates and the SDC's uncertainty, on the extracted parasitics of the routed database. Worst slack of run release-11 in ps, mode func:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup
     - Hold
     - Setup at the outputs
     - Hold at the outputs
   * - SS
     - +19.1
     - +34.0
     - +25.6
     - +104.6
   * - TT
     - +90.8
     - +19.2
     - +109.3
     - +67.4
   * - FF
     - +116.6
     - +5.4
     - +145.4
     - +46.1

The worst setup path at SS runs from ``m_axis_tready`` through its input buffer, a hold buffer and four gates to the egress FIFO count ``u_result_egress/count[0]``, and the worst setup at an output is ``s_axis_tready``, driven from the core reset synchronizer. The despread-lane sums behind the ZC half select and the CORDIC's stage paths follow within 2 ps. The worst hold path at FF is a scan link into ``u_estimate_buffer/address[30]/SI``. Mode shift has the same hold figures and at least 530.8 ps of setup at SS, on the ``rst_n`` bound of 833 ps. Every swap of the power recovery kept setup at SS through the swapped cell at 50 ps or more (specification, section Power recovery), so a later metal fix has about that much room on any path through a recovered cell. 167 endpoints lie under 50 ps at SS, on paths that the recovery left alone (specification, section Spare cells). Max slew is 306.0 ps at SS against 320 ps, on a scan link from ``u_cordic/sum_angle[12]`` into the estimate buffer, and clock-pin slew 50.7 ps at TT against 60 ps.

Release 1.5.1, the 1.0 GHz grade, had +53.0 ps of setup at SS and +36.4, +21.0 and +7.8 ps of hold at SS, TT and FF (run release-9).

Comparison with flat timing
---------------------------

``scripts/compare_views.tcl`` checks each pair of views against flat timing of the routed block in ``make handoff``, at every corner and mode. It links the pair on a wrapper of one instance, reads it with ``define_scene`` as a top would, sources ``pca_instance.sdc``, and times it with the same constraints as the flat design: the mode's clocks and uncertainty, the stated slews, the output loads of the port budgets (3, 10 and 5 fF), and the block's derates on the flat side. At an input the figure is the latest (late) or earliest (early) arrival at the pin that leaves zero slack, and at an output the data's arrival. The script fails on a difference of more than 5 ps in the unsafe direction: a late output earlier than flat, an early output later, a setup that accepts data later, a hold that accepts data earlier, a reset bound looser than the flat or the sign-off figure, or an arc that flat timing has and the views lack. It lists the ten largest safe differences of each kind, and the tables are ``build/handoff/work/compare_<corner>_<mode>.txt``. ``make bad-inputs`` plants one bad view of each kind, a set of libraries in which one lacks an arc, and views whose early outputs are 30 ps late for the two-instance test below, and each of them fails (``tests/cases/views_bad/run.sh``).

In run release-11, as in release-10, all six comparisons passed. Over 177 data inputs (178 in mode shift, with ``scan_en``) and 111 outputs every figure of the views lay within 0.01 ps of flat timing, and no arc was missing. The views are written from the same flat timing at the same slews and loads, so this shows that the values are written, read and combined as a top reads them, which release 1.5's views were not (design review, H1 and V1 to V5). The error of the method lies away from those points. It was measured at SS in mode func on release 1.5.1's views of run views-1, with the flat design timed again under each condition, and was not measured again on release 2.0's views. Figures are view minus flat in ps.

.. list-table::
   :header-rows: 1

   * - Condition
     - Setup at the inputs
     - Hold at the inputs
     - Late outputs
     - Early outputs
   * - 7 fF on every output, between two table points
     - 0.0
     - 0.0
     - -0.1 to +0.2
     - -0.1 to +0.2
   * - 40 ps at the data inputs, a table point
     - 0.0
     - 0.0
     - 0.0
     - 0.0
   * - 10 ps at ``clk`` and ``hclk``
     - +1.8 to +2.0
     - +1.9 to +2.2
     - +1.9 to +2.2
     - +1.8 to +2.0
   * - 40 ps at ``clk`` and ``hclk``
     - -2.9 to -2.6
     - -3.2 to -2.9
     - -3.2 to -2.9
     - -2.8 to -2.6

A clock slew at the block's pins between 10 and 40 ps at SS therefore moves every figure by at most 3.2 ps, within the 5 ps of the check, and the top must keep ``clk`` and ``hclk`` in that range or add the difference to its margin.

Two-instance test
-----------------

``scripts/two_instance_top.py`` (``make handoff``) builds a small top, ``pca_asic``, with two ``pca_top`` instances, one per bank, each with its own clocks and resets. Each block pin has a neighbour register (DFFHQNx1, RVT) wired straight to it: the FFT at the ingress, the capture block at the results, the host on AHB-Lite and ``irq``, and a tester on the scan ports, ``scan_en`` and the resets. Each neighbour group is clocked by an ideal clock of the block clock's period and waveform (833 ps for ``clk`` in mode func) whose latency is the mean arrival of its row in ``clock_insertion.csv`` (FFT ``ingress``, capture ``results``, host ``host``, tester ``registers``), and the block clocks are propagated from their own ports at 20 ps. The top is timed at SS and FF in both modes, each in a session of its own, once with the views and ``pca_instance.sdc`` and once flat, with ``pca.v`` and the corner's SPEF read for each instance (``read_spef -path``) and the block's own exceptions repeated for each. ``read_spef -path`` annotates a net that crosses an instance's edge without the top's pin on it, so the flat run reads the 586 such nets again under their top names, with the neighbour's pin in place of the port. Every interface path's setup and hold slack, taken per block pin, must agree with flat timing within 5 ps or be lower in the views, and the reset paths are held to the same rule.

Views minus flat in ps, with the worst slack as views and flat (run release-11):

.. list-table::
   :header-rows: 1

   * - Corner, mode
     - Setup, inputs
     - Setup, outputs
     - Hold, inputs
     - Hold, outputs
     - Resets
   * - SS func
     - -7.0 to +0.1 (290.6, 295.6)
     - 0.0 (415.8, 415.7)
     - -103.0 to -0.2 (125.8, 128.3)
     - 0.0 (42.7, 42.7)
     - -15.9 to -13.5 (672.0, 685.5)
   * - SS shift
     - -7.0 to +0.1 (7,932.3, 7,932.6)
     - 0.0 (9,582.8, 9,582.7)
     - -103.0 to +2.6 (118.5, 115.8)
     - 0.0 (42.7, 42.7)
     - -15.9 to -13.5 (672.0, 685.5)
   * - FF func
     - -7.0 to -0.1 (505.3, 512.3)
     - 0.0 (577.0, 577.0)
     - -41.9 to -0.1 (49.5, 50.6)
     - 0.0 (9.0, 9.0)
     - -50.2 to -42.3 (712.0, 762.2)
   * - FF shift
     - -7.0 to -0.1 (8,512.1, 8,512.2)
     - 0.0 (9,744.0, 9,744.0)
     - -41.9 to +1.1 (49.5, 50.6)
     - 0.0 (9.0, 9.0)
     - -50.2 to -42.3 (712.0, 762.2)

The x1 neighbours drive the block's pins at 13 to 241 ps of slew in run release-11, far from the stated 20 ps, and the checks follow them through their tables over the input slew. The largest differences are on the safe side and come from the pin capacitance. The late views give an input its whole capacitance with the wire inside the block as one load (up to 13.4 fF on ``s_axis_tuser`` in release-10), which a driver sees as slower than the extracted wire, so setup is up to 7.0 ps low. The early views give it the gates alone (0.5 fF on ``s_axis_tuser[5]`` in release-10), so the neighbour's early clock-to-output is fast and hold is up to 103.0 ps low at SS and 41.9 ps at FF on those pins. ``ahb_htrans[0]`` has no net in the block and no path in either run.

To show a hold miss at the block's edge, the FF func case is timed again with the capture block's clock late by the worst flat hold slack at ``m_axis_*`` plus 10 ps, rounded up, 22 ps in run release-11 (28 ps in release-10). Flat timing then finds 126 of the 132 results pins missing hold, worst ``m_axis_tdata[17]`` at -10.80 ps, and the views find the same 126 at the same slack, as the script requires. Release 1.5's FF view, read alone with the top's derates on it as its notes said, found 48 of them, worst -3.93 ps (run views-1, timed by hand), because its single clock-to-output arc was the late one.

Limits of the timing views
--------------------------

- The views hold at 20 ps of slew at ``clk`` and ``hclk``. Between 10 and 40 ps at SS every figure moves by at most 3.2 ps (section Comparison with flat timing).
- The checks are tables over the slew at the data input from 5 to 160 ps and the clock-to-output arcs tables over the load outside the pin from 0.5 to 80 fF. OpenSTA extrapolates beyond them.
- An input's capacitance is the whole load with the wire in the late views and the gates alone in the early views. Both err to the safe side, by up to 7.0 ps in setup and 103.0 ps in hold at the ingress pins with an x1 driver at SS (section Two-instance test). A top that needs the hold margin back must time those paths flat.
- The reset bounds are taken at SS with 80 ps of slew at the pin and serve every corner, so they leave 42 to 50 ps more than needed at FF.
- The three corners share one extraction, since the kit has one set of extraction rules, and there is no crosstalk analysis.
- The views must be timed with propagated clocks. With ideal clocks OpenSTA takes the clock-tree path out of the block's arcs.
- In mode func ``scan_en`` is held at 0 and its checks are those of mode shift, which a constant disables. In mode shift the scan enables of the flops are free, so the views also hold the functional arcs, met with room at 100 MHz.
- Paths between ``clk`` and ``hclk`` are bounded inside the block by its own constraints and have no arc.

Resets and bring-up
-------------------

Both resets are active low and asserted asynchronously. Each passes a two-register synchronizer in its own domain, and the registers behind it use a synchronous reset, because the kit's scan flip-flops have none. Both clocks must therefore run while a reset is asserted, and ``scan_en`` must be low, since a flop in shift loads its scan input instead. Each reset must be held low for at least 8 ``hclk`` cycles (32 ns) with both clocks running (the specification, section Clocks and resets). At power-up both are asserted together.

A reset of one domain alone is allowed at any time. A core reset keeps the SRAM contents, so the ZC sequence stays loaded, but clears the registers of ``core_regs`` except the held parts of a ZC word, so the ingress is disabled afterwards. A fabric reset leaves the core running with its registers. While ``hresetn`` is low the AHB master must drive IDLE. An AHB access that reaches the core while the core is in reset ends with ERROR, and after a reset ends the first access in the first cycle that the protocol allows completes normally. The effects at each interface are given in the interface description, section Resets, and in the specification, sections Reset of the core alone and Reset of the fabric domain alone.

Bring-up after both resets:

.. list-table::
   :header-rows: 1

   * - Step
     - Access
     - Register
     - Value or condition
   * - 1
     - read
     - ``ID`` (0x0000)
     - 0x50434102
   * - 2
     - read
     - ``STATUS`` (0x000C)
     - ``INGRESS_IDLE`` (bit 0) set, as after reset
   * - 3
     - write, four per word for words 0 to 203
     - ZC window (0x1000 + 16 ``w`` + 4 ``i``)
     - bits ``[32i+31:32i]`` of word ``w``, in the form given in the specification, section Sequence store. The write to ``i`` = 3 commits the word.
   * - 4
     - write
     - ``CONFIG`` (0x0008)
     - port count, bin map, estimate and filter shifts. The reset value 0x00009393 gives four ports, the identity map and shifts of 4.
   * - 5
     - write
     - ``IRQ_ENABLE`` (0x0014)
     - ``FRAME_ERROR`` (bit 0) and ``BRANCH_DONE`` (bit 1) as needed
   * - 6
     - write
     - ``CTRL`` (0x0004)
     - 0x00000001, ``INGRESS_ENABLE``

``s_axis_tready`` rises once the ingress is enabled. ``CONFIG`` is sampled with beat 0 of each branch-symbol, so it can be written while data flows. To load another sequence, the host clears ``CTRL.INGRESS_ENABLE``, waits for ``STATUS.INGRESS_IDLE``, writes the window and sets the enable again. A ZC access while ingress idle is clear ends with ERROR and has no effect. After a core reset alone the host repeats steps 4 to 6, since the sequence survives.

Scan
----

Scan is full. The flops are swapped for scan flops after the floorplan, and the chains are stitched by placement. Each ``clk`` chain climbs the west half of its strip from the south edge and returns down the east half, and the ``hclk`` chain does the same from the north edge, so both ends of a chain lie near one edge. The scan stage then moves each ``scan_in`` and ``scan_out`` to the free M5 track nearest the chain's first and last flop, on the south edge for chains 0 to 7 and on the north edge for chain 8, so the scan pins' positions follow the placement. Once the clock tree is built, each chain keeps its flops, its ports and its end flops and is stitched again one clock leaf after the other, because links between leaves missed hold on the skew between branches. No chain begins or ends on a synchronizer, and each first stage is followed directly by its own second stage. The chains of run release-11 hold 8,652 flops, ``SATURATED`` among them, which release 1.4 kept in a spare flop outside the chains.

.. list-table::
   :header-rows: 1

   * - Chain
     - Ports
     - Clock
     - Flops
   * - 0 to 7
     - ``scan_in[0]`` to ``scan_in[7]``, ``scan_out[0]`` to ``scan_out[7]``
     - ``clk``
     - 1,069 or 1,070 each (run release-11)
   * - 8
     - ``scan_in[8]``, ``scan_out[8]``
     - ``hclk``
     - 97 (run release-11)

``scan_en`` high selects the scan input of every flop and opens every clock gate through its test enable. In mode shift both clocks run at 10 ns (100 MHz, ``constraints/pca_shift.sdc``) with the port budgets of mode func. Mode func holds ``scan_en`` at 0. Mode shift holds the scan enable of each scan flop at 1 and leaves the port free, so that the clocks pass the clock gates, whose test enables take ``scan_en`` with the 0.4 ns budget of the scan ports. Sign-off therefore does not time the delay of ``scan_en`` to the flops through its buffer tree (176 buffers in ``pca.v`` of run release-11). The shift views do: their ``scan_en`` checks against each clock cover every scan flop and clock gate (section Timing views), and the tester must allow for them between shift and capture.

``make handoff`` writes the arrival of ``scan_en`` at the scan enables to ``scan_en_arrival.csv`` (``scripts/scan_en_arrival.tcl``), one row per corner, from the final database and its extraction with the constraints of mode func. For this table the case on ``scan_en`` is lifted and the port gets a zero input delay against ``clk`` behind the driving cell of the other inputs, so every time counts from the edge at the port, both edges and the 5% derates included. A row gives the earliest and latest arrival at the SE pins of the scan flops with the pin that sees each, the same for the clock gates, and the earliest and latest rising clock edge at the flops' clock pins, both clocks together.

Arrivals in run release-11:

.. list-table::
   :header-rows: 1

   * - Corner
     - SE pins reached
     - Earliest at an SE pin (ps)
     - Latest at an SE pin (ps)
     - Clock gates, earliest and latest (ps)
     - Clock, earliest and latest (ps)
   * - SS
     - 8,652
     - 49.9 (``g_lane[0].u_despread_lane/sum_q[18]$_DFF_P_/SE``)
     - 1,839.7 (``u_tracking_filter/ram_write_data[89]$_DFFE_PP_/SE``)
     - 278.2, 1,608.6 (20 pins)
     - 54.8, 286.2
   * - TT
     - 8,652
     - 37.6 (``g_lane[0].u_despread_lane/sum_q[18]$_DFF_P_/SE``)
     - 1,538.6 (``u_tracking_filter/ram_write_data[89]$_DFFE_PP_/SE``)
     - 221.5, 1,332.1 (20 pins)
     - 40.8, 226.4
   * - FF
     - 8,652
     - 31.6 (``g_lane[0].u_despread_lane/sum_q[18]$_DFF_P_/SE``)
     - 1,353.7 (``u_tracking_filter/ram_write_data[89]$_DFFE_PP_/SE``)
     - 189.9, 1,165.6 (20 pins)
     - 33.1, 195.8

At SS the latest arrival at an SE pin, less the earliest clock arrival, is 1,784.9 ps (1,839.7 less 54.8 ps), against 1,832.2 ps in release 1.5.1 (run release-9).

``scan_en`` must therefore change at least the latest arrival, less the earliest clock arrival, plus the flop's setup time, before the next active clock edge, which rules out a launch on the last shift at the functional clock. In run release-11 the latest path passes 16 buffers in series, against 17 in run release-9.

The spare flops (Spare cells below) have no scan input and are in no chain. Their D pins are tied low and their outputs are open, so their faults cannot be tested, and ATPG should exclude the cells named ``spare_*``.

The ASAP7 scan flop has only an inverted output, and each flop's scan input is fed from the QN of the one before it. The flop at position ``p`` (0 next to ``scan_in``) therefore holds ``b xor (p mod 2)`` for a bit ``b`` applied at ``scan_in``, and after ``n`` shift clocks, ``n`` the chain length, ``scan_out`` shows the bit applied before the first of them xor ``(n mod 2)``. A chain of odd length returns its input inverted.

The chain order is written to ``scan_chains.txt`` in the flow's results folder, beside the final database, and ``make handoff`` copies it into ``build/handoff/``. It has a header line per chain with its ports, clock and length, then one line per flop with the chain, the position, the instance named as in the flat netlist without the escape, and the clock.

Spare cells
-----------

The base layers carry 136 islands of spare cells for a metal-only fix, placed on a 15 by 10 grid over the core (the specification, section Spare cells). A grid point on an SRAM moves to the nearest free place in the rows and is dropped when an island already lies within half a pitch, so the channels between the SRAMs get islands too. Each island holds two INVx2, a BUFx4f, two NAND2x1, two NOR2x1, an AOI21x1, an OAI21x1, an AOI22x1, an XNOR2x1 and a DFFHQNx1, all LVT, and a TIELOx1 that drives every input of the island except the flop's clock. The outputs are open. Instances are named ``spare_NNN_TYPE`` (for example ``spare_042_nand1``) and the tie net ``spare_NNN_lo``. ``pca_spares.csv`` in the hand-off lists every spare with its master, origin, orientation and tie net, and the flop's clock net.

Release 2.0 uses no spare, so all 1,768 are free. At placement the islands take 1.90% of the standard-cell area (the flow's placement summary of run release-11). The table gives release 2.0's figures from run release-11. They come from the floorplan check and the SLVT check on the final database and from sign-off's power check, and the ``clk`` tree is counted in ``pca.v`` from the port through buffers and clock gates. Release 1.4's figures (run release-7) are given in parentheses where they differ. They belong to release 1.3's layout, which release 1.4 kept, with BUFx12f leaves and dummy loads in its tree and no power recovery.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - islands
     - 136
   * - cells
     - 272 INVx2, 136 BUFx4f, 272 NAND2x1, 272 NOR2x1, 136 AOI21x1, 136 OAI21x1, 136 AOI22x1, 136 XNOR2x1, 136 DFFHQNx1, 136 TIELOx1, 1,768 in all
   * - area (um2)
     - 200.3, 1.84% of the 10,881.4 um2 of standard cells, spares included and SRAMs, taps, fillers and decaps left out (200.3, 1.84% of 10,870.2 um2)
   * - spare flops' clock pins
     - 136 of the 8,697 clock pins on the ``clk`` tree (1.6%), SRAMs included (136 of 8,696)
   * - ``clk`` tree buffers and dummy loads
     - 657 and 0 (609 and 175)
   * - clock power at the workload (mW)
     - 5.09 (5.24)
   * - SLVT share of the standard cells, without and with the spares
     - 7.13%, 6.98% (27.34%, 26.74%)

The floorplan check requires a spare of each type within 20 um of every standard cell, centre to centre. At global placement a cell that still lies over an SRAM is measured from the SRAM's nearest edge that faces the core, since legalization moves it out. The largest distances on the final database of run release-11 follow. No spare is used, and ``pca_spares_free.csv`` gives the same distances to the free spares.

.. list-table::
   :header-rows: 1

   * - Type
     - Largest distance (um)
     - Farthest cell, at (x, y) in um
   * - INVx2
     - 16.61
     - ``u_zc_store/_0764_`` at (32.75, 92.75)
   * - BUFx4f
     - 16.61
     - ``g_derotator[1].u_derotator/_4397_`` at (184.06, 45.49)
   * - NAND2x1
     - 16.44
     - ``g_derotator[1].u_derotator/_4417_`` at (184.65, 45.49)
   * - NOR2x1
     - 16.44
     - ``u_zc_store/_0764_`` at (32.75, 92.75)
   * - AOI21x1
     - 16.44
     - ``g_derotator[1].u_derotator/_4397_`` at (184.06, 45.49)
   * - OAI21x1
     - 16.61
     - ``u_core_regs/_1684_`` at (32.21, 122.44)
   * - AOI22x1
     - 16.71
     - ``u_zc_store/_0751_`` at (31.29, 92.75)
   * - XNOR2x1
     - 16.71
     - ``u_zc_store/hold8080`` at (30.70, 122.72)
   * - DFFHQNx1
     - 16.44
     - ``u_zc_store/hold9384`` at (30.54, 122.44)

The spare flops are sinks of the ``clk`` tree from the start, on ordinary leaves, so a fix that uses one changes no clock net. Their D pins are tied low. A register of the fix that needs a gated clock must move the flop's clock pin from its leaf to a leaf of that gate, which changes the clock tree.

A metal-only change keeps every base layer and changes only the interconnect above the cells. The cells' own layers, from the wells and fins up to V0, stay as they are. M1 changes where a V1 landing pad reaches past a cell's pin (section Metal revision 1.4), and V1 and M2 to M7 with their vias may change, and M8 and M9 carry only the supply mesh, which the fix leaves alone. To use a spare, the fix cuts the pins that it needs off the tie net, which means removing the tie net's V1 and M2 to M3 segments to those pins, and routes them to the new nets. Unused inputs stay on the tie, and an output joins its new net. A fix is held by sign-off's frozen check with the base layers kept, and it must pass every other check of this release again.

Metal revision 1.4
------------------

Release 1.5 is a full-mask layout again, made from release 1.4's RTL. A top that holds release 1.4 therefore takes release 1.5 as a new block, with a new placement, its pins at new positions along the same edges, and a new clock tree and timing views. A later metal fix starts from release 1.5's base (Fatehabad-PCA, section Releases). The rest of this section describes release 1.4 as it was built.

Release 1.4 is a metal-only revision of release 1.3. Every base layer of release 1.3 stays as it is, and the change is made in the interconnect with 24 of the 1,768 spare cells. The placement, the pins, the abstract and the clock tree are those of release 1.3, so a top that holds release 1.3 takes release 1.4 without a change of its own. The figures below come from run release-7.

The base is rebuilt on every run from release 1.3's own tree (commit 572219d, taken from this repository's history), and sign-off's rebuilt check compares a view of its instances, rows, terminals and every layer's shapes with ``signoff/base_view.txt``. That view was made by ``scripts/base_view.py`` from release-5's own routed database. The rebuilds of release-6 and release-7 gave the same view and the same stage figures as release-5, to the last digit. The base's make runs under ``env -i`` with only the machine's tool variables, so that this tree's make variables cannot reach it (design review, L15). The patch is computed by ``scripts/metal_patch.py`` from the base's and the new synthesized netlists and committed as ``eco/metal_1_4.patch``. Each run computes it again and stops if it differs. ``flow/metal.mk`` applies it to the rebuilt base, routes only its nets, and holds every other net as it is.

.. list-table::
   :widths: 50 50

   * - .. image:: images/pca_routed.png
          :width: 100%
     - .. image:: images/pca_metal_1_4.png
          :width: 100%
   * - Release 1.3, signal wires by layer (run release-5, ``flow/layout_picture.py``)
     - Release 1.4, the patch's added wires by layer over the dimmed base, with the spare islands, the 24 used spares and the register block (run release-7, ``flow/metal_picture.py``)

The change
~~~~~~~~~~

A write to ``FRAME_ERRORS`` (0x001C) with an OKAY response clears the count and ``SATURATED``, which is new in bit 16 and set by a framing error at a count of 0xFFFF. ``ID`` reads 0x50434102. The interface description (section Registers) gives the rules.

In the netlist the change touches only ``core_regs``. Sixteen count registers gain the clear, three bits of the read-data register gain the new ``ID`` bits and ``SATURATED``, and ``SATURATED`` is a new register. The clear is made from the base's own register-write and index-7 decode (``u_core_regs/_0756_`` and ``u_core_regs/_0466_``). For 15 count bits the patch moves 17 inputs of base gates to two new nets, one that is the base's not-reset term without the clear and one that is the reset term with it. Bit 0 gets a multiplexer of spares. ``ID``'s new bits need no constant. The base's decode of index 0 (``u_core_regs/_0408_``) sets bit 1 and clears bit 0 through a NAND2 and an inverter each, so no tie cell is used. No base cell has its output cut, since every old D net still feeds a spare. The netlist written from the revised database has 80,614 instances, the same as release 1.3's written the same way.

Masks
~~~~~

The patch has 48 nets: the 24 outputs of the used spares, the five tie nets from which they were cut, and 19 base nets that gain or lose pins. Every other net keeps every wire and via, which ``flow/metal_compare.py`` checks net by net against the base. The patch nets are routed whole on M2 to M4 (174, 478 and 233 um), in rounds that are each spliced into the revision and checked with the router's rules until no marker is left on a patch net (three rounds, with 3, 1 and 0 markers). The layers whose shapes change are new masks of the revision:

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes removed
     - Shapes added
     - Cause
   * - M1
     - 133
     - 157
     - landing pads of V1 at cell pins
   * - V1, M2, V2, M3, V3, M4
     - 133, 800, 330, 645, 50, 83
     - 157, 1,098, 520, 1,356, 327, 502
     - the patch nets' routes
   * - V4, M5
     - 2, 3
     - 0
     - the old route of ``req_address[3]``, one M5 segment and two VIA45, removed when the net was routed again

So the revision needs nine new masks, M1 to M5 with V1 to V4. V0 and the cell layers below it, V5 to V8 and M6 to M9 are unchanged, and sign-off's frozen check holds them (``[frozen] layers`` in ``signoff/pca.toml``).

M1 changes in two ways. Of the 136 new V1 landing pads, 38 reach past the pin that they land on, mostly by 11 nm at the end of a short pin stub, and the old routes of the patch nets take 112 pads off M1, 22 of which reached past a pin. ``make metal-pads`` (``scripts/m1_pads.py``) tests each of the 38 pins. Every one has a stored access point whose pad stays inside the pin (7 preferred points, 3 of the same pin-access class, 28 other points of the master pin), and every one has a position on an M2 track where the pad fits inside, 13 of them on the M1 track too. No pin shape therefore forces a pad past it. The router chose the points whose pads reach past, and keeping M1 would also need the old pads kept. Neither was tried, so M1 stays a mask of the revision.

V4 and M5 change only because ``req_address[3]``, which gains one pin and loses none, is routed again whole. Keeping the base wires of the 13 nets that only gain pins and routing only their new branches was tried in four forms (run metal-1, third trial). The best of them routed without router markers but left a V1 cut short at one anchor pin through three rounds, and the route stage failed. The revision therefore routes each patch net whole.

Spares used
~~~~~~~~~~~

The spare for each gate is the nearest free one of its function to the mean place of the gate's pins, chosen by ``scripts/metal_patch.py``, which reports each distance. The islands used are 087, 099, 100, 101 and 113, next to the register block.

.. list-table::
   :header-rows: 1

   * - Spare
     - Function
     - Inputs
     - Output net
     - Distance (um)
   * - ``spare_100_inv1``
     - inverter
     - ``u_core_regs/_0336_``
     - ``m14_g01``
     - 2.85
   * - ``spare_087_inv0``
     - inverter
     - ``net4386``
     - ``m14_g02``
     - 10.56
   * - ``spare_113_inv0``
     - inverter
     - ``u_core_regs/_0202_``
     - ``m14_g03``
     - 19.94
   * - ``spare_099_inv0``
     - inverter
     - ``u_core_regs/_0215_``
     - ``m14_g04``
     - 18.50
   * - ``spare_101_inv0``
     - inverter
     - ``u_core_regs/net4630``
     - ``m14_g05``
     - 19.68
   * - ``spare_099_inv1``
     - inverter
     - ``u_core_regs/_0230_``
     - ``m14_g06``
     - 16.78
   * - ``spare_100_nand1``
     - NAND2
     - ``u_core_regs/_0756_``, ``u_core_regs/_0466_``
     - ``m14_g07``
     - 2.48
   * - ``spare_087_aoi0``
     - AOI21
     - ``u_core_regs/_0756_``, ``u_core_regs/_0466_``, ``net4386``
     - ``m14_g08``
     - 10.70
   * - ``spare_101_nand0``
     - NAND2
     - ``u_core_regs/_0466_``, ``u_core_regs/net4654``
     - ``m14_g09``
     - 22.09
   * - ``spare_087_nand1``
     - NAND2
     - ``req_address[3]``, ``net4635``
     - ``m14_g10``
     - 10.80
   * - ``spare_087_oai0``
     - OAI21
     - ``u_core_regs/_0877_``, ``u_core_regs/_0858_``, ``m14_frame_errors_saturated``
     - ``m14_g11``
     - 9.57
   * - ``spare_099_nand1``
     - NAND2
     - ``u_core_regs/_0408_``, ``u_core_regs/_0231_``
     - ``m14_g12``
     - 16.73
   * - ``spare_087_nor0``
     - NOR2
     - ``m14_g01``, ``m14_g07``
     - ``m14_g13``
     - 13.03
   * - ``spare_087_inv1``
     - inverter
     - ``m14_g08``
     - ``m14_g14``
     - 9.77
   * - ``spare_099_oai0``
     - OAI21
     - ``m14_frame_errors_saturated``, ``m14_g09``, ``m14_g04``
     - ``m14_g15``
     - 18.88
   * - ``spare_100_nor1``
     - NOR2
     - ``m14_g05``, ``u_core_regs/_0794_``
     - ``m14_g16``
     - 1.03
   * - ``spare_100_nor0``
     - NOR2
     - ``u_core_regs/_0799_``, ``m14_g10``
     - ``m14_g17``
     - 1.09
   * - ``spare_087_nand0``
     - NAND2
     - ``m14_g02``, ``m14_g11``
     - ``m14_g18``
     - 10.01
   * - ``spare_099_nand0``
     - NAND2
     - ``u_core_regs/_0408_``, ``m14_g06``
     - ``m14_g19``
     - 17.78
   * - ``spare_100_inv0``
     - inverter
     - ``m14_g12``
     - ``m14_g20``
     - 3.96
   * - ``spare_100_nand0``
     - NAND2
     - ``frame_error_event``, ``m14_g13``
     - ``m14_g21``
     - 4.56
   * - ``spare_100_aoi0``
     - AOI21
     - ``m14_g16``, ``m14_g17``, ``m14_g18``
     - ``m14_g22``
     - 3.17
   * - ``spare_100_oai0``
     - OAI21
     - ``m14_g03``, ``m14_g13``, ``m14_g21``
     - ``m14_g23``
     - 3.91
   * - ``spare_100_ff0``
     - flop (holds SATURATED)
     - ``m14_g22``
     - ``m14_frame_errors_saturated``
     - 5.39

``pca_spares.csv`` in the hand-off marks each used spare with its pins and nets, and ``pca_spares_free.csv`` gives the free spares of each type and the largest distance from any cell to a free one.

The spare flop
~~~~~~~~~~~~~~

``SATURATED`` is held in ``spare_100_ff0``, a DFFHQNx1 on its ``clk`` leaf with no scan input, so it stays outside the chains and its clock pin is where release 1.3 put it. ATPG cannot load or unload it. Its D input is fed by the gates on ``m14_g02``, ``m14_g05``, ``m14_g10``, ``m14_g11``, ``m14_g16``, ``m14_g17``, ``m14_g18`` and ``m14_g22``, which drive nothing else, so their 24 gate pins (about 50 stuck-at faults) are seen only through two capture cycles, into the flop and then through ``m14_g15`` into ``resp_read_data[16]``. Its output is an unknown in every scan pattern until a core reset in capture clears it. A single-capture ATPG run should treat the flop as non-scan and count those faults as untestable. Every other fault of the patch is seen through the scan flops of ``core_regs``.

Timing and power
~~~~~~~~~~~~~~~~

Sign-off's figures of release 1.3 (run release-5) and of release 1.4 (run release-7), mode func, with the same constraints, corners and workload:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - setup WNS at SS / TT / FF (ps)
     - +106.6 / +197.4 / +243.1
     - +59.2 / +197.8 / +243.2
   * - hold WNS at SS / TT / FF (ps)
     - +22.1 / +13.5 / +5.5
     - +22.1 / +13.5 / +5.5
   * - power on the workload at TT (mW)
     - 52.87, clock 5.24
     - 52.87, clock 5.24

The worst setup path of release 1.4 ends at ``u_core_regs/frame_errors[0]``. It starts at the core reset synchronizer, whose buffered tree reaches the register block 0.91 ns after the edge, and passes ``u_core_regs/_1813_`` and then four spares of the count's bit 0 (``spare_100_inv1``, ``spare_087_nor0``, ``spare_100_nand0``, ``spare_100_oai0``), which take 105 ps, for +59.2 ps at SS. The worst hold path at FF (+5.5 ps) is a scan path into ``u_tracking_filter``, outside the patch, as in release 1.3. In ``u_core_regs`` and the spare flop the worst hold is +11.8 ps at FF. Hold moved by at most 0.1 ps at any corner, since the patch adds gates to paths that ended at the same registers. Only the spares' switching is new, and the total power differs in the fifth digit.

Power and IR drop
-----------------

The figures come from the sign-off command's power and ir checks. The power check simulates the testbench's sustained workload run on the final netlist at the ``clk`` period of design.json and takes its activity, with the extracted parasitics and the drivers and loads of the constraints of mode func, at the typical corner. In release 2.0 the bench's clock runs at 0.834 ns, because the testbench rounds each half period of 833 ps to the picosecond, and sign-off accepts it against the 833 ps of mode func. That run sends all 64 branches for two symbols at full rate, as given in the testbench plan (Fatehabad-PCA testbench), section Runs. The power check adds 3 mW to each SRAM (``macro_mw`` in ``signoff/pca.limits.toml``) on top of the power that its timing view states, an estimate (the specification, section Power), so the total and the IR drop are estimates as well. The ir check takes the static drop on VDD and VSS at that power with the kit's resistances, each net fed at its M9 strap pins.

The specification bounds the static drop at 2% per rail and gives the whole of that budget to the block. The chip's own drop down to the M9 straps adds to it, so the chip budgets its grid with the block's drop in mind. The specification also holds each release to the standard cells' energy over the workload, (``power_mw`` - ``macro_power_mw``) x ``workload_ns``: release 1.5 to 1,422.3 nJ, 90% of release 1.4's, and release 2.0 to 1,494.6 nJ, release 1.5's layout before its recovery. Both checks passed in the release runs, with these figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (run release-7)
     - Release 1.5 (run release-9)
     - Release 2.0 (run release-11)
   * - ``clk`` period of the workload
     - 1.0 ns
     - 1.0 ns
     - 0.834 ns
   * - power at the workload, total (mW)
     - 52.87
     - 50.53
     - 56.39
   * - of it clock (mW)
     - 5.24
     - 4.40
     - 5.09
   * - of it leakage (mW)
     - 1.06
     - 0.82
     - 0.87
   * - of it SRAMs (mW)
     - 33.09, an estimate (15.09 from the SRAM timing views and 6 x 3 added)
     - 33.09, the same estimate
     - 35.79, the same estimate at 833 ps
   * - workload window (ns)
     - 79,884.37
     - 79,884.37
     - 68,908.37
   * - standard cells' energy over the workload (nJ)
     - 1,580.4
     - 1,393.7 (88.2% of release 1.4's)
     - 1,418.9 (goal at most 1,494.6)
   * - static IR drop on VDD (% and mV)
     - 1.35, 9.46
     - 1.24, 8.71
     - 1.63, 11.44
   * - static IR drop on VSS (%)
     - 0.91
     - 0.91
     - 1.00

``scripts/power_breakdown.py`` splits the standard cells' power by class from sign-off's power folder, every instance with sign-off's own figure. Release 1.4's split is that of run power-1, release 1.5's is taken from the ``--record`` run of release-9, and release 2.0's from the sign-off folder of release-11's ``make signoff``. In mW at TT on each release's workload:

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.4 (run release-7)
     - Release 1.5 (run release-9)
     - Release 2.0 (run release-11)
   * - clock buffers
     - 5.063 (618 cells)
     - 4.339 (678 cells)
     - 5.023 (666 cells)
   * - dummy loads
     - 0.122 (181 cells)
     - none
     - none
   * - clock gates
     - 0.058
     - 0.060
     - 0.069
   * - flops, clock pin
     - 4.631
     - 4.481
     - 5.229
   * - flops, data and leakage
     - 1.427
     - 1.337
     - 1.592
   * - hold buffers
     - 0.190 (2,347 cells)
     - 0.179 (2,099 cells)
     - 0.204 (2,004 cells)
   * - repair and port buffers
     - 0.886
     - 0.811
     - 0.987
   * - spare cells
     - 0.170
     - 0.169
     - 0.203
   * - logic
     - 7.236
     - 6.071
     - 7.285
   * - standard cells
     - 19.783
     - 17.447
     - 20.591

Release 2.0 draws 56.39 mW on its workload, and its standard cells take 1,418.9 nJ over the window of 68,908.37 ns, 1.8% more than release 1.5's 1,393.7 nJ and 94.9% of the 1,494.6 nJ that the specification allows. The window is 13.7% shorter at 833 ps, so the power of every class rises with the frequency while the energy stays close: the clock buffers take 346.1 against 346.6 nJ and the flops' clock pins 360.3 against 358.0 nJ. Most of the difference is in the logic, 7.285 mW or 502.0 nJ against 6.071 mW or 485.0 nJ, and the rest in the repair buffers and the flops' data. The recovery moved 27,952 cells to a slower threshold against 33,277 in release 1.5, because 168 endpoints started under the 50 ps floor, and left 7.13% of the cells without spares on SLVT against 1.73%. The standard cells' leakage is 0.101 mW (0.081 mW of it in SLVT) against 0.050 mW. The SRAMs' 35.79 mW stays an estimate that no lever of the layout moves, since their timing views charge 1.345 pJ on every clock edge whatever the chip enable does and the limits add 3 mW to each SRAM.

Release 1.5 drew 50.53 mW on the workload, and its standard cells took 1,393.7 nJ over the same window, 88.2% of release 1.4's. The RTL was that of release 1.4, so the power was taken in the layout, by three levers. The clock tree's BUFx6f leaves took the clock buffers from 5.063 to 4.339 mW, although there were 60 more of them, and the 181 dummy loads of release 1.4 (0.122 mW) were gone. The estimate SRAMs' hold margin, a minimum delay on their write-data pins alone, left 2,099 hold buffers (0.179 mW) against 2,347 (0.190 mW). With these two levers, sign-off's power check gave 18.71 mW of standard cells on trial-1's routed database (run trial-1), whose stage figures up to routing equal those of release-9. The split between the levers therefore compares two runs, trial-1 before its ECO stage and release-9 after it, and was not measured on two states of one database. The ECO stage's power recovery then moved 33,277 cells to a slower threshold (14,747 SLVT to RVT, 13,707 LVT to RVT and 4,823 SLVT to LVT) and resized none. That took the other 1.26 mW, brought the SLVT share of the cells without spares from 26.46% to 1.73% and left setup at SS at +53.00 ps in the stage's timing, with no recovered cell under the 50 ps floor after the stage's new extraction (``5_2_eco.txt``). Against release 1.4 the logic fell from 7.236 to 6.071 mW and the standard cells' leakage from 0.289 to 0.050 mW.

Compact derivative (release 3.0)
--------------------------------

Release 3.0 is release 2.0 in a smaller outline, for a chip that places two instances of the block. The RTL, the constraints, the port budgets, the pin sides, the SRAM roles and the ``clk`` period of 833 ps are release 2.0's, and only the layout's settings differ (``flow/compact.mk`` over ``flow/config.mk``). The die is 200.88 x 133.92 um (26,902 um2) against 232.47 x 154.98 um (36,028 um2). ``make signoff VARIANT=compact`` builds it, and ``make handoff VARIANT=compact`` writes its views into ``build/handoff-compact/`` with the same files and checks as section Views. Release 3.0 has its own placement, clock tree and timing views, so its views and release 2.0's are not interchangeable.

The figures of this section come from release 3.0's release run, release-12, and release 2.0's figures beside them from run release-11. Release 3.0 is signed off (runs/release-12.rst).

Each compact instance is read at the top as section Reading the views at a top describes, with the views of ``build/handoff-compact/`` and one ``pca_instance.sdc`` for each instance.

.. figure:: images/pca_routed_3_0.png
   :width: 600

   Routed layout of release 3.0, signal wires on M2 to M7 by layer and the SRAMs by role (run release-12, ``flow/layout_picture.py`` in the final stage). The SRAMs keep release 2.0's corners and orientations and the pins its sides. The placed picture and the congestion map of the derivative are in the record of run trial-4.

Outline and pins
~~~~~~~~~~~~~~~~

The 294 signal pins keep the shapes, layers and edges of section Pins, 0.024 by 0.084 um at the outline edge, on M4 on the west and east edges and on M5 on the north and south edges. ``clk`` would fall under the estimate SRAM E2, so ``flow/io_pins.tcl`` moves it west of E2's halo, and ``rst_n`` stands 2 um west of it. The spans are the pin centres in the final database of run release-12, in um from the lower-left corner of the outline, with release 2.0's (run release-11) beside them.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge
     - Layer
     - Release 3.0, span along the edge (um)
     - Release 2.0, span along the edge (um)
   * - ingress
     - ``s_axis_*`` (113 bits)
     - west
     - M4
     - y = 7.2 to 42.7
     - y = 34.1 to 63.8
   * - results
     - ``m_axis_*`` (67 bits)
     - east
     - M4
     - y = 36.4 to 42.7
     - y = 24.2 to 44.2
   * - host
     - ``ahb_*``, ``irq``, ``hclk``, ``hresetn`` (93 bits)
     - north
     - M5
     - x = 25.0 to 51.9, and ``ahb_htrans[0]`` at x = 102.4
     - x = 34.9 to 62.1, and ``ahb_htrans[0]`` at x = 134.0
   * - core clock and reset
     - ``clk``, ``rst_n``
     - south
     - M5
     - ``clk`` at x = 106.428, ``rst_n`` at x = 104.412
     - ``clk`` at x = 126.06, ``rst_n`` at x = 124.044

The 67 results pins of run release-12 stand on consecutive M4 tracks, 0.096 um apart. ``hclk`` enters at x = 44.8 um, ``hresetn`` at x = 32.7 um and ``irq`` at x = 37.4 um (release 2.0: 57.2, 57.8 and 59.9 um).

The scan stage places each scan pin beside the end flop of its chain (section Scan), so these positions belong to run release-12's placement. Chains 0 to 7 end on the south edge and chain 8 on the north edge, all on M5.

.. list-table::
   :header-rows: 1

   * - Chain
     - Edge
     - Release 3.0, ``scan_in`` and ``scan_out`` at x (um)
     - Release 2.0, ``scan_in`` and ``scan_out`` at x (um)
   * - 0
     - south
     - 4.1, 37.2
     - 23.1, 40.5
   * - 1
     - south
     - 46.3, 63.4
     - 60.3, 75.2
   * - 2
     - south
     - 68.7, 85.5
     - 87.2, 98.5
   * - 3
     - south
     - 86.7, 93.6
     - 118.3, 121.6
   * - 4
     - south
     - 100.5, 106.0
     - 127.4, 135.2
   * - 5
     - south
     - 126.4, 141.6
     - 138.1, 164.4
   * - 6
     - south
     - 142.5, 173.1
     - 169.2, 200.6
   * - 7
     - south
     - 173.0, 197.4
     - 201.9, 215.7
   * - 8
     - north
     - 34.8, 36.7
     - 36.4, 45.4

``scan_en`` is on the south edge at x = 25.5 um (release 2.0: 25.7 um).

Supply pins
~~~~~~~~~~~

VDD and VSS are again the M9 straps of the block's grid, 1.6 um wide, with USE POWER and USE GROUND in the abstract. In run release-12 each strap runs north to south from y = 2.151 to 131.769 um, and the straps of the two nets alternate every 10 um, as in release 2.0. The smaller die holds ten straps of each net, against 11 of VDD and 12 of VSS in release 2.0.

.. list-table::
   :header-rows: 1

   * - Pin
     - Use
     - Straps, release 3.0 (release 2.0)
     - West edges of the straps, release 3.0 (um)
     - West edges of the straps, release 2.0 (um)
   * - VSS
     - GROUND
     - 10 (12)
     - x = 4.44 + 20 k, k = 0 to 9
     - x = 4.44 + 20 k, k = 0 to 11
   * - VDD
     - POWER
     - 10 (11)
     - x = 14.44 + 20 k, k = 0 to 9
     - x = 14.44 + 20 k, k = 0 to 10

Below M9 the M7 and M8 straps of each net are every 10 um instead of 20 um (``PCA_PDN_UPPER_PITCH``), with release 2.0's widths, so the two nets alternate every 5 um on those layers. The M5 and M6 straps and the M1 and M2 rails are release 2.0's. In run release-12 M8 carries no signal wire and M7 carries 1.7 um of it (48.8 um in run release-11, sign-off's wire lengths). The chip reaches the supply only at the M9 straps, as in section Routing over the block.

Clock table
~~~~~~~~~~~

``clock_insertion.csv`` of run release-12 has the columns of section Clock table. The table gives min, mean and max in ps, with release 2.0's mean (run release-11) in parentheses. The ``clk`` registers number 8,656 against 8,691 because the die holds 101 spare flops against 136. The ``srams`` row is an estimate for the reason given in section Clock table.

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Pins
     - SS
     - TT
     - FF
   * - ``clk``
     - registers
     - 8,656 (8,691)
     - 217.2, 239.5, 262.5 (241.0)
     - 170.6, 187.2, 206.1 (189.3)
     - 145.8, 159.4, 176.6 (161.9)
   * - ``clk``
     - SRAMs (estimate)
     - 6
     - 244.3, 252.1, 258.9 (265.6)
     - 190.9, 198.9, 205.4 (211.1)
     - 163.2, 171.2, 177.8 (182.9)
   * - ``clk``
     - ingress
     - 151
     - 237.5, 247.2, 259.6 (251.6)
     - 185.0, 193.8, 203.8 (198.3)
     - 157.2, 165.9, 174.7 (170.5)
   * - ``clk``
     - results
     - 75
     - 230.0, 232.7, 248.1 (240.9)
     - 177.8, 180.2, 192.8 (188.7)
     - 150.1, 152.3, 163.8 (160.6)
   * - ``hclk``
     - registers
     - 97
     - 48.1, 49.8, 51.7 (49.1)
     - 37.7, 39.3, 40.9 (38.7)
     - 32.0, 33.5, 35.0 (33.0)
   * - ``hclk``
     - host
     - 87
     - 48.1, 49.7, 51.7 (49.1)
     - 37.7, 39.2, 40.9 (38.7)
     - 32.0, 33.4, 35.0 (33.0)

The neighbours balance their clocks to the same rows as for release 2.0. A chip that moves from release 2.0 to release 3.0 therefore takes the FFT's clock 4.4 ps earlier at SS and the capture block's 8.2 ps earlier. In run release-12 each interface mean lies within 7.7 ps of the mean over all registers of its clock, the largest gap being that of ``ingress`` at SS. The own insertion check of run release-12 found at most 273.2 ps at SS and 181.9 ps at FF (288.3 and 200.1 ps in run release-11) against the limit of 350 ps, and sign-off's clock-pin slew is 52.0 ps at TT (50.7 ps) against 60 ps.

Timing at sign-off
~~~~~~~~~~~~~~~~~~

Release 3.0 is signed off at 833 ps on ``clk`` and 4 ns on ``hclk`` with the derates, uncertainty and parasitics of section Timing at sign-off. Worst slack of run release-12 in ps, mode func, with release 2.0's (run release-11) in parentheses:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup
     - Hold
     - Setup at the outputs
     - Hold at the outputs
   * - SS
     - +7.7 (+19.1)
     - +32.0 (+34.0)
     - +39.7 (+25.6)
     - +107.1 (+104.6)
   * - TT
     - +68.7 (+90.8)
     - +18.6 (+19.2)
     - +130.5 (+109.3)
     - +68.4 (+67.4)
   * - FF
     - +96.6 (+116.6)
     - +5.5 (+5.4)
     - +165.0 (+145.4)
     - +45.5 (+46.1)

The worst setup path at SS runs from ``m_axis_tready`` to ``u_result_egress/m_axis_tdata[33]``, and the worst setup at an output is ``s_axis_tready``, driven from ``u_estimate_buffer/macro_held[3]``. The worst hold path at FF is a scan link from ``g_lane[3].u_despread_lane/despread_i[1]`` into ``u_bin_crossbar/estimate[21]``. Mode shift has the same hold figures and 532.2 ps of setup at SS (530.8 ps), on the ``rst_n`` bound. Max slew is 314.2 ps at SS against 320 ps, on the scan input of ``g_derotator[0].u_derotator/phase[9]`` (306.0 ps).

The power recovery moved 26,121 cells to a slower threshold and left none under the 50 ps floor (``5_2_eco.txt`` of run release-12). After the recovery 240 endpoints lie under 50 ps at SS in the stage's timing, against 167 in release 2.0, so a later metal fix on release 3.0's base has less room on those paths.

Views and comparison with flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/check_handoff.py`` passed on the 27 views of run release-12 with these notes:

.. code-block:: text

   check_handoff: pca_lvs.v has 94635 tap, fill and decap cells
   check_handoff: pca.lef has 296 pins and obstructions on 15 layers
   check_handoff: pca.gds has the top cell pca_top of 200.880 x 133.920 um
   check_handoff: pca_slow.spef has 80264 nets
   check_handoff: pca_typical.spef has 80264 nets
   check_handoff: pca_fast.spef has 80264 nets
   check_handoff: the 12 timing views read in one OpenSTA session as 6 scenes, with 473 timing groups in each and no Warning 1111
   check_handoff: pca_instance.sdc bounds rst_n at 763.9 ps
   check_handoff: pca_instance.sdc bounds hresetn at 750.0 ps
   check_handoff: pca_spares.csv lists 1313 spare and tie cells in 101 islands, 0 used, as placed and connected in .../compact/6_final.def
   check_handoff: pca_spares_free.csv has free spares and the largest distance to one: inv 202 15.98 um, buf 101 16.34 um, nand 202 16.07 um, nor 202 16.07 um, aoi 101 16.36 um, oai 101 16.28 um, aoi22 101 16.15 um, xnor 101 16.01 um, ff 101 16.34 um, tie 101 16.25 um
   check_handoff: scan_chains.txt has 9 chains of 97 to 1070 flops

``pca_lvs.v`` of run release-12 holds 175,423 instances, of which 80,788 are in ``pca.v`` (release 2.0: 210,769 and 81,227). The twelve libraries have the names, pins and 473 timing groups of release 2.0's, so a top's scripts read them unchanged.

All six comparisons of ``scripts/compare_views.tcl`` passed in run release-12. Over 177 data inputs (178 in mode shift, with ``scan_en``) and 111 outputs every figure of the views lay within 0.01 ps of flat timing, and no arc was missing, as in run release-11.

.. list-table::
   :header-rows: 1

   * - Reset bound, SS (ps)
     - Release 3.0 (run release-12)
     - Release 2.0 (run release-11)
   * - ``rst_n``
     - 763.9
     - 762.8
   * - ``hresetn``
     - 750.0
     - 748.7

At TT and FF the bounds leave 16.8 to 39.3 ps more than sign-off's own figures at those corners (``compare_typical_func.txt`` and ``compare_fast_func.txt``). The error of the views away from the table points (section Comparison with flat timing) was not measured on release 3.0's views.

Two-instance test
~~~~~~~~~~~~~~~~~

``scripts/two_instance_top.py`` built ``pca_asic`` from two release 3.0 instances in run release-12 and passed. The neighbours' clock latencies are the means of the table above, for example 247.2 ps for the FFT and 232.7 ps for the capture block at SS. Views minus flat in ps, with the worst slack as views and flat:

.. list-table::
   :header-rows: 1

   * - Corner, mode
     - Setup, inputs
     - Setup, outputs
     - Hold, inputs
     - Hold, outputs
     - Resets
   * - SS func
     - -0.3 to +0.1 (336.4, 336.5)
     - 0.0 (434.4, 434.4)
     - -26.2 to -0.2 (124.4, 126.2)
     - 0.0 (46.4, 46.4)
     - -15.6 to -14.8 (676.5, 691.3)
   * - SS shift
     - -0.4 to +0.1 (7,997.6, 7,997.9)
     - 0.0 (9,601.4, 9,601.4)
     - -26.2 to +2.6 (102.1, 99.5)
     - 0.0 (46.4, 46.4)
     - -15.6 to -14.8 (676.5, 691.3)
   * - FF func
     - -0.3 to 0.0 (518.3, 518.3)
     - 0.0 (600.2, 600.2)
     - -11.2 to -0.1 (48.5, 49.4)
     - 0.0 (9.2, 9.2)
     - -50.1 to -42.1 (714.6, 764.7)
   * - FF shift
     - -0.3 to 0.0 (8,588.2, 8,588.3)
     - 0.0 (9,767.2, 9,767.2)
     - -11.2 to +1.1 (41.2, 40.1)
     - 0.0 (9.2, 9.2)
     - -50.1 to -42.1 (714.6, 764.7)

The differences at the inputs are far smaller than release 2.0's (-7.0 ps in setup, -103.0 ps in hold at SS), because release 3.0 places the ingress inputs' port buffers at their pins (``PCA_PIN_BUFFER_PORTS``). The largest input capacitance of the late views at SS, mode func, is 2.62 fF on ``s_axis_tdata[90]``, against 14.85 fF on ``s_axis_tuser[2]`` in release 2.0, and the x1 neighbours drive the block's pins at 8.4 to 56.1 ps of slew in flat timing (release 2.0: up to 240.8 ps). The largest hold differences, -26.2 ps at SS and -11.2 ps at FF, are on ``s_axis_tdata`` pins, on the safe side. With the capture block's clock 24 ps late in the FF func case (22 ps in release 2.0), flat timing finds 124 of the 132 results pins missing hold, worst ``m_axis_tdata[52]`` at -10.80 ps, and the views find the same 124 at the same slack.

Scan enable arrivals
~~~~~~~~~~~~~~~~~~~~

``scan_en_arrival.csv`` of run release-12, in the form of section Scan, with release 2.0's figures (run release-11) in parentheses:

.. list-table::
   :header-rows: 1

   * - Corner
     - SE pins reached
     - Earliest at an SE pin (ps)
     - Latest at an SE pin (ps)
     - Clock gates, earliest and latest (ps)
     - Clock, earliest and latest (ps)
   * - SS
     - 8,652 (8,652)
     - 46.9 (49.9)
     - 1,776.6 (1,839.7)
     - 283.8, 1,414.6 (278.2, 1,608.6)
     - 55.7, 272.3 (54.8, 286.2)
   * - TT
     - 8,652 (8,652)
     - 32.8 (37.6)
     - 1,470.9 (1,538.6)
     - 222.8, 1,150.5 (221.5, 1,332.1)
     - 41.2, 211.5 (40.8, 226.4)
   * - FF
     - 8,652 (8,652)
     - 25.0 (31.6)
     - 1,285.1 (1,353.7)
     - 190.2, 996.2 (189.9, 1,165.6)
     - 33.4, 180.1 (33.1, 195.8)

The earliest SE pin is ``g_lane[0].u_despread_lane/x_i[4]$_DFF_P_/SE`` and the latest ``u_tracking_filter/seeded[100]$_SDFF_PP0_/SE`` at every corner, and the 20 clock gates are reached at every corner. At SS the latest arrival at an SE pin, less the earliest clock arrival, is 1,720.9 ps (1,776.6 less 55.7 ps), against 1,784.9 ps in release 2.0, and the rule of section Scan for changing ``scan_en`` holds with that figure. The ``scan_en`` tree of ``pca.v`` has 169 buffers (176 in release 2.0), and its latest path passes 16 buffers in series, as in release 2.0.

Power and IR drop
~~~~~~~~~~~~~~~~~

The power and ir checks of run release-12 passed with the workload, corner, SRAM estimate and supply feed of section Power and IR drop. Release 3.0 is held to release 2.0's standard-cell energy of 1,418.9 nJ and to its workload window of 68,908.37 ns at most.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (run release-11)
     - Release 3.0 (run release-12)
   * - ``clk`` period of the workload
     - 0.834 ns
     - 0.834 ns
   * - power at the workload, total (mW)
     - 56.39
     - 56.30
   * - of it clock (mW)
     - 5.09
     - 4.98
   * - of it leakage (mW)
     - 0.87
     - 0.89
   * - of it SRAMs (mW)
     - 35.79, an estimate
     - 35.79, the same estimate
   * - workload window (ns)
     - 68,908.37
     - 68,908.37
   * - standard cells' energy over the workload (nJ)
     - 1,418.9 (goal at most 1,494.6)
     - 1,412.9 (goal at most 1,418.9)
   * - static IR drop on VDD (% and mV)
     - 1.63, 11.44
     - 0.72, 5.04
   * - static IR drop on VSS (% and mV)
     - 1.00, 6.97
     - 0.72, 5.06

The worst drop on VDD lies at the estimate SRAM ``u_estimate_buffer/g_macro[0]`` and on VSS at ``g_macro[1]``. Without the closer M7 and M8 straps the smaller core would have dropped about 2.20% at the same power (the specification, section Compact derivative).

``scripts/power_breakdown.py`` on the sign-off folder of run release-12 splits the standard cells' power as for release 2.0, in mW at TT on the workload:

.. list-table::
   :header-rows: 1

   * - Class
     - Release 2.0 (run release-11)
     - Release 3.0 (run release-12)
   * - clock buffers
     - 5.023 (666 cells)
     - 4.906 (669 cells)
   * - dummy loads
     - none
     - none
   * - clock gates
     - 0.069
     - 0.0725
   * - flops, clock pin
     - 5.229
     - 5.231
   * - flops, data and leakage
     - 1.592
     - 1.594
   * - hold buffers
     - 0.204 (2,004 cells)
     - 0.211 (2,219 cells)
   * - repair and port buffers
     - 0.987
     - 0.966
   * - spare cells
     - 0.203
     - 0.151
   * - logic
     - 7.285
     - 7.372
   * - standard cells
     - 20.591
     - 20.503

The clock buffers take 0.117 mW less in the smaller tree, and the 35 fewer spare islands 0.052 mW less, while the logic takes 0.087 mW more. The standard cells' leakage is 0.116 mW, against 0.101 mW in release 2.0, and SLVT is 8.79% of the cells without spares (7.13%).

32-bit memory set (release 4.0)
-------------------------------

Release 4.0 is release 2.0 with every SRAM built from the platform's ``fakeram7_256x32``, for a chip that serves all its memories with one macro type. The RTL, the constraints, the port budgets, the pin sides, the outline, the SRAM roles and the ``clk`` period of 833 ps are release 2.0's. It is the flow variant ``sram32``, in which ``design_sram32.json`` names the slice wrappers of ``rtl/sram32/`` and the one macro, and ``flow/sram32.mk`` holds the layout's settings over ``flow/config.mk``. ``make signoff VARIANT=sram32`` builds it, and ``make handoff VARIANT=sram32`` writes its views into ``build/handoff-sram32/`` with the same files and checks as section Views. Release 4.0 has its own placement, clock tree and timing views, so its views and release 2.0's are not interchangeable, although the outline and the pin sides are the same.

Each wrapper keeps the module name and ports of release 2.0's, and the slices of a role share its address, chip enable, write enable and clock. Slice ``k`` holds data bits 32k to 32k + 31. A slice is 8.36 x 42.0 um with its pins on M4, and its Liberty view has the arcs and pin capacitances of ``fakeram_256x64``, at the typical corner only, so every SRAM timing and power figure below is an estimate (Fatehabad-PCA specification, section 32-bit memory set).

.. list-table::
   :header-rows: 1

   * - Role
     - Slices
     - Instances
     - Data bits of the slices
   * - ZC store
     - 4
     - ``u_zc_store/u_sram/g_slice[k].u_macro``, k = 0 to 3
     - 0-31, 32-63, 64-95, 96-127
   * - tracking SRAM
     - 4
     - ``u_tracking_filter/u_tracking_ram/g_slice[k].u_macro``, k = 0 to 3
     - 0-31, 32-63, 64-95, 96-127
   * - estimate banks E0 to E3
     - 2 each
     - ``u_estimate_buffer/g_macro[m].u_sram/g_slice[k].u_macro``, m = 0 to 3, k = 0 and 1
     - 0-31, 32-63

The sixteen slices take 5,617.9 um2 (sign-off's macro area), the area of release 2.0's six SRAMs.

The figures of this section come from release 4.0's release run, release-13, which built commit ad1ced7 through the flow, the hand-off and sign-off, and release 2.0's figures beside them from run release-11. In this layout the stacked slices of a column stand 0.48 um apart (``PCA_MACRO_STACK_GAP``), and the design repairs after placement and at global route keep a 20% slew margin (``SLEW_MARGIN``), as the specification gives in section 32-bit memory set. The views described here are those of release-13.

Sign-off (``make signoff VARIANT=sram32``) of release-13 ended SIGNOFF FAIL with 27 checks passed and one failed, the record check, because ``runs/signoff.csv`` had no row for ``pca_sram32`` yet, as on the first run of any configuration. The routing check found no violation, the electrical check passed, and the own checks (``scripts/own_checks.sh``) all passed. ``signoff run --record`` on the same build gave SIGNOFF PASS with 27 checks passed and wrote the variant's row into ``runs/signoff.csv``. ``signoff run --release`` on that build at commit e3372d7 gave SIGNOFF PASS with 28 checks passed, so release 4.0 is signed off.

Each release 4.0 instance is read at the top as section Reading the views at a top describes, with the views of ``build/handoff-sram32/`` and one ``pca_instance.sdc`` for each instance.

.. figure:: images/pca_routed_4_0.png
   :width: 600

   Routed layout of release 4.0, signal wires on M2 to M7 by layer and the sixteen slices by role and slice (run release-13, ``flow/layout_picture.py`` in the final stage). Each 256x128 role stands as two columns of two slices with its channel between them, and each estimate bank as a facing pair.

Outline and pins
~~~~~~~~~~~~~~~~

The outline is release 2.0's, 232.47 x 154.98 um, and the 294 signal pins keep the shapes, layers and edges of section Pins. The placer sets the pins along their edges, so the spans below belong to release-13's placement. They are the pin centres in the final database of release-13, in um from the lower-left corner of the outline, with release 2.0's (run release-11) beside them. The flow asks for ``clk`` at the centroid of the ``clk`` registers (x = 123.87 um, ``PCA_CLOCK_PIN_X``), which lies on E2's west slice, so ``flow/io_pins.tcl`` moves it west of that slice's halo, and ``rst_n`` stands 2 um west of it.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge
     - Layer
     - Release 4.0, span along the edge (um)
     - Release 2.0, span along the edge (um)
   * - ingress
     - ``s_axis_*`` (113 bits)
     - west
     - M4
     - y = 47.1 to 63.3
     - y = 34.1 to 63.8
   * - results
     - ``m_axis_*`` (67 bits)
     - east
     - M4
     - y = 13.5 to 31.2
     - y = 24.2 to 44.2
   * - host
     - ``ahb_*``, ``irq``, ``hclk``, ``hresetn`` (93 bits)
     - north
     - M5
     - x = 45.0 to 63.5, and ``ahb_htrans[0]`` at x = 114.1
     - x = 34.9 to 62.1, and ``ahb_htrans[0]`` at x = 134.0
   * - core clock and reset
     - ``clk``, ``rst_n``
     - south
     - M5
     - ``clk`` at x = 117.996, ``rst_n`` at x = 116.028
     - ``clk`` at x = 126.06, ``rst_n`` at x = 124.044

``hclk`` enters at x = 55.8 um, ``hresetn`` at x = 49.0 um and ``irq`` at x = 53.3 um (release 2.0: 57.2, 57.8 and 59.9 um).

The scan stage places each scan pin beside the end flop of its chain (section Scan), so these positions belong to release-13's placement as well. Chains 0 to 7 end on the south edge and chain 8 on the north edge, all on M5.

.. list-table::
   :header-rows: 1

   * - Chain
     - Edge
     - Release 4.0, ``scan_in`` and ``scan_out`` at x (um)
     - Release 2.0, ``scan_in`` and ``scan_out`` at x (um)
   * - 0
     - south
     - 21.3, 26.5
     - 23.1, 40.5
   * - 1
     - south
     - 59.5, 79.0
     - 60.3, 75.2
   * - 2
     - south
     - 93.7, 95.7
     - 87.2, 98.5
   * - 3
     - south
     - 108.8, 113.3
     - 118.3, 121.6
   * - 4
     - south
     - 133.9, 139.0
     - 127.4, 135.2
   * - 5
     - south
     - 146.4, 171.4
     - 138.1, 164.4
   * - 6
     - south
     - 177.0, 204.9
     - 169.2, 200.6
   * - 7
     - south
     - 204.7, 218.8
     - 201.9, 215.7
   * - 8
     - north
     - 44.1, 51.2
     - 36.4, 45.4

``scan_en`` is on the south edge at x = 45.8 um (release 2.0: 25.7 um).

Supply pins
~~~~~~~~~~~

VDD and VSS are release 2.0's M9 straps, as section Supply pins gives them: 1.6 um wide, running north to south from y = 2.151 to 152.829 um, 12 of VSS at x = 4.44 + 20 k (k = 0 to 11) and 11 of VDD at x = 14.44 + 20 k (k = 0 to 10), the two nets alternating every 10 um. A top reaches the supply only at these straps, as in section Routing over the block.

Below M9 each net's M7 and M8 straps are every 10 um instead of 20 um (``PCA_PDN_UPPER_PITCH``, as in release 3.0), with release 2.0's widths, so the two nets alternate every 5 um on those layers. The M5 and M6 straps and the M1 and M2 rails are release 2.0's. In the final database of release-13 the straps are:

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - VDD
     - VSS
   * - M7, north to south
     - 0.544
     - 22, west edges at x = 9.968 + 10 k, k = 0 to 21
     - 23, west edges at x = 4.968 + 10 k, k = 0 to 22
   * - M8, west to east
     - 1.6
     - 15, lower edges at y = 8.36 + 10 k, k = 0 to 14
     - 15, lower edges at y = 3.36 + 10 k, k = 0 to 14

In release-13 M8 carries no signal wire and M7 carries 3.1 um of it (48.8 um in run release-11, sign-off's wire lengths).

Each slice has 55 VDD and 55 VSS pin shapes on M4, which run across the slice's width. The SRAM grid of ``flow/pdn.tcl`` joins them to the M5 straps that pass over the slice, one or two of each net over its 8.36 um. In the final database of release-13 every one of the 1,760 supply pin shapes of the sixteen slices carries one or two V4 vias from an M5 strap of its own net. Sign-off's grid check found no supply pin or shape cut off on either net, and its macros check found no supply fault on ``fakeram7_256x32``.

Clock table
~~~~~~~~~~~

``clock_insertion.csv`` of release-13 has the columns of section Clock table. The table gives min, mean and max in ps, with release 2.0's mean (run release-11) in parentheses. The ``clk`` registers number 8,688 against 8,691 because the die holds 133 spare flops against 136. The ``srams`` row holds the sixteen slice clock pins against release 2.0's six SRAM clock pins, and it is an estimate for the reason given in section Clock table.

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Pins
     - SS
     - TT
     - FF
   * - ``clk``
     - registers
     - 8,688 (8,691)
     - 225.4, 253.6, 288.7 (241.0)
     - 177.7, 199.5, 229.1 (189.3)
     - 152.1, 170.7, 198.6 (161.9)
   * - ``clk``
     - SRAMs (estimate)
     - 16 (6)
     - 256.0, 271.6, 289.5 (265.6)
     - 203.1, 215.2, 232.4 (211.1)
     - 175.2, 186.0, 203.6 (182.9)
   * - ``clk``
     - ingress
     - 151
     - 251.4, 263.8, 279.6 (251.6)
     - 195.7, 207.4, 222.0 (198.3)
     - 166.4, 178.1, 192.3 (170.5)
   * - ``clk``
     - results
     - 75
     - 261.0, 263.6, 279.6 (240.9)
     - 205.0, 207.0, 218.6 (188.7)
     - 175.4, 177.2, 187.0 (160.6)
   * - ``hclk``
     - registers
     - 97
     - 46.1, 48.4, 50.4 (49.1)
     - 36.3, 38.2, 40.1 (38.7)
     - 30.7, 32.6, 34.4 (33.0)
   * - ``hclk``
     - host
     - 87
     - 46.2, 48.4, 50.4 (49.1)
     - 36.3, 38.2, 40.1 (38.7)
     - 30.8, 32.6, 34.4 (33.0)

The neighbours balance their clocks to the same rows as for release 2.0. A chip that moves from release 2.0 to release 4.0 therefore takes the FFT's clock 12.2 ps later at SS and the capture block's 22.7 ps later. In release-13 each interface mean lies within 10.2 ps of the mean over all registers of its clock, the largest gap being that of ``ingress`` at SS, with ``results`` at 10.0 ps.

The sixteen slice clock pins have these insertion delays in the own insertion check on the final database of release-13 (``scripts/check_insertion.tcl``, the late arrival of the rising edge at each pin), in ps:

.. list-table::
   :header-rows: 1

   * - Role
     - Slice 0, SS and FF
     - Slice 1, SS and FF
     - Slice 2, SS and FF
     - Slice 3, SS and FF
   * - ZC store
     - 279.3, 188.0
     - 275.1, 183.4
     - 279.1, 187.8
     - 273.1, 181.5
   * - tracking SRAM
     - 273.5, 186.3
     - 269.9, 180.2
     - 275.3, 188.1
     - 266.7, 179.4
   * - E0
     - 294.6, 201.4
     - 293.3, 200.4
     -
     -
   * - E1
     - 300.3, 207.6
     - 290.0, 196.2
     -
     -
   * - E2
     - 286.4, 190.1
     - 286.7, 190.5
     -
     -
   * - E3
     - 282.8, 186.3
     - 290.9, 195.2
     -
     -

The check times the clocks with the driving cell of mode func at ``clk``, where the clock table states 20 ps of slew, so its figures lie above the ``srams`` row. Its largest insertion delay over all clock pins is 300.3 ps at SS and 207.6 ps at FF (288.3 and 200.1 ps in run release-11) against the limit of 350 ps, both at E1's slice 0, so the latest clock pin of the block is a slice of the north estimate bank E1. Sign-off's clock-pin slew is 42.0 ps at TT (50.7 ps) against 60 ps.

Timing at sign-off
~~~~~~~~~~~~~~~~~~

Sign-off times release 4.0 at 833 ps on ``clk`` and 4 ns on ``hclk`` with the derates, uncertainty and parasitics of section Timing at sign-off. The paths through the slices are estimates, since the slices' timing view is typical only. Worst slack of release-13 in ps, mode func, with release 2.0's (run release-11) in parentheses:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup
     - Hold
     - Setup at the outputs
     - Hold at the outputs
   * - SS
     - +28.9 (+19.1)
     - +29.1 (+34.0)
     - +49.7 (+25.6)
     - +104.9 (+104.6)
   * - TT
     - +110.7 (+90.8)
     - +16.6 (+19.2)
     - +122.9 (+109.3)
     - +69.0 (+67.4)
   * - FF
     - +144.0 (+116.6)
     - +7.5 (+5.4)
     - +162.1 (+145.4)
     - +46.7 (+46.1)

The worst setup path at SS runs from ``s_axis_tvalid`` through its port buffer and the ingress logic to the enable of the ZC store's clock gate (``u_zc_store/u_gate/u_icg``). The ZC half select into lane 3 (+30.4 ps) and release 2.0's worst path, ``m_axis_tready`` to the egress FIFO count ``u_result_egress/count[0]`` (+30.5 ps), follow within 2 ps. At TT and FF the worst setup path runs from ``m_axis_tready`` to ``u_result_egress/m_axis_tdata[28]``. The worst setup at an output is ``m_axis_tvalid`` at every corner, driven from the core reset synchronizer (``u_rst_sync/data_out``), which in release 2.0 drives the worst one at SS, ``s_axis_tready``. The worst hold path is a scan link from ``u_cordic/stage_x[0][21]`` into ``u_tracking_filter/write_allowed`` at every corner. The worst hold at an output is ``scan_out[1]`` at SS and TT and ``scan_out[8]`` at FF. Mode shift has the same hold figures and 514.8 ps of setup at SS (530.8 ps), on the ``rst_n`` bound.

The electrical check passed in both modes. The worst slew is 275.7 ps at SS, on ``g_lane[0].u_despread_lane/_4739_/A`` (release 2.0: 306.0 ps), and 273.2 ps at FF, on ``u_tracking_filter/_15239_/A1``, against the limit of 320 ps. That pin lies on a net of 84 loads driven by the placement repair buffer ``u_tracking_filter/place6628`` (BUFx10, as counted in ``pca.v`` of release-13), a net of the kind that went over the limit before the repairs kept a slew margin. The worst capacitance is 14.32 fF at SS and 15.36 fF at FF against 23.04 fF, on ``u_bin_crossbar/_2286_/Y``.

The power recovery moved 27,990 cells to a slower threshold and left none under the 50 ps floor (``5_2_eco.txt`` of release-13). After the recovery 66 endpoints lie under 50 ps at SS in the stage's timing, against 167 in release 2.0.

Views and comparison with flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/check_handoff.py`` passed on the 27 views of release-13 with these notes:

.. code-block:: text

   check_handoff: pca_lvs.v has 129391 tap, fill and decap cells
   check_handoff: pca.lef has 296 pins and obstructions on 15 layers
   check_handoff: pca.gds has the top cell pca_top of 232.470 x 154.980 um
   check_handoff: pca_slow.spef has 80575 nets
   check_handoff: pca_typical.spef has 80575 nets
   check_handoff: pca_fast.spef has 80575 nets
   check_handoff: the 12 timing views read in one OpenSTA session as 6 scenes, with 473 timing groups in each and no Warning 1111
   check_handoff: pca_instance.sdc bounds rst_n at 762.5 ps
   check_handoff: pca_instance.sdc bounds hresetn at 749.4 ps
   check_handoff: pca_spares.csv lists 1729 spare and tie cells in 133 islands, 0 used, as placed and connected in .../sram32/6_final.def
   check_handoff: pca_spares_free.csv has free spares and the largest distance to one: inv 266 16.66 um, buf 133 16.42 um, nand 266 16.07 um, nor 266 16.39 um, aoi 133 16.36 um, oai 133 16.39 um, aoi22 133 16.36 um, xnor 133 16.71 um, ff 133 16.23 um, tie 133 16.96 um
   check_handoff: scan_chains.txt has 9 chains of 97 to 1070 flops

``pca_lvs.v`` of release-13 holds 210,884 instances, of which 81,493 are in ``pca.v`` (release 2.0: 210,769 and 81,227), and both name the sixteen ``fakeram7_256x32`` slices where release 2.0's name ``fakeram_256x128`` and ``fakeram_256x64``. A top's netlist and memory lists must therefore take the slice instances of the table above. The twelve libraries have the names, pins and 473 timing groups of release 2.0's, so a top's scripts read them unchanged.

All six comparisons of ``scripts/compare_views.tcl`` passed in release-13. Over 177 data inputs (178 in mode shift, with ``scan_en``) and 111 outputs every figure of the views lay within 0.01 ps of flat timing, and no arc was missing, as in run release-11. The largest differences are those of the reset bounds, which are taken at SS with 80 ps of slew at the pin and therefore lie below flat timing at every corner, by 18.47 ps (``rst_n``) and 18.54 ps (``hresetn``) at SS and by 39.46 and 48.77 ps at FF (``compare_slow_func.txt`` and ``compare_fast_func.txt``).

.. list-table::
   :header-rows: 1

   * - Reset bound, SS (ps)
     - Release 4.0 (run release-13)
     - Release 2.0 (run release-11)
   * - ``rst_n``
     - 762.5
     - 762.8
   * - ``hresetn``
     - 749.4
     - 748.7

At TT and FF the bounds leave 17.6 to 39.7 ps more than sign-off's own figures at those corners (``compare_typical_func.txt`` and ``compare_fast_func.txt``). The error of the views away from the table points (section Comparison with flat timing) was not measured on release 4.0's views.

Two-instance test
~~~~~~~~~~~~~~~~~

``scripts/two_instance_top.py`` built ``pca_asic`` from two release 4.0 instances in release-13 and passed. The neighbours' clock latencies are the means of the clock table above, for example 263.8 ps for the FFT and 263.6 ps for the capture block at SS. Views minus flat in ps, with the worst slack as views and flat:

.. list-table::
   :header-rows: 1

   * - Corner, mode
     - Setup, inputs
     - Setup, outputs
     - Hold, inputs
     - Hold, outputs
     - Resets
   * - SS func
     - -0.3 to +0.1 (340.0, 340.1)
     - 0.0 (458.4, 458.4)
     - -29.8 to -0.2 (122.7, 123.2)
     - 0.0 (40.6, 40.6)
     - -14.8 to -14.2 (676.1, 690.9)
   * - SS shift
     - -0.4 to +0.1 (7,775.7, 7,776.0)
     - 0.0 (9,625.4, 9,625.4)
     - -29.8 to +2.5 (112.5, 110.0)
     - 0.0 (40.6, 40.6)
     - -14.8 to -14.2 (676.1, 690.9)
   * - FF func
     - -0.3 to 0.0 (526.6, 526.6)
     - 0.0 (598.9, 598.9)
     - -12.8 to -0.1 (46.9, 47.2)
     - 0.0 (9.4, 9.4)
     - -50.5 to -40.9 (714.1, 764.6)
   * - FF shift
     - -0.3 to 0.0 (8,426.1, 8,426.2)
     - 0.0 (9,765.9, 9,765.9)
     - -12.8 to +1.1 (46.9, 47.2)
     - 0.0 (9.4, 9.4)
     - -50.5 to -40.9 (714.1, 764.6)

Release 4.0 places the ingress inputs' port buffers at their pins (``PCA_PIN_BUFFER_PORTS``), as release 3.0 does, and the differences at the inputs are far smaller than release 2.0's (-7.0 ps in setup and -103.0 ps in hold at SS). The largest input capacitance of the late views at SS, mode func, is 2.95 fF on ``s_axis_tdata[16]``, against 14.85 fF on ``s_axis_tuser[2]`` in release 2.0, and the x1 neighbours drive the block's pins at 8.4 to 60.6 ps of slew in flat timing (release 2.0: up to 240.8 ps). The largest hold differences, -29.8 ps at SS and -12.8 ps at FF, are on ``s_axis_tdata[16]``, on the safe side. The worst hold at the outputs at FF is 9.39 ps at ``scan_out[1]`` in both runs, against 9.0 ps in release 2.0.

With the capture block's clock 20 ps late in the FF func case (22 ps in release 2.0), flat timing finds 124 of the 132 results pins missing hold, worst ``m_axis_tdata[28]`` at -10.40 ps, and the views find the same 124 at the same slack.

Scan enable arrivals
~~~~~~~~~~~~~~~~~~~~

``scan_en_arrival.csv`` of release-13, in the form of section Scan, with release 2.0's figures (run release-11) in parentheses:

.. list-table::
   :header-rows: 1

   * - Corner
     - SE pins reached
     - Earliest at an SE pin (ps)
     - Latest at an SE pin (ps)
     - Clock gates, earliest and latest (ps)
     - Clock, earliest and latest (ps)
   * - SS
     - 8,652 (8,652)
     - 57.2 (49.9)
     - 1,986.3 (1,839.7)
     - 509.0, 1,739.7 (278.2, 1,608.6)
     - 51.7, 297.5 (54.8, 286.2)
   * - TT
     - 8,652 (8,652)
     - 44.0 (37.6)
     - 1,643.3 (1,538.6)
     - 418.3, 1,434.8 (221.5, 1,332.1)
     - 38.7, 233.6 (40.8, 226.4)
   * - FF
     - 8,652 (8,652)
     - 38.1 (31.6)
     - 1,435.5 (1,353.7)
     - 367.1, 1,249.5 (189.9, 1,165.6)
     - 31.4, 201.1 (33.1, 195.8)

The earliest SE pin is ``g_derotator[0].u_derotator/sine_4[4]$_DFF_P_/SE`` and the latest ``u_tracking_filter/request_x[23]$_DFFE_PP_/SE`` at every corner, and the 20 clock gates are reached at every corner. At SS the latest arrival at an SE pin, less the earliest clock arrival, is 1,934.6 ps (1,986.3 less 51.7 ps), against 1,784.9 ps in release 2.0, and the rule of section Scan for changing ``scan_en`` holds with that figure. The ``scan_en`` tree of ``pca.v`` has 173 buffers (176 in release 2.0), and its deepest branch, which ends at the latest SE pin, passes 18 buffers in series against 16 in release 2.0.

Power and IR drop
~~~~~~~~~~~~~~~~~

The power and ir checks of release-13 passed with the workload, corner and supply feed of section Power and IR drop. Each slice is a macro of its own to the power check, so the limits add 3 mW to each of the sixteen (``macro_mw`` in ``signoff/pca_sram32.limits.toml``) on top of the power that its timing view states, and the SRAMs' power, the total and the IR drop are estimates, as in release 2.0. Release 4.0 is held to release 2.0's goal of 1,494.6 nJ of standard-cell energy and to its workload window of 68,908.37 ns at most.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (run release-11)
     - Release 4.0 (run release-13)
   * - ``clk`` period of the workload
     - 0.834 ns
     - 0.834 ns
   * - power at the workload, total (mW)
     - 56.39
     - 113.37
   * - of it clock (mW)
     - 5.09
     - 5.52
   * - of it leakage (mW)
     - 0.87
     - 2.17
   * - of it SRAMs (mW)
     - 35.79, an estimate (17.79 from the SRAM timing views and 6 x 3 added)
     - 92.28, an estimate (44.28 from the slices' timing view and 16 x 3 added)
   * - of it standard cells (mW)
     - 20.59
     - 21.08
   * - workload window (ns)
     - 68,908.37
     - 68,908.37
   * - standard cells' energy over the workload (nJ)
     - 1,418.9 (goal at most 1,494.6)
     - 1,452.9 (goal at most 1,494.6)
   * - static IR drop on VDD (% and mV)
     - 1.63, 11.44
     - 1.65, 11.54
   * - static IR drop on VSS (% and mV)
     - 1.00, 6.97
     - 1.33, 9.34

The slices' timing view charges each slice of an estimate bank 3.355 mW and each slice of the ZC store and the tracking SRAM 2.17 to 2.19 mW on the workload, so the sixteen take 44.28 mW of Liberty power against 17.79 mW for release 2.0's six macros. With the 48 mW added, the SRAMs take 92.28 mW and the block 113.37 mW, close to the 95 mW and 116 mW that the specification expected (section 32-bit memory set). Of the 2.17 mW of leakage, 2.06 mW is the slices' (0.129 mW each) and 0.105 mW the standard cells' (0.101 mW in release 2.0).

The worst drop on VDD lies at the tracking SRAM's slice 2 (``u_tracking_filter/u_tracking_ram/g_slice[2].u_macro``, at x = 225.05, y = 131.95 um), east of the last VDD strap on M9 (x = 214.44 to 216.04 um), and the worst on VSS at E1's slice 0 (``u_estimate_buffer/g_macro[1].u_sram/g_slice[0].u_macro``). The VDD drop of 1.65% lies within the limit of 2% but above the 0.8% to 1.1% that the specification expected with the M7 and M8 straps every 10 um.

``scripts/power_breakdown.py --limits signoff/pca_sram32.limits.toml`` on the sign-off folder of release-13 splits the standard cells' power as for release 2.0, in mW at TT on the workload:

.. list-table::
   :header-rows: 1

   * - Class
     - Release 2.0 (run release-11)
     - Release 4.0 (run release-13)
   * - clock buffers
     - 5.023 (666 cells)
     - 5.444 (725 cells)
   * - dummy loads
     - none
     - none
   * - clock gates
     - 0.069
     - 0.072
   * - flops, clock pin
     - 5.229
     - 5.230
   * - flops, data and leakage
     - 1.592
     - 1.614
   * - hold buffers
     - 0.204 (2,004 cells)
     - 0.221 (2,139 cells)
   * - repair and port buffers
     - 0.987
     - 1.065
   * - spare cells
     - 0.203
     - 0.198
   * - logic
     - 7.285
     - 7.241
   * - standard cells
     - 20.591
     - 21.085

The standard cells take 1,452.9 nJ over the window, 2.4% more than release 2.0's 1,418.9 nJ and 97.2% of the goal. Of the 0.494 mW more, 0.421 mW is in the clock buffers, among which the sixteen BUFx16f copies that feed the slices' clock pins (``sram_clock_buffer_*``) take 0.379 mW. SLVT is 7.15% of the cells without spares on the final database (7.13%).
