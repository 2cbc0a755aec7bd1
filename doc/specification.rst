Fatehabad-PCA specification
===========================

Fatehabad-PCA is the SRS phase-coherence analyzer of one 64-branch capture bank in a base-station test instrument's measurement ASIC. The ASIC carries two instances, one a bank. The block takes frequency-domain SRS from the upstream FFT over AXI4-Stream, despreads it by the Zadoff-Chu base sequence, separates up to four antenna ports, and reports the delay, phase and magnitude of every branch and port as 64-bit AXI4-Stream results. The host configures it over AHB-Lite.

The block is signed off on ASAP7 as one flat level named ``pca`` with top module ``pca_top``, at 1.2 GHz (833 ps) as release 2.0, at 1.0 GHz as release 1.5.1, and at 1.2 GHz in a die a quarter smaller as release 3.0, the compact derivative (section Compact derivative). Release 4.0 is release 2.0 with every SRAM built from 256x32 slices (section 32-bit memory set). Releases 2.1, 3.1 and 4.1 are releases 2.0, 3.0 and 4.0 built from RTL that also builds the block at two lanes (section Sizing), with the same layouts. It holds two 256x128 SRAMs, four 256x64 SRAMs and about 81,000 placed cells (81,221 in run release-11, 80,902 in run release-9). The plan's 50,000 cells were corrected to 80,265 at four lanes by the first synthesis (section Size). Ports, registers and the order of events at shared resources are given in the interface description (Fatehabad-PCA interface). This document is the plan of record for the function, the arithmetic, the pipeline, the memories, the clocks and resets, and the floorplan.

Function
--------

A branch-symbol is 1,632 comb subcarriers of one branch in one SRS symbol, delivered as 408 ingress beats of four subcarriers. It passes through the block twice.

Pass 1 runs at the ingress rate. Each beat is multiplied by the conjugate of the stored sequence in four despread lanes, one subcarrier a lane. A 4-point DFT across the four lanes gives four cyclic-shift bins, one per antenna port, because the ports sit on cyclic shifts spaced two apart. The bin crossbar steers each bin to a port lane and rounds it to an 8-bit I/Q channel estimate. Each port lane accumulates the lag product of neighbouring estimates for the delay slope, and the estimates are written to the estimate buffer.

Pass 2 starts once the branch's lag sums are complete and the shared CORDIC has turned them into slope angles. A de-rotator per port reads the branch's estimates back, rotates estimate ``k`` by the slope times the distance from the band centre, and sums the result into the intercept. The tracking filter then averages the branch and port's lag and intercept sums across symbols in the tracking SRAM, and the CORDIC converts the averages into delay, phase and magnitude. The result egress sends one result per branch and active port.

Every product rounds half-up, every accumulator except the phase accumulator saturates, and every result is bit-exact against the Python reference model (``model/pca_model.py``).

Units
~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
     - Storage
   * - ``ingress``
     - AXI4-Stream slave, admission, beat counter, framing checks
     -
   * - ``zc_store``
     - sequence store, read address, host load path
     - ZC SRAM, 256x128
   * - ``despread_lane`` x LANES
     - complex multiply by the conjugate sequence, round half-up
     -
   * - ``port_transform``
     - 4-point DFT across the comb group
     -
   * - ``bin_crossbar``
     - bin-to-port steering, rounding and saturation to 8-bit I/Q
     -
   * - ``lag_correlator`` x 4
     - lag product and saturating one-cycle accumulator
     -
   * - ``estimate_buffer``
     - double-buffered estimate store, write and read control, macro release
     - four 256x64 SRAMs
   * - ``derotator`` x 4
     - phase accumulator, sine and cosine, rotation, saturating intercept accumulator
     -
   * - ``tracking_filter``
     - read-modify-write 2^-k filter per branch and port, seeded flags
     - tracking SRAM, 256x128
   * - ``cordic``
     - shared pipelined vectoring CORDIC with request arbiter
     -
   * - ``result_egress``
     - result formatting, FIFO, AXI4-Stream master
     -
   * - ``ahb_bridge``
     - AHB-Lite slave in the ``hclk`` domain, handshake crossing to the core
     -
   * - ``core_regs``
     - configuration, status, interrupt sources, host access to the ZC SRAM
     -

Kit cells stay out of the functional RTL. They sit behind the wrappers ``sram_256x128`` and ``sram_256x64`` (kit macros ``fakeram_256x128`` and ``fakeram_256x64``), ``clock_gate`` (ICG) and ``sync_2ff``.

Arithmetic
----------

All values are two's complement. ``rnd(v, s)`` is ``floor((v + 2^(s-1)) / 2^s)`` for ``s`` > 0 and ``v`` for ``s`` = 0, which is an arithmetic right shift with round half-up. ``sat(v, w)`` clamps ``v`` to the range of a ``w``-bit signed number. ``a >> s`` is an arithmetic right shift (floor).

Ingress samples
~~~~~~~~~~~~~~~

Subcarrier ``j`` (0 to 3) of a beat is ``s_axis_tdata[24j+23:24j]``, with I in the low 12 bits and Q in the high 12 bits, both signed. Beat ``n`` (0 to 407) carries subcarriers ``4n`` to ``4n+3`` of the branch-symbol.

Sequence store
~~~~~~~~~~~~~~

A ZC word is 128 bits and holds eight subcarriers. Beat ``n`` uses bits ``[64h+63:64h]`` of word ``n >> 1``, where ``h`` = ``n[0]``. Within that half, subcarrier ``j`` uses bits ``[16j+15:16j]``, with I in the low byte and Q in the high byte, both signed 8-bit. The sequence occupies words 0 to 203.

The host loads the base sequence already multiplied by the cyclic-shift ramp of the first port. The despread output then carries a residual ramp of ``j^(m k)`` for the port ``m`` places above the first, which bin ``m`` of the 4-point DFT removes exactly, so any base shift, odd or even, separates cleanly.

Despread
~~~~~~~~

For input ``x`` and sequence value ``z`` of one subcarrier:

.. code-block:: text

   pi = xI*zI + xQ*zQ            (21 bits)
   pq = xQ*zI - xI*zQ            (21 bits)
   uI = rnd(pi, 7)               (14 bits)
   uQ = rnd(pq, 7)               (14 bits)

The largest magnitude of ``pi`` is 2^19, so ``u`` fits 14 bits without saturation.

4-point transform
~~~~~~~~~~~~~~~~~

With ``u0`` to ``u3`` the four despread subcarriers of a beat, bin ``m`` is the forward DFT ``X[m] = sum u_j e^(-j 2 pi m j / 4)``:

.. code-block:: text

   X0 = (u0 + u1 + u2 + u3)
   X1 = (u0I + u1Q - u2I - u3Q) + j (u0Q - u1I - u2Q + u3I)
   X2 = (u0 - u1 + u2 - u3)
   X3 = (u0I - u1Q - u2I + u3Q) + j (u0Q + u1I - u2Q - u3I)

Each component is exact in 16 bits.

Crossbar and estimate rounding
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Port ``p`` takes bin ``map[p]`` (``CONFIG.BIN_MAP``) and forms the 8-bit estimate ``e = sat(rnd(X[map[p]], 4 + est_shift), 8)`` for I and Q separately, where ``est_shift`` is ``CONFIG.EST_SHIFT`` (0 to 7). Every port lane computes its estimate whether the port is active or not.

Lag correlation
~~~~~~~~~~~~~~~

For each port and each beat ``k`` from 1 to the last beat of the branch-symbol:

.. code-block:: text

   qI = eI[k]*eI[k-1] + eQ[k]*eQ[k-1]      (17 bits, exact)
   qQ = eQ[k]*eI[k-1] - eI[k]*eQ[k-1]      (17 bits, exact)
   L  = (k == 1) ? q : sat(L + q, 24)

This is ``e[k] * conj(e[k-1])``. A branch-symbol of one beat leaves ``L`` at zero. ``L`` saturates at 24 bits, which a constant estimate near full scale reaches after about 256 beats.

Slope and start phase
~~~~~~~~~~~~~~~~~~~~~

The slope ``theta`` of a port is the CORDIC angle of that branch's own ``L``, a 16-bit binary angle (one turn is 2^16). Estimate ``k`` is rotated by ``theta * (203.5 - k)``. In units of 2^-17 turn the rotation is exactly

