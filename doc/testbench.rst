Fatehabad-PCA testbench
=======================

The testbench ``pca_tb`` (``tb/pca_tb.sv``) holds one ``pca_top`` as ``dut`` and works at its ports only. It reads the vectors that the reference model writes into ``tests/cases/``, loads the ZC window over AHB, plays the ingress stream, and checks every result bit-exactly and in order. Protocol and reset checks run on every clock edge of every run. A run is selected with ``+test=NAME``. It passes when its last line is ``BENCH PASS``, and any failed check prints ``BENCH FAIL`` with the reason, the time and the ``clk`` cycle, then ends the run.

Clocks, resets and stimulus
---------------------------

``clk`` runs at ``+period_ns`` (833 ps at release 2.0's sign-off, 1.0 ns at release 1.5.1's) with its first rising edge at half a period. The bench delays by half a period in 1 ps steps, so 833 ps runs as 0.834 ns. ``hclk`` runs at 4.0 ns with its first rising edge at 0.37 ns, so no rising edge of ``clk`` meets an edge of ``hclk``. At 0.834 ns a falling edge of ``clk`` meets an ``hclk`` edge about once every 0.8 us, which no register sees, since every register of the block is clocked on the rising edge. Every input is driven 0.1 ns after the rising edge of its clock, and outputs are sampled at the edge. Both resets are held low for 40 ns at power-up. Reset pulses inside a run last exactly 32 ns, the minimum of 8 ``hclk`` cycles, and start 0.2 ns or 0.25 ns after a clock edge.

A case folder holds ``zc.hex``, ``stream.txt`` and ``expected.txt``. The bench writes ZC word ``w`` as four writes to 0x1000 + 16 ``w`` + 4 ``i`` for ``i`` = 0 to 3, with ``CTRL.INGRESS_ENABLE`` clear. A ``B`` line of the stream is one beat. A ``C`` line is a register write, made with ``s_axis_tvalid`` low once every earlier beat has been accepted, so a ``TRACK_CLEAR`` that follows the last beat of a branch-symbol goes out at once. Every stream starts by writing ``CONFIG`` and then ``CTRL`` = 1.

Gaps in ``s_axis_tvalid`` and the pattern of ``m_axis_tready`` come from a xorshift generator seeded with ``+seed`` (default 1), so a run repeats exactly. The bench counts the branch-symbols and framing errors of a stream with the framing rules of the specification (section Branch-symbols and settings). The reference model has no registers. It follows the ``CONFIG``, ``CTRL`` and ``TRACK_CLEAR`` writes of a stream and drops the results of a branch-symbol with a framing error, but keeps no ``FRAME_ERRORS`` count, ``ID`` or ``IRQ_STATUS``, so the benches derive every expected register value themselves.

Checks
------

