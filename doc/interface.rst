Fatehabad-PCA interface
=======================

The block has three interfaces: an AXI4-Stream slave for the ingress samples, an AXI4-Stream master for the results, and an AHB-Lite slave with an interrupt for the host. The arithmetic behind the results is given in the specification (Fatehabad-PCA specification, section Arithmetic).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     -
     - south
     - core clock, 1.2 GHz (1.0 GHz in release 1.5.1)
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - ``hclk``
     - in
     - 1
     -
     - north
     - fabric clock, 250 MHz
   * - ``hresetn``
     - in
     - 1
     - async
     - north
     - fabric reset, active low
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     - west
     - ingress beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     - west
     - ingress ready
   * - ``s_axis_tdata``
     - in
     - 96
     - ``clk``
     - west
     - four subcarriers of 12-bit I/Q, subcarrier ``j`` at ``[24j+23:24j]``, I in the low 12 bits
   * - ``s_axis_tuser``
     - in
     - 14
     - ``clk``
     - west
     - branch in ``[5:0]``, symbol tag in ``[13:6]``
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk``
     - west
     - marks beat 407
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     - east
     - result valid
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk``
     - east
     - result ready
   * - ``m_axis_tdata``
     - out
     - 64
     - ``clk``
     - east
     - result, see Results
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk``
     - east
     - marks the last active port of a branch-symbol
   * - ``ahb_hsel``
     - in
     - 1
     - ``hclk``
     - north
     - slave select
   * - ``ahb_haddr``
     - in
     - 16
     - ``hclk``
     - north
     - byte address
   * - ``ahb_htrans``
     - in
     - 2
     - ``hclk``
     - north
     - transfer type
   * - ``ahb_hwrite``
     - in
     - 1
     - ``hclk``
     - north
     - write
   * - ``ahb_hsize``
     - in
     - 3
     - ``hclk``
     - north
     - transfer size, only 2 (32 bits) is accepted
   * - ``ahb_hwdata``
     - in
     - 32
     - ``hclk``
     - north
     - write data
   * - ``ahb_hready``
     - in
     - 1
     - ``hclk``
     - north
     - bus ready
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``hclk``
     - north
     - slave ready
   * - ``ahb_hrdata``
     - out
     - 32
     - ``hclk``
     - north
     - read data
   * - ``ahb_hresp``
     - out
     - 1
     - ``hclk``
     - north
     - 0 OKAY, 1 ERROR
   * - ``irq``
     - out
     - 1
     - ``hclk``
     - north
     - interrupt, level, from an ``hclk`` register
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``
     - in
     - 9
     -
     - south, north for bit 8
     - chain inputs, eight chains on ``clk`` and chain 8 on ``hclk``
   * - ``scan_out``
     - out
     - 9
     -
     - south, north for bit 8
     - chain outputs

Ingress
-------

A beat is transferred when ``s_axis_tvalid`` and ``s_axis_tready`` are both high at a rising edge of ``clk``. ``s_axis_tready`` depends only on the block's state, never on ``s_axis_tvalid``. It is high when the ingress is enabled, the core is out of reset, and the estimate macro that the next beat will use has been released. A block built with two lanes also holds it low in the cycle after every accepted beat (specification, section Sizing). Gaps in ``s_axis_tvalid`` are allowed anywhere, inside a branch-symbol too.

``s_axis_tuser`` is sampled on beat 0 and must stay the same on every beat of the branch-symbol. ``s_axis_tlast`` must come with beat 407 and with no other beat. The specification (section Branch-symbols and settings) says how a framing error closes a branch-symbol.

Results
-------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Scaling
   * - 15:0
     - delay
     - signed phase advance per beat of the averaged lag sum, one turn is 2^16
   * - 31:16
     - phase
     - signed phase of the averaged intercept at the band centre, one turn is 2^16
   * - 47:32
     - magnitude
     - unsigned length of the averaged intercept sum, in estimate units
   * - 49:48
     - port
     - port lane, 0 to the active port count minus one
   * - 55:50
     - branch
     - ``s_axis_tuser[5:0]`` of beat 0
   * - 63:56
     - symbol tag
     - ``s_axis_tuser[13:6]`` of beat 0

The master follows AXI4-Stream: once ``m_axis_tvalid`` is high, it and ``m_axis_tdata`` and ``m_axis_tlast`` hold until ``m_axis_tready`` is high at an edge. ``m_axis_tready`` may stay low for any time, and the block then stops the ingress through the release of the estimate macros without losing a beat.