.. code-block:: text

   P[k] = theta * (407 - 2k)   mod 2^17

so the phase accumulator is 17 bits wide, starts at ``P[0] = 407 * theta mod 2^17`` (``theta`` sign-extended) and steps by ``-2 * theta`` a beat. The half-beat band centre needs the seventeenth bit and no rounding. The phase accumulator wraps and is the only accumulator that does not saturate.

Sine and cosine
~~~~~~~~~~~~~~~

The table index is ``a = ((P + 64) >> 7) mod 1024``. With ``T[i] = floor(511 * sin(2 pi i / 1024) + 0.5)`` for ``i`` from 0 to 256, ``a = 256 q + r``:

.. list-table::
   :header-rows: 1

   * - ``q``
     - sine
     - cosine
   * - 0
     - ``T[r]``
     - ``T[256-r]``
   * - 1
     - ``T[256-r]``
     - ``-T[r]``
   * - 2
     - ``-T[r]``
     - ``-T[256-r]``
   * - 3
     - ``-T[256-r]``
     - ``T[r]``

The table is generated by ``rtl/gen_sine_table.py`` into ``rtl/sine_table.sv``.

De-rotation and intercept
~~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   rI = rnd(eI*cos - eQ*sin, 9)        (10 bits)
   rQ = rnd(eI*sin + eQ*cos, 9)        (10 bits)
   S  = (k == 0) ? r : sat(S + r, 16)

``S`` is the intercept sum of the port over beats 0 to the last beat. It saturates at 16 bits, which a constant estimate near full scale reaches after about 260 beats.

Tracking filter
~~~~~~~~~~~~~~~

The tracking SRAM keeps, for each branch and port, the averages of ``L`` and ``S`` as 32-bit values with 8 fraction bits (``A = average * 256``). With ``N`` a new sum and ``k`` the filter shift (``CONFIG.FILTER_SHIFT``, 0 to 7), an update is

.. code-block:: text

   A' = seeded ? A + rnd(N*256 - A, k) : N*256

The difference is formed in 33 bits. ``A'`` always lies between ``A`` and ``N*256``, so it needs no saturation. An unseeded entry takes the new sums directly, because the SRAM holds undefined data after power-up and stale data after a core reset. Only the active ports' entries are updated. An inactive port keeps its entry and seeded flag.

CORDIC
~~~~~~

The CORDIC is a vectoring CORDIC of 16 iterations on 24-bit signed inputs ``(x0, y0)``, with 26-bit ``x`` and ``y`` and a 20-bit angle ``z`` in units of 2^-20 turn:

.. code-block:: text

   if x0 < 0:  x = -x0, y = -y0, z = 2^19
   else:       x = x0,  y = y0,  z = 0
   for i in 0..15:
     if y >= 0:  x, y, z = x + (y >> i), y - (x >> i), z + atan[i]
     else:       x, y, z = x - (y >> i), y + (x >> i), z - atan[i]
   angle     = ((z + 8) >> 4) mod 2^16
   magnitude = (x * 39797 + 2^23) >> 24

``atan[i]`` is ``floor(atan(2^-i) / (2 pi) * 2^20 + 0.5)``: 131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304, 652, 326, 163, 81, 41, 20, 10, 5. The angle ``z`` is kept modulo 2^20, which is all that the angle needs. The constant 39797 is ``2^16 / K`` rounded, with ``K`` = 1.64676 the CORDIC gain, so ``magnitude`` is the input's length divided by 256. A zero input gives a defined but meaningless angle.

Each branch needs twelve operations:

.. list-table::
   :header-rows: 1

   * - Operation
     - ``(x0, y0)``
     - Result used
   * - slope, per port
     - the branch's own ``L``
     - angle, as ``theta``
   * - delay, per active port
     - ``A_lag >> 8`` (24 bits)
     - angle
   * - intercept, per active port
     - ``A_int`` (low 24 bits, which hold it exactly)
     - angle and magnitude

Slope operations have priority over the others, because pass 2 waits for them.

Results
~~~~~~~

A result is sent for each branch-symbol without a framing error and each active port, in admission order and in ascending port order, with ``m_axis_tlast`` on the last active port. The fields are given in the interface description. The delay field is the angle of the averaged lag sum, the phase advance per beat, so the delay is ``-delay / (65536 * 4 * df)`` for a comb spacing ``df``. The phase field is the angle of the averaged intercept at the band centre, and the magnitude field is the averaged intercept's length.

Branch-symbols and settings
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A branch-symbol opens with the first beat accepted after the previous one closed. It closes with the beat that carries ``s_axis_tlast`` or with beat 407, whichever comes first. It has a framing error if ``s_axis_tlast`` comes before beat 407, if beat 407 arrives without it, or if ``s_axis_tuser`` of any beat differs from that of beat 0. A branch-symbol with a framing error still flows through both passes so that its macros are released, but it sends no result, leaves its tracking entries and seeded flags as they were, and sets ``IRQ_STATUS.FRAME_ERROR``.

``CONFIG`` (active port count, bin map, estimate shift, filter shift) is sampled with beat 0 and travels with the branch-symbol, so a register write never splits one between two settings.

A tracking clear (``TRACK_CLEAR``) clears every seeded flag and marks every branch-symbol that was admitted before the write took effect and has not yet updated its entries. A marked branch-symbol still sends its results, computed as for an unseeded entry from its own sums, but writes no tracking entry and sets no seeded flag. The first branch-symbol admitted after the clear therefore seeds its entries. Without the mark, a branch still in pass 2 would seed the entries with data from before the clear.

Sizing
~~~~~~

LANES is the number of despread lanes. A four-subcarrier beat divides over two or four lanes, and only those two values are built. At four lanes the block takes one beat a cycle, 408 cycles a branch-symbol. At two lanes ``s_axis_tready`` is low in the cycle after every accepted beat, so the block takes a beat every two cycles and a branch-symbol takes 816 cycles, which misses the required four subcarriers a cycle. A beat then passes the lanes as subcarriers 0 and 1 and, a cycle later, 2 and 3, for which the upper halves of the sample and of the ZC data are held a cycle. The DFT takes subcarriers 0 and 1 from a register, so it comes a cycle later than at four lanes. Every result is the same at both counts. LANES is 4, and only four lanes are laid out. The lane-count bench runs both (Fatehabad-PCA testbench, section Lane-count bench).

Pipeline and throughput
-----------------------

The ingress register is cycle 0. The ZC read address is registered with the beat.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - 0
     - ingress register, ZC address register
   * - 1
     - ZC SRAM read
   * - 2
     - ZC data register, multiply (partial products registered)
   * - 3
     - product sums, round half-up
   * - 4
     - 4-point DFT
   * - 5
     - crossbar, round and saturate (estimate register)
   * - 6
     - estimate-buffer write register, lag product
   * - 7
     - lag product sums
   * - 8
     - lag accumulator (one-cycle loop)

The estimate SRAM writes at the end of cycle 6, so the ingress register to estimate-buffer write takes seven cycles against the bound of nine. Two cycles are left for timing fixes. At two lanes the DFT comes a cycle later, so the write takes eight cycles and one is left. The lag, phase and intercept accumulators take a new input every cycle and close as one-cycle loops. They are never retimed or pipelined.

A 100 MHz carrier's symbol lasts 35.7 us, 42,840 cycles at 1.2 GHz (35,700 at 1.0 GHz). 64 branch-symbols take 64 x 408 = 26,112 cycles, so the ingress is 61% busy (73% at 1.0 GHz).

Pass 2 of a branch-symbol starts when its four slopes are ready, about 30 cycles after its last beat, and reads one estimate word a cycle. Branch-symbols follow each other back to back in pass 2. The slope, start phase, settings and a first-word flag travel with the read, and the phase and intercept accumulators load on the first word instead of adding. The lag sums are copied out of the accumulators when pass 1 ends and travel with the branch-symbol to the tracking filter, because the next branch-symbol overwrites the accumulators before the filter runs.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macros
     - Word
     - Contents
   * - ZC store
     - 1 x 256x128
     - eight subcarriers of 8-bit I/Q
     - words 0 to 203
   * - estimate buffer
     - 4 x 256x64
     - four ports of 8-bit I/Q, port ``p`` at bits ``[16p+15:16p]``, I in the low byte
     - bank A is E0 (words 0 to 255) and E1 (256 to 407), bank B is E2 and E3
   * - tracking SRAM
     - 1 x 256x128
     - ``A_lag`` I [31:0], ``A_lag`` Q [63:32], ``A_int`` I [95:64], ``A_int`` Q [127:96]
     - address ``{branch, port}``