Every run begins with the power-up check. After both resets the bench reads ``ID``, ``CTRL``, ``CONFIG``, ``STATUS``, ``IRQ_STATUS``, ``IRQ_ENABLE`` and ``FRAME_ERRORS`` at their reset values, with ``s_axis_tready``, ``m_axis_tvalid`` and ``irq`` low. A register that a phantom write had changed would show here (R1 at power-up).

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Check
     - Rule
   * - results
     - Each accepted result equals the next line of ``expected.txt``. A result after the last line fails. A case ends when every result has arrived and 600 more cycles bring none.
   * - result stability
     - Once ``m_axis_tvalid`` is high, it, ``m_axis_tdata`` and ``m_axis_tlast`` hold until ``m_axis_tready`` is high at an edge, except when a core reset drops the result.
   * - core reset
     - ``s_axis_tready`` and ``m_axis_tvalid`` are low at every ``clk`` edge from the third after ``rst_n`` falls to the second after it rises. This is the synchronized reset, counted from the ports.
   * - ingress disabled
     - ``s_axis_tready`` stays low after a core reset until ``CTRL.INGRESS_ENABLE`` is written with 1, and after ``STATUS.INGRESS_IDLE`` has been read as set with the enable clear.
   * - full rate
     - In runs marked below, with ``m_axis_tready`` held high and every branch-symbol 408 beats long, no cycle has ``s_axis_tvalid`` high and ``s_axis_tready`` low.
   * - AHB in reset
     - ``ahb_hreadyout`` is high and ``ahb_hresp`` low at every ``hclk`` edge while ``hresetn`` is low, from the fourth edge after it falls (two synchronizer edges and one register edge).
   * - ``irq`` in reset
     - ``irq`` is low while the synchronized fabric reset is asserted, from the same edge. After a core reset ``irq`` is low when ``rst_n`` rises.
   * - ERROR response
     - ``ahb_hresp`` high with ``ahb_hreadyout`` low is always followed by both high, and both high always follows it.
   * - zero-wait OKAY
     - The data phase of an IDLE, BUSY or unselected transfer ends at once with OKAY.
   * - read data
     - ``ahb_hrdata`` changes only at the acknowledgement edge of an access to the core (``ahb_hsize`` = 2). That is the edge before ``ahb_hreadyout`` or ``ahb_hresp`` rises for the response, or the fourth edge before ``ahb_hreadyout`` rises for a write to ``IRQ_STATUS`` or ``IRQ_ENABLE`` that ends with OKAY. It holds at every other edge, in reset too. An access abandoned by a fabric reset may still be acknowledged until the synchronized reset takes hold.
   * - master
     - The master samples ``ahb_hrdata`` and ``ahb_hresp`` only with ``ahb_hreadyout`` high, and abandons a transfer when it samples ``hresetn`` low. A transfer that takes more than 200 ``hclk`` cycles fails.
   * - interrupt writes
     - For writes to ``IRQ_STATUS`` and ``IRQ_ENABLE``, ``irq`` is sampled at the edge that completes the data phase and must already show the write.
   * - watchdog
     - 20 us without an accepted beat, a result or a completed transfer, or a run longer than 800 us, fails.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 14 52 20

   * - Run
     - Cases
     - What it exercises
     - Covers
   * - workload
     - workload
     - All 64 branches for two symbols at full rate, ``m_axis_tready`` high. Prints ``FIGURE cycles_per_branch N``, the cycles from the first accepted beat to the last, inclusive, over the branch-symbols, rounded up. N must be at most 408. Full rate.
     - D2, D9, D14
   * - basic
     - basic
     - Register map: ``ID``, writes to read-only registers, a clearing write to ``FRAME_ERRORS``, reserved bits, unmapped addresses and sizes other than 2 with ERROR and no effect, IDLE, BUSY and unselected transfers. ZC read-back. ``BRANCH_DONE``, ``irq`` with ``IRQ_ENABLE`` and clearing writes. A gap before the last beat of each branch-symbol, from 8 to 77 cycles in steps of 3, moves its slope requests across the conversion requests of the branch-symbol before, and the CORDIC arbiter then holds back the delay and the intercept request of the tracking filter. Full rate.
     - D3, D10, D12
   * - backpressure
     - basic
     - ``m_axis_tready`` held low until the ingress has stopped for 200 cycles, then high on 50% of cycles, a second hold of 1,500 cycles, then 30%.
     - D1
   * - gaps
     - basic
     - Random ``s_axis_tvalid`` gaps before 30% of beats (1 to 5 cycles, one in eight 20 to 79) and ``m_axis_tready`` high on 60% of cycles.
     - D1
   * - framing
     - framing
     - Early ``s_axis_tlast``, missing ``s_axis_tlast`` and a ``s_axis_tuser`` change, each followed at full rate by good branch-symbols. ``FRAME_ERRORS`` against the count from the stream, ``FRAME_ERROR`` with ``irq``.
     - D8, D12
   * - frame_clear
     - framing
     - The framing run, then clearing writes to ``FRAME_ERRORS``. A write of 0xFFFFFFFF with the ingress idle reads back as 0 at once and 40 ``hclk`` cycles later. The case is then played again after a core reset, which keeps the ZC. The first branch-symbol that follows a framing error and has its ``s_axis_tuser`` change at least 100 beats before it closes is chosen (branch-symbol 7 of case framing, after 3 errors). Once its change has been accepted, ``FRAME_ERRORS`` must read the errors before it and is cleared, and the write must end before the branch-symbol closes. At the end the count must be the errors from that branch-symbol on (6). Every read shows ``SATURATED`` clear.
     - D8, D12
   * - saturation
     - saturation
     - Inputs that the model chose to drive the estimate, lag and intercept saturation and the despread and DFT extremes, with two ports at once. Full rate.
     -
   * - shifts
     - shifts_odd, shifts_even
     - Odd then even base shift, with a core reset and a ZC reload between. Full rate.
     - D4, D10
   * - settings_clear
     - settings, clear
     - ``CONFIG`` changes between branch-symbols. The ingress is then disabled with none open, the tracking flags cleared and the ZC reloaded. In case clear, a ``TRACK_CLEAR`` follows the last beat of a branch-symbol still in pass 2. Full rate.
     - D3, D11, R3
   * - disable
     - basic
     - ``CTRL.INGRESS_ENABLE`` cleared at beat 120 of branch-symbol 2. ``STATUS`` shows it open, a ZC read and a ZC write get ERROR, the branch-symbol completes and its results match, and no beat enters while disabled. Once idle, ZC reads succeed, a lone write of part 3 commits the parts held since the last commit (the ERROR write changed none), and the ingress is enabled again. After the last beat the ingress is disabled again, and the first ``STATUS`` read shows idle.
     - D7, R2
   * - reset_core
     - basic
     - Fourteen core resets in mid-traffic, from 3 ``hclk`` cycles before the address phase of an access to 10 cycles after it, which spans the whole transfer. The access is a write of ``CONFIG``, ``CTRL`` or ``IRQ_ENABLE``, or a read of ``ID``. An access that starts inside the reset must get ERROR, the others ERROR or OKAY with correct data. The first access after the synchronized reset reads the register at its reset value, every register is at its reset value, and a read 20 cycles later shows no replay. A write issued right after ``rst_n`` rises takes effect exactly when it gets OKAY. A last clean run, with the ZC kept through the resets, must be bit-exact and full rate.
     - D3, D5, D8, D13
   * - reset_fabric
     - basic
     - Eleven fabric resets in mid-traffic, 0 to 10 ``hclk`` cycles into an access to ``IRQ_ENABLE`` (every third a read), while the stream and results go on bit-exact. The access must not end with ERROR. The first write after each reset has its address phase sampled at the first edge after ``hresetn`` rises or at the next. It must be taken at once, complete with OKAY while ``irq`` shows the pending ``BRANCH_DONE``, and read back at once and 40 cycles later. Then a core reset after a write of ``IRQ_ENABLE``, followed by a fabric reset, must leave it clear, for both parities of the request toggle.
     - D5, R1, R4
   * - reset_both
     - basic
     - Both resets together during the ZC load, then three times in mid-traffic with gaps, back-pressure and host accesses running. The first write after each comes as the resets rise or at the next edge and reads back, and every register is at its reset value. A last clean run must be bit-exact and full rate.
     - D5, D13, R1, R4