Registers
---------

Every register is 32 bits wide at a word-aligned byte address. Only accesses with ``ahb_hsize`` = 2 are accepted. An access of another size, or to an address that no register or the ZC window holds, gets an ERROR response and has no effect. Writes to read-only registers are ignored and end with OKAY. Reserved bits read as zero.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x50434102
     - block identifier and version (0x50434101 up to release 1.3)
   * - 0x0004
     - ``CTRL``
     - RW
     - 0x00000000
     - [0] ``INGRESS_ENABLE``
   * - 0x0008
     - ``CONFIG``
     - RW
     - 0x00009393
     - [1:0] ``PORT_COUNT`` (active ports minus one), [9:2] ``BIN_MAP`` (bin of port ``p`` at ``[2p+3:2p+2]``), [12:10] ``EST_SHIFT``, [15:13] ``FILTER_SHIFT``
   * - 0x000C
     - ``STATUS``
     - RO
     - 0x00000001
     - [0] ``INGRESS_IDLE``, [1] ``BRANCH_OPEN``, set from the acceptance of beat 0 of a branch-symbol to that of its closing beat
   * - 0x0010
     - ``IRQ_STATUS``
     - RW1C
     - 0x00000000
     - [0] ``FRAME_ERROR``, [1] ``BRANCH_DONE``
   * - 0x0014
     - ``IRQ_ENABLE``
     - RW
     - 0x00000000
     - [1:0], one enable per ``IRQ_STATUS`` bit
   * - 0x0018
     - ``TRACK_CLEAR``
     - WO
     -
     - [0] write 1 to clear every seeded flag and mark the branch-symbols in flight, reads as 0
   * - 0x001C
     - ``FRAME_ERRORS``
     - RW, write clears
     - 0x00000000
     - [15:0] ``COUNT``, branch-symbols closed with a framing error, saturating at 0xFFFF; [16] ``SATURATED``
   * - 0x1000 to 0x1FFF
     - ZC window
     - RW
     -
     - word ``w`` of the ZC SRAM, bits ``[32i+31:32i]``, at 0x1000 + 16 ``w`` + 4 ``i``

The reset values of ``CONFIG`` give four active ports, the identity bin map, an estimate shift of 4 and a filter shift of 4. ``STATUS`` resets to ingress idle.

``BRANCH_DONE`` is set when the last result of a branch-symbol enters the egress FIFO. ``FRAME_ERROR`` is set when a branch-symbol closes with a framing error. ``irq`` is high while any bit of ``IRQ_STATUS & IRQ_ENABLE`` is set. A write of 1 clears a bit of ``IRQ_STATUS``, and an event in the same cycle as the clearing write leaves the bit set.

A write to ``FRAME_ERRORS`` with an OKAY response, of any data, sets ``COUNT`` to 0 and clears ``SATURATED``, so that a measurement can count framing errors from zero without a core reset. ``SATURATED`` is set when a branch-symbol closes with a framing error while ``COUNT`` is 0xFFFF, which tells the host that the count has lost errors. It stays set through later errors and is cleared only by that write and by the core reset. A framing error in the same cycle as the clearing write counts after the clear, giving a ``COUNT`` of 1 and ``SATURATED`` clear, by the rule of ``IRQ_STATUS``. The write changes nothing else, and its bus timing is that of any other register write.

ZC window
~~~~~~~~~

A ZC word is written as four 32-bit writes. Writes to ``i`` = 0, 1 and 2 are held in the bridge side of ``core_regs``, and the write to ``i`` = 3 commits the held parts and its own to the SRAM in one 128-bit write. Parts that were not written since the last commit keep their previous held values. The held parts have no reset. Resets keep them, and they are undefined after power-up. A read of any ``i`` reads the SRAM word and returns its bits ``[32i+31:32i]``.

The host can access the ZC window only while ``STATUS.INGRESS_IDLE`` is set. Any ZC access while it is clear gets an ERROR response and has no effect, the held parts included.

Bus timing
~~~~~~~~~~

Every access to a register or to the ZC window crosses into the core and holds ``ahb_hreadyout`` low for several ``hclk`` cycles. An IDLE or BUSY transfer, and a transfer with ``ahb_hsel`` low, get a zero-wait OKAY. ERROR responses take the two cycles that AHB-Lite requires: ``ahb_hresp`` high with ``ahb_hreadyout`` low, then both high. Accesses complete in order, one at a time. A write acts in the core at one ``clk`` edge between its address phase and its completion. A beat 0 accepted after that edge counts as admitted after the write. ``ahb_hrdata`` changes at most once in an access to the core, at the ``hclk`` edge just before the one at which ``ahb_hreadyout`` or ``ahb_hresp`` rises for the response, or four edges before it for a write to ``IRQ_STATUS`` or ``IRQ_ENABLE`` that ends with OKAY. It holds at every other edge.