Every macro is single-port. Read data is valid in the cycle after the read and is undefined after a cycle with ``ce_in`` low, so every read is captured in a register in the cycle after it. Every macro input is driven from a register, and every output is captured by a register placed beside the pins. The macros' Liberty views are typical-only, so they carry a 10% derate in timing. Their clock-to-output is 218 ps before derate, and their hold time is 50 ps.

Estimate-buffer release
~~~~~~~~~~~~~~~~~~~~~~~

Admitted branch-symbols use bank A and bank B in turn, starting with bank A after a core reset. Word ``n`` of a branch-symbol goes to the lower macro of its bank (E0 or E2) for ``n`` < 256 and to the upper macro (E1 or E3) otherwise.

A macro is held from the beat that first writes it until pass 2 has issued the read of the last word that its branch-symbol wrote into it. The ingress accepts beat ``n`` only when the macro that will hold word ``n`` is not held by an earlier branch-symbol. The decision is made at admission and release only moves forward, so nothing behind the ingress register stalls and the latency stays fixed. With branch-symbols back to back, pass 2 of branch-symbol ``b`` reads its upper macro while pass 1 of ``b+2`` writes its lower macro, and no stall occurs as long as pass 2 starts within 153 cycles of the last beat.

Result back-pressure stalls the tracking filter, then pass 2's reads, then the release of macros, and only then ``s_axis_tready``. A core reset releases every macro.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Scan shift
     - Domain
   * - ``clk``
     - 833 ps (1.2 GHz, release 2.0)
     - 10 ns
     - all signal processing and ``core_regs``
   * - ``hclk``
     - 4.0 ns
     - 10 ns
     - ``ahb_bridge`` and ``irq``

The clocks are asynchronous to each other. Setup uncertainty is 30 ps on ``clk`` and 120 ps on ``hclk``, hold uncertainty 10 ps on both, and cells and nets carry a 5% OCV derate. Setup is checked at SS, 0.63 V, 100 C, and hold at SS, TT and FF in both modes.

Release 2.0 is the block's 1.2 GHz grade. Release 1.5.1 stays the 1.0 GHz grade and is built from its own commit with ``clk`` at 1.0 ns. The bounds that are one core period (the crossings between the clocks and the resets' ``set_max_delay``) are 833 ps in both modes. Synthesis maps every gate with ABC and gives it ``ABC_CLOCK_PERIOD_IN_PS`` (833) as the delay target. ``SYNTH_ARGS = -noabc`` only drops the ABC pass inside Yosys's ``synth``, after which ORFS runs its own ABC pass with its speed script. That script sets no delay target and maps and sizes for the least delay it can reach, so the period does not change the mapping, and the synthesized netlist of run release-11 is that of run release-10 (release 1.5.1) to the byte. The repairs after placement, after the tree and at global route close the shorter period. The testbench runs ``clk`` at 833 ps, so sign-off's workload and power are those of the grade. The port budgets are the neighbours' and stay in ns: 400 ps at the ingress, 500 ps at the results, and 2.0 ns on AHB-Lite and ``irq``.

Every register uses a synchronous reset, because the kit's scan flip-flops have no asynchronous reset. ``rst_n`` and ``hresetn`` are asserted asynchronously and each passes a two-register synchronizer in its own domain. The block treats a domain as in reset while its synchronized reset is asserted. Every clock gate's enable is ORed with its domain's synchronized reset, so the reset reaches every register behind a gate.

Each reset must be held low for at least 8 ``hclk`` cycles (32 ns) with both clocks running. That covers the two-register synchronizer of each domain, the clock gates' latches, and the realignment of the bridge handshake, which needs the other domain's synchronizer and one handshake round trip.

Reset of the core alone
~~~~~~~~~~~~~~~~~~~~~~~

A core reset clears the datapath, the accumulators, the release state (every macro is released), the egress FIFO, the seeded flags and the registers of ``core_regs`` except the held parts of a ZC word, so the ingress is disabled afterwards. The SRAM contents are kept, so the ZC sequence stays loaded. ``s_axis_tready`` and ``m_axis_tvalid`` are low while the core is in reset. An AHB access that the core has not performed when its synchronized reset asserts, or that reaches the core during that reset, ends with an ERROR response. One that it has already performed completes as it would without the reset, with OKAY when the access is valid. An access reaches the core a little over one ``hclk`` cycle after its address phase, so one whose address phase lies within about one ``hclk`` cycle before ``rst_n`` rises can also complete with OKAY.

Reset of the fabric domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A fabric reset clears the bridge and the ``irq`` register. The core keeps running and keeps its registers. No access is replayed and none is completed early. An access whose address phase comes after ``hresetn`` rises but before the synchronized reset ends is held with ``ahb_hreadyout`` low and served once the reset ends, because the bridge's address-phase capture is not held in reset. While ``hresetn`` is low the AHB master drives IDLE, which clears that capture.

Bridge handshake
~~~~~~~~~~~~~~~~

An access to the core is held in request registers (address, write data, direction) in the ``hclk`` domain. The request toggle ``R`` is synchronized into ``clk``. The core performs the access, loads the response registers (read data and an error flag) and sets its response toggle ``A`` equal to the synchronized ``R``. ``A`` is synchronized into ``hclk``, and the access completes when the two agree. The payload registers have no reset.

Only one side copies the other in reset, which keeps a reset of one domain alone from replaying the last request or completing a new one early. ``hresetn`` clears ``R``, and a core reset leaves ``R`` as it is. While the core is in reset, or sees the fabric domain in reset, ``A`` loads the synchronized ``R`` and the response error flag is set if the two differ, so a request that arrives then ends with ERROR. ``R`` is cleared one ``hclk`` cycle after the fabric domain's synchronized reset asserts, and the core sees the reset state at least one ``hclk`` cycle before it sees ``R`` fall, so a fabric reset never looks like a new request.

A write to ``IRQ_STATUS`` or ``IRQ_ENABLE`` completes only 3 ``hclk`` cycles after the acknowledgement, by which time ``irq`` shows its effect. That covers the synchronizer and the output register of ``irq``, which would otherwise still show the old level for up to 3 cycles and let the host take the interrupt twice.

Ingress enable and ZC access
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Setting ``CTRL.INGRESS_ENABLE`` takes effect at once. Clearing it takes effect when the open branch-symbol closes (normally or by framing error), or at once if none is open. A set before the close cancels the clear. ``STATUS.INGRESS_IDLE`` is set when the enable has taken effect as cleared and the last accepted beat's ZC read has been captured. The host can read and write the ZC SRAM only while ingress idle is set. Any other ZC access gets an ERROR response, because the datapath reads that SRAM every cycle. A host access also opens the ZC clock gate.

Clock gates
~~~~~~~~~~~

Clock gates sit at unit level: ZC store and despread lanes, transform and crossbar, each port lane, the de-rotators, the CORDIC, the tracking filter, the egress and the registers. Each has its test enable on ``scan_en``.

Test
----

Scan is full. In mode shift, at 100 MHz, the scan enables of the flops are held at 1 while ``scan_en`` stays free at the port, since OpenSTA passes no rising clock edge through the kit's clock gate once its test enable is constant at 1. With ``scan_en`` held at the port, the shift mode timed 1,179 endpoints of release-2 and no flop behind a gate, and with the constants on the flops it times 18,017 hold endpoints, every scan input among them. Nine chains, eight on ``clk`` and one on ``hclk``, are stitched by placement, and no chain begins or ends on a synchronizer. The scan ports stand in the RTL with their outputs tied low until stitching. ``scan_en`` gets a BUFx2 at its pin ahead of the repair after placement, which may size it up (BUFx12 RVT in release-5), like the other inputs' port buffers, because ORFS's port buffering skips an input under case analysis. Without it the repair of release-4 left scan flops on the port net, which sign-off's electrical check fails. Once the clock tree is built, each chain keeps its flops, its ports and its two end flops and is stitched again one leaf after the other, because links between leaves miss hold on the skew between branches. On the placement of run route-2 that took the links between leaves from 3,510 to 666.