Sign-off gives every run ``+test=NAME +seed=1``, and only backpressure, gaps and the three reset runs draw random numbers. Sign-off takes twelve runs at most, so its list has frame_clear in place of framing, whose checks frame_clear makes first.

Register block bench
--------------------

The bench ``core_regs_tb`` (``tb/core_regs_tb.sv``) holds ``core_regs`` alone as ``dut`` and drives its request port and ``frame_error_event`` directly, with a 1 ns ``clk`` and inputs changed 0.1 ns after its rising edge. A request lasts one cycle and its response is checked after the next edge. Every read is compared on all 32 bits. The clock gate comes from the kit's sequential cell models, as in the top-level build. The bench can place a framing error in the same cycle as a clearing write and reach 65,535 errors in as many cycles, which the ports cannot do in a short run. It ends with ``BENCH PASS`` or ``BENCH FAIL`` like ``pca_tb`` and takes about 197,000 cycles.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Case
     - Rule
   * - reset values
     - ``ID`` reads 0x50434102, also after a write, and ``FRAME_ERRORS`` reads 0.
   * - count and clear
     - Five errors read 5, twice. A write of 0 gives 0, and one more error gives 1.
   * - other writes
     - With a count of 3, OKAY writes to every other register and to ZC part 3 at 0x101C, and ERROR writes to 0x003C, 0x001E and 0x801C, leave it at 3. These addresses share the register index of ``FRAME_ERRORS``.
   * - clear with an error
     - A clearing write and a framing error in one cycle give 1, from a count of 3.
   * - saturation
     - From 0, 65,534 errors read 0xFFFE and one more 0xFFFF with ``SATURATED`` clear, also 10 cycles later. The next error gives 0x1FFFF. Ten more errors, writes to ``IRQ_STATUS`` and ``CTRL`` and an ERROR write leave 0x1FFFF.
   * - saturated clear
     - A clearing write of 0x0001FFFF gives 0, and the next error gives 1.
   * - saturated clear with an error
     - From 0x1FFFF, a clearing write and a framing error in one cycle give 1.
   * - saturated reset
     - From 0x1FFFF, one cycle of ``rst`` gives 0 and ``ID`` reads back. The next error gives 1.