Shared resources and order
--------------------------

The table gives the outcome wherever two requests can meet on one address or resource.

.. list-table::
   :header-rows: 1

   * - Meeting
     - Outcome
   * - host ZC access and datapath ZC reads
     - The host access succeeds only while ingress idle is set, when the datapath reads nothing. Otherwise it gets ERROR and changes nothing.
   * - ``CTRL.INGRESS_ENABLE`` cleared with a branch-symbol open
     - The open branch-symbol completes unchanged. The clear takes effect when it closes, and ingress idle follows once its last ZC read is captured.
   * - ``CTRL.INGRESS_ENABLE`` cleared with none open
     - The clear takes effect at once, and ingress idle follows once the last accepted beat's ZC read is captured.
   * - pass-1 write and pass-2 read of one estimate macro
     - Never in one cycle. The ingress accepts a beat only once pass 2 has released the macro that it will use.
   * - result back-pressure
     - The tracking filter, pass 2 and the release of macros stop in turn, and then ``s_axis_tready`` falls. No beat and no result is lost, and every result is the same as without back-pressure.
   * - ``CONFIG`` written while a branch-symbol is in flight
     - The branch-symbol keeps the settings sampled with its beat 0. The next one admitted uses the new settings.
   * - ``TRACK_CLEAR`` while branch-symbols are in flight
     - Every branch-symbol admitted before the clear sends its results as if its entries were unseeded and updates no entry. The first one admitted after the clear seeds its entries.
   * - two updates of one tracking entry
     - Updates run one at a time in admission order, each reading the value that the one before wrote.
   * - CORDIC requests
     - Slope requests go first. Result conversions follow in admission order.
   * - ``IRQ_STATUS`` clearing write and a new event in one cycle
     - The bit stays set.
   * - ``FRAME_ERRORS`` clearing write and a framing error in one cycle
     - The error counts after the clear: ``COUNT`` is 1 and ``SATURATED`` is clear.
   * - write to ``IRQ_STATUS`` or ``IRQ_ENABLE`` and ``irq``
     - The write completes only once ``irq`` shows its effect.
   * - framing error
     - The branch-symbol sends no result and updates no tracking entry, but releases its macros. The next beat opens a new branch-symbol.

Resets
------

The specification (section Clocks and resets) gives each reset's effect and its minimum length of 8 ``hclk`` cycles with both clocks running. At the ports:

.. list-table::
   :header-rows: 1

   * - Event
     - Ingress
     - Results
     - AHB
     - ``irq``
   * - ``rst_n`` low, ``hresetn`` high
     - ``s_axis_tready`` low from the second ``clk`` edge after ``rst_n`` falls until the host enables the ingress again. The open branch-symbol is dropped.
     - ``m_axis_tvalid`` low from the second ``clk`` edge, and the results not yet sent are dropped.
     - An access that the core has not performed when its synchronized reset asserts, or that reaches the core during that reset, ends with ERROR. One that it has already performed completes as it would without the reset, with OKAY when the access is valid. An access reaches the core a little over one ``hclk`` cycle after its address phase, so one whose address phase lies within about one ``hclk`` cycle before ``rst_n`` rises can also complete with OKAY.
     - Falls by the fifth ``hclk`` edge after ``rst_n`` falls, as the core's interrupt sources clear.
   * - ``hresetn`` low, ``rst_n`` high
     - Unchanged, traffic goes on.
     - Unchanged.
     - ``ahb_hreadyout`` high and OKAY. An access in flight reaches the core at most once and is not completed. An address phase after ``hresetn`` rises is held until the synchronized reset ends, then served.
     - Low during the reset, then follows the core's level from the fourth ``hclk`` edge after ``hresetn`` rises at the latest.
   * - both low
     - As for ``rst_n``.
     - As for ``rst_n``.
     - As for ``hresetn``.
     - Low.

After each reset ends, the first access, in the first cycle that the protocol allows, completes normally. An access whose address phase comes after ``rst_n`` rises completes with OKAY. The first beat offered after a core reset is accepted once the host has set ``CTRL.INGRESS_ENABLE``.