The Python reference model generates the stimulus and expected results in ``tests/cases/`` with ``model/gen_cases.py``. The self-checking testbench reads those vectors and checks every result bit-exactly. Its runs are listed in the testbench plan (Fatehabad-PCA testbench). The workload run sends all 64 branches for two symbols at full rate and prints ``FIGURE cycles_per_branch N``, the ingress cycles per branch-symbol, which must be at most 408.

Physical design
---------------

Floorplan
~~~~~~~~~

The outline is a 3:2 rectangle, wider than tall, sized for 46% utilization (standard cells and macros over the core) at the first synthesis, and fixed at RTL freeze. Data flows from west to east.

.. code-block:: text

    north: hclk hresetn ahb_* irq scan_in[8] scan_out[8]
    +---------------------------------------------------------------+
    | ZC   | despread   |                  | E0 ><| E1  | tracking   |
    | SRAM | lanes      |   port_transform |      |     | SRAM       |
    |  >   |            |   bin_crossbar   | lag_correlator x4       |
    |      | ingress    |   (low density)  | derotator x4   cordic   |--> m_axis_*
    | s_axis_* -->      |                  | E2 ><| E3  | filter     |
    +---------------------------------------------------------------+
    south: clk rst_n scan_*

The ZC SRAM stands against the west edge in the north-west corner with its pins facing east, and the ingress pins use the west edge below it. The lanes sit east of it. The transform and crossbar take the centre, where the lanes converge and fan out again, and have a lower placement density. The estimate SRAMs stand in facing pairs against the north edge (E0, E1) and the south edge (E2, E3), pins toward a shared channel that holds their write and capture registers. The port lanes and de-rotators fill the band between the pairs. The tracking SRAM stands against the east edge in the north-east corner with its pins facing west, above the CORDIC, filter and egress, whose pins use the east edge below it.

``clk`` enters on M5 at x = 126.06 um on the south edge, below the centroid of its registers (x = 128.7 um in the placement of run route-2), and ``rst_n`` stands 2 um west of it at 124.044 um. Both sit on M5 tracks, because a pin between tracks has no access point for the router. The other pins take their edge, and the placer sets them along it: the streams on the west and east edges below the corner SRAMs, and the host bus, ``hclk``, ``hresetn``, ``irq`` and ``scan_en`` between the ZC SRAM and the estimate pairs on the north and south edges. Pins on the west and east edges use M4, and pins on the north and south edges M5.

The scan ports are placed when the chains are stitched, since they have no loads before. Each ``scan_in`` moves to the free M5 track nearest the first flop of its chain and each ``scan_out`` to the track nearest the last flop, on the south edge for the ``clk`` chains 0 to 7 and on the north edge for the ``hclk`` chain 8, whose flops lie near that edge. A scan pin keeps three tracks from any other pin and four from ``clk`` and ``rst_n``, and never stands in front of an SRAM on its edge, the SRAM's halo or an M5 strap. Release 1.0 left all 18 scan ports together at x = 25 um, up to 201 um from their chain ends, and those port wires moved hold by up to 56 ps at FF between the tree and the routed database (runs route-3 and release-1). On the same placement the longest port-to-flop distance is now 21.2 um.

Macros are never rotated by 90 degrees, because their pins lie on M4 along one vertical edge. Each pin edge has about 20 um of channel for the hold buffers that the 50 ps SRAM hold time needs. Macros sit flush against the core edge or at least 14 um from it, so that every row gets taps.

Clock tree
~~~~~~~~~~

Insertion delay must stay at or below 350 ps at every clock pin, SRAM clock pins included, because the FFT and the capture block exchange data with this block over unretimed interfaces and are balanced to the same latency.

A BUFx12f beside the ``clk`` pin drives the wire to the tree's root, which the tree builder places near the centroid of the ``clk`` sinks. Unbuffered, the port's driver took 94 ps at SS for that wire alone. Each clock gate roots a subtree of its own. The tree builder is asked for BUFx6f leaves of at most 20 sinks within 50 um. In release-9 it gave 369 such leaves, while 168 leaves in the clock gates' subtrees stayed BUFx12f, with up to 23 sinks. Measured between the centres of their clock pins on the routed database (``scripts/clock_leaves.py`` on run release-9), the BUFx6f leaves that drive flops have a diameter of 11.3 um at the median, 45.2 um at the 95th percentile and 65.7 um at most, and nine of them exceed 50 um. A BUFx6f takes 3.25 uW of internal power at 1 GHz at TT against 6.33 uW for the BUFx12f of the upper levels, and the leaf buffers were 3.92 of the 5.06 mW of clock buffers in release 1.4 (run power-1), where BUFx12f leaves held 24 sinks within 60 um. With the smaller buffer the leaves are cut to keep their slew: leaves of 40 sinks had reached 58 ps of slew at SS, and a diameter of 80 um left a leaf at 70 ps at TT against the 60 ps limit (run signoff-1). The tree has no dummy loads. They only balance the tree's levels, and release 1.4's 181 took 0.29 mW, their own power and the switching of their input capacitance together. The ``hclk`` tree serves the 97 bridge registers near the north-west corner and is rooted among them, not at the die centre, which keeps it to about 80 ps at SS.

The SRAM clock pins are taken off the clock nets before the tree is built, since the tree builder would otherwise put them on a macro tree of their own. Each SRAM then gets a BUFx16f copy of the leaf buffer nearest its clock pin, driven from the same net and placed halfway to the pin, so that it sees the insertion delay of the registers around it. A register clock pin that the tree builder leaves on a buffer above the leaves, more than 30 um away, moves to the nearest leaf under that buffer, since one such pin 100 um from its driver had 159 ps of slew at TT (run route-3). The tree is estimated and routed on M5 and above, with a non-default rule on its upper levels.

Hold is repaired after the tree and after global routing with a margin of 12 ps in the flow, on top of the SDC's 10 ps hold uncertainty, and the rest on the routed database (ECO below). The margin comes from the hold slack that each class of endpoint lost between the tree and the routed database of runs route-3 (15 ps margin) and release-1 (20 ps margin), at FF in mode func:

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Loss, median (ps)
     - Loss, 99.9th percentile (ps)
     - Loss, largest (ps)
   * - scan links inside one leaf
     - 7,984
     - 0.4
     - 6.5 to 7.2
     - 10.3 to 13.6
   * - scan links between leaves
     - 658
     - 0.8
     - 23.8 to 31.9
     - 24.5 to 35.8
   * - scan port paths
     - 18
     - 3.2 to 8.7
     - 36.1 to 56.3
     - 36.3 to 56.7
   * - functional paths
     - 8,663
     - 0.2
     - 24.2 to 28.0
     - 38.7 to 49.1
   * - SRAM inputs
     - 572
     - -1.1 to 0.2
     - 24.4 to 26.6
     - 25.1 to 27.1

Only endpoints whose paths no later repair changed are counted, with the flow's own estimate after the tree and the extracted parasitics of the routed database. Links inside one leaf are eight in ten of the endpoints and barely move, while the tails of the other classes come from the tree, which the estimate makes 15 to 35 ps slower than it is routed, and from long data wires. A margin that covers those tails costs a buffer on nearly every scan link: 7,726 hold buffers at 20 ps in release-1, 4,753 at 15 ps in route-3. At 12 ps the links inside a leaf keep their slack, and an estimate from the same data left about a dozen endpoints to the routed database. Run release-2 left 70 (2,180 hold buffers before routing, against 7,726 in release-1), 65 of them write-data inputs of the estimate SRAMs, which lost 25 ps at FF (median) from the global-route estimate to the routed database. The estimate puts 1.5 to 2 times the extracted capacitance on the wires, so the launch clock and the cell-heavy data paths from the bin crossbar speed up after routing, while these SRAMs' clock ends on a 40 to 55 ps wire that stays as slow. The tracking and ZC SRAMs, whose clock copies hang on leaf nets, lost 2 ps. The flow's repairs therefore give the estimate SRAMs' write-data pins a minimum delay of 26 ps on top of the clock's hold uncertainty. Until release 1.4 the margin was a hold uncertainty of 36 ps on the SRAMs' clock pins, which also raised their 40 address and enable inputs, whose paths switch on every access. Release 1.4 had 111 hold buffers on those 40 pins and 36 on the 256 write-data pins (``scripts/hold_classes.py`` on release-7). The shift mode's paths into the scan inputs are repaired together with the functional ones, because the flow leaves ``scan_en`` free.