Lane-count bench
----------------

The bench ``lanes_tb`` (``tb/lanes_tb.sv``) holds one ``pca_top`` as ``dut`` and passes its own parameter ``LANES`` to it, because the top-level bench builds only the default of four lanes. It works at the ports like ``pca_tb``, with a 1.0 ns ``clk``, ``hclk`` at 4.0 ns from 0.37 ns, and inputs changed 0.1 ns after the rising edge of their clock. It reads the case folder named by ``+case=NAME`` (``+folder=PATH`` names any other folder), holds both resets low for 40 ns, reads ``ID`` and loads the ZC window as ``pca_tb`` does. It then plays the stream with ``s_axis_tvalid`` high whenever a beat is waiting and ``m_axis_tready`` high throughout. A ``C`` line is written with ``s_axis_tvalid`` low once every earlier beat has been accepted. The bench prints the cycles of every paced branch-symbol and ``FIGURE cycles_per_branch_symbol N``, and ends with ``BENCH PASS`` or ``BENCH FAIL`` like ``pca_tb``.

A branch-symbol is paced when it is 408 beats long and no ``C`` line comes between its beat 0 and the next branch-symbol's beat 0, so that the ingress is offered a beat in every cycle.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Check
     - Rule
   * - results
     - Each result equals the next line of ``expected.txt``, ``m_axis_tlast`` included. A result after the last line fails, and so does a case whose results have not all arrived 10,000 cycles after its last beat. The case ends 600 cycles after its last result.
   * - branch-symbol pace
     - A paced branch-symbol takes exactly 408 x 4 / ``LANES`` cycles from the acceptance of its beat 0 to the acceptance of the next beat 0, which is 408 at four lanes and 816 at two. A case without a paced branch-symbol fails.
   * - beat spacing
     - At two lanes no beat is accepted in the ``clk`` cycle after another accepted beat.
   * - progress
     - A beat not accepted within 10,000 cycles, an AHB data phase longer than 200 ``hclk`` cycles, an ERROR response, or a run longer than 1 ms fails.

The beat spacing is checked when a beat 0 is accepted, after the pace of the branch-symbol before it, and at the end of the stream, so that a failing run still prints the cycles that it measured. ``LANES`` other than 2 and 4 fails at once.