ECO on the routed database
~~~~~~~~~~~~~~~~~~~~~~~~~~

After detailed routing the stage ``eco`` repairs what the routed database still misses, in three sessions. ``flow/eco_extract.tcl`` extracts the routed wires. ``flow/eco.tcl`` reads that extraction at SS, TT and FF with the functional constraints and ``scan_en`` free, makes the changes and writes ``5_2_eco.odb``, which fill and the final report read. ``flow/eco_check.tcl`` extracts the result, times it again and reports what is left. The session that writes the database extracts nothing, because ``extract_parasitics`` takes the detailed router's patch shapes off the wires. Release-2's stage wrote its database after an extraction, and routing, DRC and LVS failed on it.

The changes, in order:

- A clock leaf with a sink over 55 ps of slew at TT is split. Its far half of the sinks moves to a copy of the leaf buffer placed among them and driven from the same net. Upsizing the leaf buffer of release-1's worst pin to BUFx24 took it only from 62.5 to 60.3 ps, since the leaf's wire gives most of the slew.
- Power is recovered ahead of the hold repair, so that hold is repaired after it. Every cell off the clock tree moves to a slower threshold (SLVT to LVT to RVT), flops included, while setup at SS through the cell stays at or above the floor and the slew on its output nets stays within 280 ps (section Power recovery below).
- An endpoint under 5 ps of hold at any corner is repaired first by threshold swaps. The cells on its worst hold path, the launching flop included, move one step slower (SLVT to LVT to RVT), the cell with the most setup slack first, and a swap that takes setup through the cell under 50 ps at any corner is undone. The three flavours of a cell have the same size and pin shapes, so a swap moves no wire and its figure is final. Swaps stop at 7 ps.
- An endpoint that the swaps leave under 5 ps gets delay cells (BUFx2 RVT) beside it, one a pass, up to 10 ps, where setup allows. The new cells are legalized with every other cell locked. Only the changed nets are routed again, globally and in detail, while every other net keeps its wires and has its guides cleared, so that no clock net is routed again unless a leaf was split. A changed net whose pins share one routing cell gets a guide over its pins on M1 to M3, since the global router gives it none in this mode. Each pass of the detailed router ends after eight iterations. The nets that its remaining markers touch are freed and routed again with the changed nets in the next pass, up to four passes, while markers that touch only kept wires are reported apart: the router keeps about a hundred of them between the kept clock wires and the rails, which sign-off passes. On release-2's routed database, with the swaps left out, 136 delay cells on 174 nets routed in one pass (run eco-2).

The report ``5_2_eco.txt`` lists every endpoint repaired, every swap and added cell, the share of SLVT cells before and after, and the hold at each repaired endpoint after the new extraction. It also gives the largest change of hold at any endpoint outside the fanout of a changed net or swapped cell, and the largest change of clock arrival at any clock pin, between the extraction before the stage and the one after. With nothing to repair the stage copies its input unchanged.

In release-3 the stage found six endpoints under 5 ps and repaired them with seven swaps on six cells, with no cell added. In release-5 (release 1.3) it split one CORDIC clock leaf, 24 sinks into 12 and 12, repaired three endpoints with three swaps and routed the split's three clock nets in one pass with every other wire kept, so the route-only-the-changes path has now run in a whole flow, while the delay-cell path has run only in the trial of run eco-2. A changed clock net moves the clock of every register below it, so the report counts those registers' endpoints and launched paths as touched and gives their clock pins apart: in release-5 the other endpoints moved by at most 0.61 ps and the clock pins away from the split by 0.04 ps, while the registers under it saw up to 15.5 ps. On release-2's routed database the swaps alone repaired all 70 endpoints (worst -12.85 ps to +5.16 ps at FF), with 55 swaps and no new cell, and the DEF kept its 128,719 patch rectangles (run eco-2). In release-2 itself the whole block had been routed again from its guides after 207 delay cells, which moved hold elsewhere by up to 13 ps and left one scan link at -0.56 ps at FF.

Power recovery
~~~~~~~~~~~~~~

The recovery floor is 50 ps of setup slack at SS, at 833 ps as at 1.0 ns. Release 1.4's metal fix through four spares cost its path 47.4 ps at SS (106.6 to 59.2 ps), and a later fix on a released base must be able to close at that base's period in the same way, so every path through a recovered cell keeps at least that much. Spare cells keep their delays at any period, so the floor does not scale with the clock (design review, S2). The ECO stage's threshold swaps for hold use the same floor. The recovery keeps 3 ps more, for the difference between the stage's extraction and sign-off's, as the hold swaps keep 2 ps.

The recovery works on the extracted routed database, with SS, TT and FF loaded. A cell is a candidate when it is off the clock tree (no clock net at an output), not a spare, a clock gate or an SRAM, and not dont_touch, and when the worst setup slack over its signal pins is at least 20 ps above the floor. Its own checks count, so that a flop's setup at D and SI is held to the floor too. Candidates move one threshold step (SLVT to LVT, LVT to RVT) in batches of 500, from the most slack down, in two passes. After each batch every changed cell goes back to its master, until none is left, where its slack fell under the floor plus 3 ps or where any pin on its output nets went over 280 ps of slew. That slew limit is 40 ps inside the 320 ps max slew at SS: a flop with a fanout of 4 to 21 loses drive from LVT to RVT, and in release-8, whose recovery had no slew guard on threshold swaps, 45 load pins of five such flops ended at up to 352.8 ps (design review, P9). The three flavours of a cell have the same size and pin shapes, so a swap keeps every wire, no net is routed again, and the stage's extraction stays that of the routed wires. The stage reports the swaps by kind, the SLVT share, setup at SS by bucket before and after, and the count of recovered cells under the floor, which must be 0; ``flow/eco_check.tcl`` counts them again after its own extraction.

OpenROAD's ``repair_timing -recover_power`` could not serve: on the routed database it stopped with a segmentation fault in the global router's callback for a changed cell (design review, P7).

Downsizing is not part of the recovery. Release-8 moved 563 buffers and inverters one size down (BUFx24 to BUFx16f, INVx2 to INVx1 and the like) before the threshold passes. A narrower cell has other pin shapes, so its 911 nets were routed again in four passes of 25 to 29 minutes, and the new wires took setup at SS from +53.0 ps in the recovery's timing to +36.4 ps, with 96 recovered cells on paths under the floor (design review, P9). A size step can be judged only after routing, and an undo after routing would route those nets again.

Spare cells
~~~~~~~~~~~

A functional fix after tape-out is made in the metal layers alone, from spare cells that are part of the base layers from the start. The fix that they are planned for changes a few tens of gates, one or two registers among them, anywhere in the core, and closes at the period of the base that it changes: 1.0 GHz on release 1.5's base and 1.2 GHz (833 ps) on release 2.0's, release 3.0's and release 4.0's. Release 3.0's base is the compact derivative's layout and release 4.0's the 32-bit memory set's, each rebuilt by ``make base`` with its variant (sections Compact derivative and 32-bit memory set).

On release 2.0's base the recovery leaves every path through a recovered cell at 50 ps or more at SS, which holds a fix like release 1.4's (47.4 ps through four spares). The paths that no recovery touched are those under the floor before it. In run release-11 167 endpoints were under 50 ps at SS after the ECO stage, 7 of them under 25 ps and the worst at +19.0 ps. Before the stage they lay in the despread lanes behind the ZC half select, the egress behind ``m_axis_tready``, the CORDIC's stages and the crossbar (run trial-3, by unit). A fix that lands on one of those paths has less room than release 1.4's chain took, and must be shorter or take the logic off them.

After global placement ``flow/spares.tcl`` places an island of spare cells at each point of a 15 by 10 grid over the core, 15.07 um apart in both directions. A point that falls on an SRAM moves to the nearest free place in the rows, and a point that then lies within half a pitch of an island already placed is dropped, so the channels between the SRAMs and the crossbar and de-rotator area at the centre get islands like the rest. Each island is two rows high and 2.81 um wide, placed FIRM, and legalization moves the placed cells out of its way. Its instances are named ``spare_NNN_TYPE`` and its tie cell ``spare_NNN_tie`` on net ``spare_NNN_lo``.

.. list-table::
   :header-rows: 1

   * - Type
     - Cell
     - In each island
     - Cells of that kind in release-3
   * - inverter
     - INVx2_ASAP7_75t_L
     - 2
     - 7,806 inverters (9.8%)
   * - buffer
     - BUFx4f_ASAP7_75t_L
     - 1
     - 5,686 buffers, mostly tree and hold buffers
   * - NAND2, NOR2
     - NAND2x1_ASAP7_75t_L, NOR2x1_ASAP7_75t_L
     - 2 each
     - 4,102 NAND, 3,698 NOR
   * - AOI21, OAI21
     - AOI21x1_ASAP7_75t_L, OAI21x1_ASAP7_75t_L
     - 1 each
     - 3,211 AOI and OAI, and 16,791 AO and OA (21%)
   * - AOI22
     - AOI22x1_ASAP7_75t_L
     - 1
     - (a 2:1 select with an inverter)
   * - XNOR2
     - XNOR2x1_ASAP7_75t_L
     - 1
     - 11,229 XOR and XNOR (14%)
   * - flop
     - DFFHQNx1_ASAP7_75t_L
     - 1
     - 8,651 scan flops (11%)
   * - tie
     - TIELOx1_ASAP7_75t_L
     - 1
     - drives every spare input of the island

The mix follows the netlist. Inverters, NAND2 and NOR2 build any function and are the most frequent in a patch, so each island has two of each. The and-or gates are a fifth of the netlist and carry its selects, which AOI21, OAI21 and AOI22 give in one stage. XOR and XNOR are 14% of the cells in the arithmetic of the de-rotators, correlators and CORDIC. The BUFx4f drives a long ECO net or several loads. One flop an island puts a register within 20 um of any cell, and no synthesized flop has a reset pin, so a plain D flop serves. All spares use LVT, the flops' own threshold. A seven-gate chain of these cells from flop to flop, each net loaded with 4 fF (about 20 um of M2 or M3), takes 353 ps at SS in OpenSTA with the kit's Liberty and no wire resistance, against the period of 833 ps (1,000 ps in release 1.5). A spare cannot change its threshold in a metal-only fix, and SLVT spares would use up the SLVT budget, so LVT is the compromise. Each island takes 1.47 um2, and the 136 islands of release-3's placement take 200 um2, 1.9% of the standard-cell area at global placement.

Every input of an island's cells is on its own TIELO, and the outputs are open. The cells and the tie nets are dont_touch, so repair, buffer removal and the tree builder leave them alone. The spare flops are the exception. Their clock pins are on ``clk`` from the start, the tree builder gives them a leaf like any register, and they become dont_touch once the tree is built, because the tree builder stops on a dont_touch flop. A clock pin tied off instead would be an unclocked register for OpenSTA's ``check_setup`` (shown on a three-cell netlist), which sign-off's constrained check requires to be clean, and an ECO that joined it to a leaf would change the clock tree that a frozen check holds. The cost is 136 more clock pins, which the ungated ``clk`` register tree takes beside its 461 registers (597 sinks, 1.6% of all clock pins). In release-5 the tree builder created 589 buffers against 582 in release-3, the largest insertion delay at SS is 279.4 ps against 281.2 ps, and the clock power on the workload at TT is 5.24 mW against 4.92 mW, so the spares and the changed placement cost about 0.3 mW of clock power. The flops have no scan input, so the chains leave them out, and their D pins are tied low.

The SLVT limit is judged on the cells without the spares (``scripts/check_slvt.py``), so that the LVT spares do not hide an increase in the logic, and the share with them is given beside it.

Metal revision 1.4
~~~~~~~~~~~~~~~~~~

Release 1.4 makes ``FRAME_ERRORS`` clearable and adds its ``SATURATED`` bit (interface description, section Registers), so that a measurement can count framing errors from zero without a core reset and the host can tell when the count has lost errors. ``ID`` becomes 0x50434102. The RTL freeze is lifted for this change alone, which is made in ``rtl/core_regs.sv`` so that a later full-mask build carries it natively.

Release 1.4 is a metal-only revision of release 1.3. Every base layer of release 1.3 stays exactly as it is, and the change is made with its spare cells in the interconnect alone. The base is rebuilt on every run from release 1.3's own tree, commit 572219d, and a base view of its instances and layers (``signoff/base_view.txt``) must equal the one made from the rebuild. ``SATURATED`` sits in a spare DFFHQNx1, which has no reset pin and is clocked by its ``clk`` leaf, so the RTL writes it on ``clk`` with a synchronous reset, like every other register of ``core_regs``. The gated clock of the register block would not change its behaviour, since the bit changes only in cycles in which that clock runs.

Release 1.5 lays out release 1.4's function again as a full-mask release, so the spares of release 1.5's own placement serve a later metal fix, and its base is release 1.5's commit.

Compact derivative
~~~~~~~~~~~~~~~~~~

Release 3.0 is the 1.2 GHz grade in a smaller outline, for a chip that places two instances of the block. It is the flow variant ``compact`` of the same tree, built by ``make signoff VARIANT=compact``, while ``make signoff`` builds release 2.0. The RTL, the reference model, the bench and its cases, the constraints, the port budgets, the pin sides and the SRAM roles are release 2.0's. ``flow/compact.mk`` holds the variant's settings over ``flow/config.mk``. It sets nothing that synthesis reads, so the variant takes the default's synthesized netlist (``flow/variant_synth.sh``).

The outline is the derivative's own target. A 3:2 die of at most 27,000 um2 with release 2.0's margins of 8 rows and 60 sites allows 480 rows: a core of 194.40 x 129.60 um (25,194 um2) and a die of 200.88 x 133.92 um (26,902 um2), 25.3% below release 2.0's 36,028 um2. The first synthesis's 10,032.4 um2 of standard cells and the SRAMs' 5,617.9 um2 fill 62.12% of that core, and release 2.0's synthesis (9,933.4 um2) 61.73%. ``flow/size_core.tcl`` gives this outline at a stated utilization of 0.618, and it is frozen. The outline and floorplan checks hold the derivative to 62.1% within 0.5 points (``PCA_TARGET_UTILIZATION``), and releases 2.0 and 1.5.1 to 46%.

The SRAMs keep release 2.0's corners, orientations and 20 um pin channels, and ``flow/macros.tcl`` places them from the core outline. The ZC and tracking SRAMs leave 45.6 um below them for the 113 ingress and 67 result pins, whose span is 35.6 um with 5 um kept at each end, and 45.6 um separate E0 and E1 from E2 and E3. E0 and E2 start at x = 107.48 um, and the centre of 40% density is 31.7 by 64.8 um.

``clk`` enters below the centroid of its registers as in release 2.0. Release 2.0's centroid scaled by the core width gives x = 110.7 um, under E2, so ``flow/io_pins.tcl`` moves a pin that falls under E2 or E3 or their 1 um halos to the nearest side clear of them, with ``rst_n`` 2 um west of it. ``clk`` enters on M5 at x = 106.42 um. The global placement of run trial-4 put the centroid of the 8,656 ``clk`` registers at x = 103.5 um, 2.9 um west of the pin, so the pin was not moved again. At release 2.0's settings the rule moves nothing.

At placement 10,650 um2 of cells and taps fill 56% of the 18,925 um2 of rows. The pin channels (6,152 um2 of rows at 50%) and the centre (2,053 um2 at 40%) hold at most 3,897 um2, so the other 10,720 um2 of rows must hold at least 63%. The placement density is 0.70, against 0.60 in release 2.0, whose rows outside the channels and the centre were filled to 34%.

The ingress inputs' port buffers are moved to their pins before the repair after placement (``PCA_PIN_BUFFER_PORTS``), and the repairs keep 5 ps of setup at SS (``SETUP_SLACK_MARGIN``). In the first attempt of run trial-4 the buffer of ``s_axis_tvalid`` stood 102 um from its pin, so that wire was driven from outside the block, and the enable of the ZC store's clock gate ended at -14.7 ps at global route.