``tb/lanes.sh [NAME ...]`` builds the bench with Verilator and ``-GLANES=N`` under ``build/tb-lanesN/`` for each lane count in ``PCA_LANES`` (4 and 2 when unset), from the RTL of ``design.json`` with the same plain-write SRAM copies and sequential cells as ``tb/run.sh``. Every register and memory bit powers up random (Verilator's ``--x-initial unique``), from the seed ``PCA_SEED`` (1 when unset). It runs the named cases, or basic, settings and framing, and prints one line for each run with its verdict and the figure, and the first ``BENCH FAIL`` line of a failing run. It fails when any run fails. ``make bench-lanes`` runs it, and CI runs it in ``make ci-checks``. A run takes 37,000 to 51,000 ``clk`` cycles, about 29,500 of them in the ZC load, and well under a second once built.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Case
     - Paced
     - What it adds at two lanes
   * - basic
     - 23 of 24
     - The default settings on 24 branch-symbols back to back.
   * - settings
     - 1 of 14
     - ``CONFIG`` written between branch-symbols and inside one. The writes break the full load, so only the branch-symbol ahead of the write inside one is paced.
   * - framing
     - 13 of 19
     - Early and missing ``s_axis_tlast`` and a ``s_axis_tuser`` change, with branch-symbols of 1, 2, 101, 301 and 407 beats among them.

Unit benches
------------

The benches ``cordic_tb``, ``derotator_tb`` and ``tracking_filter_tb`` (``tb/cordic_tb.sv``, ``tb/derotator_tb.sv`` and ``tb/tracking_filter_tb.sv``) each hold one module alone as ``dut``, with the clock, input timing and ending of the register block bench. Each compares the results of its module with a model that the bench builds from the equations of the specification. Each also checks the clock-gate enable or the SRAM pins of its module through hierarchical names, because mutants of those pins change no result. Stimulus comes from a xorshift generator with a fixed seed. Each bench takes 9,700 to 11,300 cycles and well under a second once built.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bench
     - Rules
   * - ``cordic_tb``
     - Every result equals the vectoring CORDIC of the specification in angle, magnitude and info, 20 cycles after its request was offered, in order. ``request_ready`` is the inverse of ``priority_valid``, and a slope request wins. The clock-gate enable is high exactly in the cycles with a request offered, an operation accepted in the 20 cycles before, or ``rst``, and low in all others. The stimulus has lone operations, groups of four slopes and two conversions, every pair of eight extreme inputs, random traffic up to a request in every cycle, and a reset with operations in flight.
   * - ``derotator_tb``
     - ``sum_valid`` rises once for each branch-symbol, 7 cycles after its last word, with ``sum_i`` and ``sum_q`` equal to the de-rotation and saturating sum of the specification. The clock-gate enable is high exactly in the cycles with a word offered, a word accepted in the 6 cycles before, a ``sum_valid``, or ``rst``. The stimulus has branch-symbols of 1 to 408 words back to back and with gaps, phases from slopes and arbitrary phases, saturation at both ends, and a reset in mid-symbol.
   * - ``tracking_filter_tb``
     - Every delay and intercept request equals the filter update of the specification, comes in order and holds until it is taken. Every SRAM read, SRAM write and ``result_reserve`` belongs to a port update, with the address and write data of the model, and an update starts only after a cycle with ``result_space``. The SRAM's write enable is high only together with its chip enable, in the write cycle. The head pointer moves only at the edge that releases its entry. The stimulus has framing errors, marked entries, clears in random cycles, back-pressure on both sides, one branch back to back, a core reset in mid-traffic and a queue overrun.

``sram32_tb`` (``tb/sram32_tb.sv``) holds the two SRAM wrappers of the 32-bit memory set, ``rtl/sram32/sram_256x128.sv`` and ``rtl/sram32/sram_256x64.sv``, side by side on one set of pins. It writes every word with a pattern whose 32-bit fields differ from each other and from every other word, reads every word back, then drives the write enable with the chip enable low on every 17th word and reads those words back unchanged. A slice whose chip enable does not follow the wrapper's then shows a changed field. The bench takes 790 cycles.

The benches are built like the register block bench, with the sources and kit models that their group in ``tests/mutants/survivors.txt`` names. The tracking filter bench needs the copy of ``fakeram_256x128`` with a plain write, and ``sram32_tb`` that of ``fakeram7_256x32`` (section Local runs).

Changed-line mutants
--------------------

``scripts/mutants_changed.py`` holds a unit bench to a list of mutants of its module. Its default list, ``tests/mutants/core_regs.txt`` (``make mutants-changed``), holds the register block bench to the lines of ``rtl/core_regs.sv`` that release 1.4 changed. A list gives one mutant a line as an exact fragment of the RTL, then `` ==> `` and the replacement. Lines that begin with ``#`` are labels. A list without settings mutates ``rtl/core_regs.sv`` for the register block bench. Another module is named by setting lines ahead of its mutants, each a keyword and its values:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Setting
     - Value
   * - ``target``
     - The RTL file that the mutants change. The line starts a new group.
   * - ``sources``
     - The RTL files of the build, the target among them.
   * - ``bench``
     - The bench files.
   * - ``top``
     - The top module of the bench.
   * - ``kit``
     - Kit models under ``$FLOW_HOME/platforms/asap7/verilog``, by default the sequential cells alone. A model whose Liberty file in the kit has a memory group (an SRAM) is used from a copy with a plain write, as in ``tb/run.sh``.

The script builds the bench of every group on the RTL as it stands and then on each mutant, every build in its own copy under ``build/mutants-changed/`` (``--build DIR`` names another folder), so ``rtl/`` is never written. Four builds run at once, with one compile job each. A mutant is killed when its run prints ``BENCH FAIL``, ends without ``BENCH PASS`` or runs for more than 60 s. The script prints one line for each mutant, with the line of the fragment. It fails when a bench fails on the unchanged RTL, when a line of the list cannot be read or changes nothing, when a group lacks a setting, a file or a mutant, when a fragment is not found exactly once, when a mutant does not build, and when any mutant survives.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - RTL
     - Mutants
   * - ``BLOCK_ID``
     - 0x50434101 (the release 1.3 value) and 0x50434103.
   * - ``frame_errors_clear``
     - Stuck at 0 and at 1, ``==`` to ``!=``, ``&`` to ``|``, ``register_write`` replaced by ``req_valid`` (a read clears) and by ``req_valid & req_write`` (an ERROR write clears), and the index of ``TRACK_CLEAR``.
   * - read of ``FRAME_ERRORS``
     - ``SATURATED`` left out, stuck at 1 and inverted, and bit 17 set.
   * - ``COUNT``
     - Clear condition stuck at 0 and at 1, clear value 0 whatever the error, the error inverted and bit 1 set, the increment no longer behind the clear (``else`` removed), ``&&`` to ``||`` in the increment condition, and a hold value of 0x7FFF.
   * - ``SATURATED``
     - Reset lost, clear lost, ``||`` to ``&&``, reset value 1, set value 0, set condition stuck at 0 and at 1, ``&&`` to ``||``, set without a framing error, ``==`` to ``!=``, and a compare with 0xFFFE and with 0x7FFF.

All 33 mutants are killed. ``tests/cases/mutants_bad/core_regs.txt`` holds one mutant, which moves ``SATURATED`` onto the gated clock of the register block. That clock runs in every cycle that can change the bit (specification, section Metal revision 1.4), so the mutant survives and the script must fail on that list.

``tests/mutants/survivors.txt`` holds the survivors of the sign-off mutant run (section Mutant survivors) in groups for the de-rotator, the CORDIC, the tracking filter and the 32-bit memory set's wrappers. ``make mutants-survivors`` runs it into ``build/mutants-survivors/``, and CI runs it after ``make mutants-changed``. Sign-off's draw does not name the stage of the inverted CORDIC term, so the list inverts it at stages 0, 8 and 16. Each mutant changes the module itself, so the de-rotator mutants hit the only instance of the bench, not de-rotator 2 or 3 of the top. The two tracking filter mutants each add one statement ahead of the ``case`` of the update sequence, which gives the wider condition that the sign-off note describes, so the script reports them at that line (181) and the list labels them with lines 183 and 208. Sign-off of ``pca_sram32`` names only slice 2 of the ZC store for the stuck chip enable, so the list sticks it at slices 0, 2 and 3 of the 256x128 wrapper and slice 1 of the 256x64 wrapper. All 11 mutants are killed in about 50 s on four threads.

``tests/cases/mutants_bad/tracking_filter.txt`` removes ``request_valid`` from the clock-gate enable of the tracking filter. ``request_valid`` is high only in the states DELAY and INTERCEPT, where ``state != IDLE`` already holds the enable, so the mutant survives and the script must fail on that list.

Not covered
-----------

* ``FRAME_ERRORS`` saturating at 65,535, and a clearing write in the same cycle as a framing error, at the ports. The register block bench covers both.
* A clearing write to ``IRQ_STATUS`` in the same cycle as a new event, which the ports cannot place.
* That ``s_axis_tready`` does not depend on ``s_axis_tvalid``.
* Resets shorter than the minimum, and clock periods other than the sign-off periods (833 ps or 1.0 ns for ``clk``, 4.0 ns for ``hclk``).
* An address phase held for a third cycle after a fabric reset, which needs the ``hresetn`` synchronizer to resolve a cycle late.
* Scan. ``scan_en`` and ``scan_in`` are held low.
* Back-pressure, gaps, resets and the register checks at two lanes. The lane-count bench runs two lanes only at full load with ``m_axis_tready`` high.

Mutant survivors
----------------

The sign-off mutant run (CI, seed 0) catches 29 of 30 mutants over all modules and 16 of 20 in control logic. The five survivors were read against the RTL and none changes a port of ``pca_top``, though none was proved equal either. Sign-off of the 32-bit memory set (``pca_sram32``) catches 28 of 30 and 16 of 20 (run release-13), and its survivors are these five and the chip enable of one ZC store slice (draw 19). Sign-off runs only the locked bench, so they still survive there and its mutant figures are unchanged. The unit bench of each module kills them in ``make mutants-survivors`` (section Changed-line mutants).

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Mutant
     - Why no port shows it
     - Unit bench
   * - ``derotator.sv`` line 108 and 206, ``last_6`` stuck at 0 in de-rotators 2 and 3
     - ``last_6`` drives only ``sum_valid``, and the top reads ``sum_valid`` of de-rotator 0 alone, because the four run in step. The other effect is a clock-gate enable that closes one cycle earlier with nothing valid in that pipeline.
     - ``derotator_tb``. ``sum_valid`` never rises, so the intercept that is due 7 cycles after the first single-word branch-symbol is missing.
   * - ``cordic.sv`` line 59, one ``stage_valid`` term inverted in ``pipeline_busy``
     - It changes only the CORDIC clock-gate enable, which could close only with a lone operation at that stage. Requests come in adjacent groups (four slopes, or a delay and an intercept), so the gate never closes while work is pending.
     - ``cordic_tb``. The enable stays high with the pipeline empty, which breaks the enable rule in the first idle cycle after reset.
   * - ``tracking_filter.sv`` line 183, the IDLE match of the head advance stuck at 1
     - Outside IDLE the head entry is the one being updated, which never has a framing error, so the wider condition never holds.
     - ``tracking_filter_tb``, only with loads that break the ``descriptor_space`` rule. An entry with a framing error and its sums are loaded onto the head entry while it waits in DELAY, and the head pointer then moves with its entry still held. The pass-2 control never loads without ``descriptor_space``, so the kill shows no fault that the ports can reach.
   * - ``tracking_filter.sv`` line 208, the UPDATE match of ``ram_write_enable`` stuck at 1
     - The write enable then follows ``write_allowed`` in states where the chip enable is low, so the SRAM does nothing with it.
     - ``tracking_filter_tb``. The write enable is high with the chip enable low between the read and the write of the first update, which breaks the SRAM pin rule.
   * - ``sram32/sram_256x128.sv`` line 12, the chip enable of the ZC store's slice 2 stuck at 1 (``pca_sram32`` only)
     - The slice then reads at every edge of the store's gated clock, and the store captures its read data only in the cycle after a read that it issued (``read_done``). Both enables are registered from ``host_valid``, so the write enable rises only with the chip enable, except in the cycle where a core reset clears the chip enable of a host write in flight. The locked bench never resets during a host write, so only the SRAM power changes there.
     - ``sram32_tb``. A write enable with the chip enable low overwrites bits 64 to 95 of the word.

Local runs
----------

``tb/run.sh [NAME ...]`` builds the bench with Verilator from the RTL of the design file that ``PCA_DESIGN`` names (``design.json`` when unset) and runs the named runs, or all of them. The build is under ``build/tb/`` for ``design.json`` and under ``build/tb-sram32/`` for ``design_sram32.json``. It makes a run-time copy of every SRAM model in the design file's macro list with a plain write, because the kit model ORs new data into the stored word, and takes the clock gate from the kit's sequential cell models. Each run prints its last line, simulated ``clk`` cycles and wall time. Its default list names framing, so frame_clear is run by name. Sign-off builds the bench with its own SRAM and cell models.

The top-level bench and the register block bench take the register addresses and reset values from the package ``pca_registers_pkg`` (``tb/pca_registers_pkg.sv``). The register block bench is built and run from the root with:

.. code-block:: sh

   mkdir -p build/core_regs_tb
   verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -j 4 --timescale 1ns/1ps \
     --top-module core_regs_tb -Mdir build/core_regs_tb/obj rtl/core_regs.sv rtl/clock_gate.sv \
     tb/pca_registers_pkg.sv tb/core_regs_tb.sv \
     $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
   build/core_regs_tb/obj/Vcore_regs_tb

``scripts/mutants_changed.py`` runs in about two minutes on four threads, and ``scripts/mutants_changed.py --list tests/cases/mutants_bad/core_regs.txt`` and ``scripts/mutants_changed.py --list tests/cases/mutants_bad/tracking_filter.txt`` must fail.