Static IR drop follows the current density, because sign-off feeds each net at every M9 strap and the drop lies in the path from M9 down to the rails. In run release-11 the worst drop, 11.4 mV or 1.63% on VDD, lay in E0's pin channel, and the largest drops of single segments were in the M6 straps (3.7 mV over 5.4 um) and the M7 straps (3.3 mV over 3.1 um) that carry the SRAMs' current to M8, against 1.6 mV in M5, 0.3 mV in the rails and 0.1 mV in M8 (sign-off's ``ir/VDD.current.csv``). At the same power in a core a quarter smaller the drop would be about 1.63% x 34,048 / 25,194 = 2.20%. The derivative therefore places each net's M7 and M8 straps every 10 um instead of 20 um, with release 2.0's widths and via arrays (``PCA_PDN_UPPER_PITCH``). That halves the current of each M7 strap and the distance between M8 crossings, and halves both the current and the length of the M6 runs to an M7 strap. M7 carried 48.8 um of signal wire in release 2.0 (sign-off's figure in run release-11) and M8 carries none, so the straps take almost no signal tracks. Release 3.0 routes 1.7 um on M7. Sign-off's IR check on the routed database of run release-12 gave 0.72% on VDD (5.04 mV, at E0) and 0.72% on VSS (5.06 mV, at E1), against 1.63% and 1.00% in release 2.0's larger core.

The spare islands stand on a 13 by 9 grid, 14.95 by 14.40 um apart. In run trial-4 101 islands were placed (16 points fell on an SRAM, and their nearest free place lay within half a pitch of an island already placed), 148.7 um2 or 1.42% of the standard-cell area at placement, and every cell had a spare of each type within 16.2 um at global placement.

Release 3.0 meets every other limit of release 2.0 in run release-12: setup at SS +7.7 ps, hold at FF +5.5 ps, 1,412.9 nJ of standard-cell energy on the workload against release 2.0's 1,418.9 nJ, SLVT at 8.79% of the cells without spares on the final database, insertion delay at most 273.2 ps at SS and clock-pin slew 52.0 ps at TT. Its spares serve a metal fix on release 3.0's own base, which must close at 833 ps as on release 2.0's (section Spare cells). The recovery left 0 of its 26,121 recovered cells under the 50 ps floor, and 240 endpoints were under 50 ps at SS after the ECO stage, the worst at +8.7 ps in the stage's timing (+7.7 ps in sign-off's), so a fix through those paths has less room than on release 2.0's base.

32-bit memory set
~~~~~~~~~~~~~~~~~

Release 4.0 is the 1.2 GHz grade with every SRAM built from the platform's ``fakeram7_256x32``, for a chip that uses one SRAM macro type for all its memories, so that one memory BIST controller and one repair scheme serve the die. It is the flow variant ``sram32`` of the same tree, built by ``make signoff VARIANT=sram32``. The function, the constraints, the port budgets, the pin sides, the SRAM roles and the outline are release 2.0's, at 833 ps. ``flow/sram32.mk`` holds the variant's settings over ``flow/config.mk``.

.. list-table::
   :header-rows: 1

   * - Role
     - Words x bits
     - Slices
     - Slice data bits
   * - ZC store
     - 256 x 128
     - 4
     - 0-31, 32-63, 64-95, 96-127
   * - Tracking SRAM
     - 256 x 128
     - 4
     - 0-31, 32-63, 64-95, 96-127
   * - Estimate banks E0 to E3
     - 256 x 64 each
     - 2 each
     - 0-31, 32-63

A slice is 8.36 x 42.0 um with its pins on M4 along the west edge of its R0 view, and sixteen slices take 5,617.9 um2, the area of release 2.0's six macros. Its Liberty model has the arcs, the pin capacitances (25 fF on ``clk``, 5 fF on the other inputs), the per-access energy and the leakage of ``fakeram_256x64``, and it is typical-only like the other fakeram models, so every SRAM power and timing figure of this release is an estimate. The wrappers in ``rtl/sram32/`` keep the module names and ports of ``rtl/sram_256x128.sv`` and ``rtl/sram_256x64.sv``. Slice k (``g_slice[k].u_macro``) holds bits 32k to 32k + 31, and the address, chip enable, write enable and clock are shared by the slices of a role. ``design_sram32.json`` names these wrappers and the macro. ``flow/flow.mk`` hands it to the flow and the project's simulations as ``PCA_DESIGN``, and the variant is synthesized on its own. The tree drives sixteen SRAM clock pins, 400 fF against release 2.0's 150 fF.

Each 256x128 role stands as two columns of two stacked slices whose pins face each other across one 20 um channel, so the role and its channel keep release 2.0's width of 8.36 + 20 + 8.36 = 36.72 um. Slices 0 and 1 form the west column (MY) and slices 2 and 3 the east column (R0), with slices 0 and 2 in the upper row. The ZC store's bits i and i + 64, between which the lanes' half select chooses, therefore face each other across the channel in one row. The two slices of a column stand 0.48 um apart, ten M4 tracks (``PCA_MACRO_STACK_GAP``), because a slice's first read-data pin lies 0.048 um above its lower edge. With the slices abutting, detailed routing left an M4 spacing marker at that pin of each upper slice (run trial-5). Each estimate bank is one facing pair, MY then R0, of the same 36.72 um. The pins of every slice face into its role's channel, so the banks abut each other and the tracking SRAM back to back. ``flow/macro_plan.tcl`` finds the slices of each role from the instance paths (``PCA_MACRO_SLICES``) and places them from the core outline:

.. list-table::
   :header-rows: 1

   * - Role
     - Columns at x (um)
     - Rows at y (um)
     - Channel (um)
   * - ZC store
     - 3.24 (MY), 31.60 (R0)
     - 110.78, 68.30
     - 11.60 to 31.60
   * - Tracking SRAM
     - 192.51 (MY), 220.87 (R0)
     - 110.78, 68.30
     - 200.87 to 220.87
   * - E0, E2
     - 119.07 (MY), 147.43 (R0)
     - 110.78 (E0), 2.16 (E2)
     - 127.43 to 147.43
   * - E1, E3
     - 155.79 (MY), 184.15 (R0)
     - 110.78 (E1), 2.16 (E3)
     - 164.15 to 184.15

The channels stay at 20 um. An estimate channel serves 150 pins of two slices at 0.53 um pitch, against 278 at 0.30 um in release 2.0's, and a 256x128 role's channel serves 300 pins over 84 um, against 267 along release 2.0's macro edge. Since every role's channel is now inside the role, the estimate banks end 20 um further west, and the centre between the ZC store and E0 narrows from 99.1 um to 79.1 um. Its region of 40% density is 39.4 by 75.3 um, from x = 59.66 to 99.07 um. The floorplan check holds the slices of each role to their count, orientation and stacking, each of the six channels to a density region, and the estimate banks east of the die centre.

``clk`` enters below the centroid of its registers as in release 2.0. The global placement of this plan puts the centroid of the 8,703 ``clk`` registers at x = 123.87 um, which lies on E2's west slice, and ``flow/io_pins.tcl`` moves the pin to the nearest side clear of every south slice and its 1 um halo, with ``rst_n`` 2 um west of it. ``clk`` enters on M5 at x = 117.996 um, the track nearest to the rule's 118.01 um, at the back of E2's west slice and clear of its channel.

Sixteen slices draw more current than six macros. In Liberty each slice takes the clock-pin and access energy of a 256x64 macro, and the limits add 3 mW for every macro, so the SRAMs rise from 35.79 mW in run release-11 (18 mW of it the estimates) to about 16 / 6 x 17.8 + 48 = 95 mW, about 116 mW for the block with release 2.0's 20.6 mW of standard cells. At the north estimate banks about 24.9 mW then flow into 73.44 um of width against 12.5 mW into 53.44 um in release 2.0, 1.45 times the current per um. Release 2.0's worst drop of 1.63% lay in E0's pin channel, so release 2.0's grid would give 2.4% to 3.3%. The variant therefore places each net's M7 and M8 straps every 10 um, as release 3.0 does, which in release 3.0 gave 0.72% at 1.35 times release 2.0's current density against the 2.20% that its 20 um straps would have given (section Compact derivative). At 0.33 times 2.4% to 3.3%, the expected drop is 0.8% to 1.1%, and sign-off's IR check on the routed database judges it.

The repairs keep 5 ps of setup at SS (``SETUP_SLACK_MARGIN``), the ingress inputs' port buffers are moved to their pins before the repair after placement (``PCA_PIN_BUFFER_PORTS``), and the port buffer of ``m_axis_tready`` is placed as BUFx6f (``PCA_PORT_BUFFER_MASTERS``, ``flow/port_buffers.tcl``). The first two are release 3.0's settings, and each answers an endpoint that failed at global route in run trial-5. ``s_axis_tvalid`` into the ZC store's clock gate had its buffer away from the pin, so its wire was driven from outside the block (-0.1 ps). ``m_axis_tready`` into the egress registers went through a BUFx2 port buffer with six loads, which the repair never sized (-2.1 ps).

The slices cover fewer points of the spare grid than release 2.0's macros, so release 2.0's 15 by 10 grid placed 148 islands, 2.07% of the standard-cell area at global placement. A 14 by 10 grid left a cell in E3's channel 21.4 um from the nearest spare flop. The variant's grid is 15 by 9, 15.07 by 16.74 um apart, which places 133 islands, 195.9 um2 or 1.86% of the standard-cell area at placement, with every cell within 16.8 um of a spare of each type at placement (16.96 um on release-13's final database).

The design repairs after placement and at global route work to 20% below the 320 ps slew limit (``SLEW_MARGIN``). In the sign-off run of trial-5's third attempt a repair buffer with 85 loads, sized on the placement's wire estimate, left 33 pins at SS over the limit, at up to 335.3 ps.

Release 4.0 is signed off from run release-13 (commit ad1ced7), which met the gate at global route with +5.2 ps at SS and no overflow, routed with no violation to +27.8 ps before the ECO stage (a gap of 22.6 ps, so a later build's gate is the floor of -18.8 ps), and gave setup at SS of +28.9 ps and hold at FF of +7.5 ps at sign-off. The block takes 113.37 mW on the workload, 92.28 mW of it in the SRAMs (an estimate), and the standard cells 1,452.9 nJ against the goal of 1,494.6 nJ. The IR drop is 1.65% on VDD and 1.33% on VSS, above the 0.8% to 1.1% expected and under the 2% limit, and insertion delay is at most 300.3 ps at SS, at E1's slice 0. The worst VDD drop lies at the tracking SRAM's slice 2, east of the last M9 VDD strap, where the estimate above, which took the current per um of width at the estimate banks, does not reach. A metal fix on release 4.0's base must close at 833 ps as on release 2.0's (section Spare cells).

Power
~~~~~

Signals use M1 to M7, and M8 and M9 carry only power. The grid has M1 and M2 rails, M5 and M6 straps, and an M8 and M9 mesh whose M9 straps are the block's supply pins. Static IR drop must stay at or below 2% per rail with each SRAM taken at 3 mW, an estimate. The block is the only level of this specification, so the whole 2% is its own. Cells use LVT, RVT and SLVT, with SLVT at most 28% of cells because of the instrument's thermal budget.

Power is signed off at TT on the testbench's workload run, with the activity of a gate-level simulation of the final netlist. The SRAM timing views charge 1.345 pJ on every clock edge whatever ``ce_in`` is, and the limits add 3 mW for each SRAM, so the SRAMs' 33.1 mW at 1.0 GHz (sign-off's ``macro_power_mw``) is an estimate that no lever of the layout moves. Each release is therefore held to the standard cells' energy over the workload, (``power_mw`` - ``macro_power_mw``) x ``workload_ns``. Release 1.5 had to reach 90% of release 1.4's 1,580.4 nJ (run release-7), that is 1,422.3 nJ, below release 1.4's 52.87 mW in all.

Release 2.0 runs the workload at 833 ps. Its dynamic power rises with the frequency while the window shortens, so the energy over the workload hardly moves with the clock, and a goal at release 1.4's 1,580.4 nJ would pass a grade whose recovery did nothing (design review, S4). Release 1.5's RTL and layout took 18.710 mW of standard cells over 79,884.37 ns before its recovery (sign-off's power check on the routed database of run trial-1), which is 1,494.6 nJ. That is release 2.0's goal, so the faster grade may spend part of what release 1.5's recovery saved but no more. ``workload_ns`` must stay at or below 79,884.37 ns, so that the average cannot fall by a longer window, and the period at or below 833 ps.

In its release run (release-11) release 2.0 took 56.39 mW on its workload of 68,908.37 ns, and its standard cells 20.59 mW, or 1,418.9 nJ, against the goal of 1,494.6 nJ and release 1.5's 1,393.7 nJ. The power recovery moved 27,952 cells to a slower threshold and left 7.13% of the cells without spares on SLVT, against 1.73% in release 1.5, because the 168 endpoints under the 50 ps floor before the recovery keep their cells (section Power recovery). The integration notes give the split by class.

In release 1.4 the standard cells took 19.78 mW: the clock tree 5.24 mW (its buffers 5.06, 181 dummy loads 0.12, and 20 clock gates 0.06), the flops' clock pins 4.63 mW, the flops' data 1.40 mW, logic 7.24 mW, repair buffers 0.86 mW and hold buffers 0.19 mW, with 0.29 mW of leakage, 88% of it in SLVT cells (run power-1). Release 1.5 takes power from the clock tree (section Clock tree), from the threshold recovery in the ECO stage (section Power recovery), and from fewer hold buffers on the estimate SRAMs' address and enable inputs. In its release run (release-9) the block took 50.53 mW and the standard cells 17.45 mW, or 1,393.7 nJ over the workload, 88.2% of release 1.4's: the clock buffers 4.34 mW, no dummy loads, the flops' clock pins 4.48 mW, logic 6.07 mW and hold buffers 0.18 mW, with 0.05 mW of leakage. The RTL is unchanged. Of the 8,651 flops, 8,050 already sit behind the 20 unit clock gates. Their enables are high for 65% of the workload's window in the lanes, de-rotators, port transform, crossbar, ZC store and tracking filter, which run whenever traffic flows, and for 2 to 11% in the CORDIC, pass-2 control, egress and register block. The largest share left behind one gate is the tracking filter's 1,627 flops (1.26 mW), many of them wide registers that load once an update, such as ``seeded`` and the entry registers, which a finer gate could take. Such a change would need the locked bench, coverage and mutants again, and a new mutant survivor would have no answer in the locked bench (design review, P4), so it is left to a later release.

Size
~~~~

The plan assumed 50,000 cells (about 7,000 um2) and 5,618 um2 of macros, which at 46% utilization gives a core of about 27,400 um2, or 203 x 135 um at 3:2.

The first synthesis of the full design at four lanes (flow run place-1, see the run table) gave 80,265 cells and 10,032 um2 of standard cells, 60% above the planned count. The largest units are the CORDIC (14,000 cells), the four de-rotators (3,700 each), the four despread lanes (3,200 each), the four lag correlators (2,300 each) and the pass-2 control (5,000). Two lanes would remove about 10,000 cells, which is nearer the planned count, but would take 816 cycles a branch-symbol against the required 408, so LANES stays at 4. The count stays inside the ceiling of twice the plan.

The RTL is frozen at commit 7e2edcc with this outline: a die of 232.47 x 154.98 um (36,028 um2) around a core of 225.99 x 150.66 um (34,048 um2). From then on an RTL change needs a reason from a report, a review or a failing test. The one change since is that of release 1.4 (section Metal revision 1.4).

Release 2.0 freezes the RTL of release 1.5.1 unchanged. Its trial at 833 ps (run trial-3) synthesized, placed and routed that RTL with the flow of release 1.5.1 and found no failing endpoint after the tree, at global route (+0.5 ps at SS) or on the routed database (+19.26 ps). The accumulator loops kept at least 154 ps at global route and every SRAM path at least 239 ps, so no path called for a change. The pipeline, the seven cycles from the ingress register to the estimate-buffer write, the start of pass 2 and the port latencies are those of release 1.5.1.

The core is sized from the synthesized area: (10,032 + 5,618) / 0.46 = 34,020 um2, which at 3:2 is 225.99 x 150.66 um. The die adds a margin of 3.24 um at each side and 2.16 um at top and bottom, for 232.47 x 154.98 um.
