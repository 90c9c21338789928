Interface
=========

This document gives every port and register of ``cavally_pim`` and ``pim_part``, with the behaviour that is
visible at them. The arithmetic and the round protocol are defined in the specification
(:doc:`specification`).

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - north, middle
     - core clock, 983.04 MHz
   * - ``cfg_clk``
     - in
     - 1
     -
     - north, middle
     - configuration clock, core / 2, rising edges aligned
   * - ``smp_w``, ``smp_d``
     - in
     - 1
     -
     - north, middle
     - sample clocks
   * - ``scan_clk``
     - in
     - 1
     -
     - east
     - tester clock
   * - ``core_rst_n``, ``cfg_rst_n``, ``smp_rst_n``
     - in
     - 1
     - async
     - east
     - active-low resets
   * - ``smp_sel``
     - in
     - 1
     - async
     - east
     - 0 selects ``smp_w`` (WIDE), 1 selects ``smp_d`` (DUAL)
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - static, scan_clk
     - east
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 36
     - scan_clk
     - east
     - bits [35:32] are the top's chains, bits [4p+3:4p] partition p's
   * - ``tx_tdata``
     - in
     - 128
     - sample
     - west
     - four TX lanes, one sample index a beat
   * - ``tx_tvalid``, ``tx_tready``
     - in, out
     - 1
     - sample
     - west
     - AXI4-Stream handshake
   * - ``tx_tuser``
     - in
     - 1
     - sample
     - west
     - index strobe, marks index 0
   * - ``rxN_tdata``, ``rxN_tvalid``, ``rxN_tready``, ``rxN_tuser`` (N = 0 to 7)
     - in, out
     -
     - sample
     - north for 0 to 3, south for 4 to 7
     - RX stream of partition N, as TX
   * - ``s_axil_awaddr``, ``s_axil_araddr``
     - in
     - 12
     - cfg_clk
     - east
     - byte address, bits [1:0] ignored
   * - ``s_axil_awvalid``, ``s_axil_awready``, ``s_axil_wvalid``, ``s_axil_wready``
     - in, out
     - 1
     - cfg_clk
     - east
     - write address and data handshakes
   * - ``s_axil_wdata``, ``s_axil_wstrb``
     - in
     - 32, 4
     - cfg_clk
     - east
     - write data and byte strobes
   * - ``s_axil_bvalid``, ``s_axil_bready``, ``s_axil_bresp``
     - out, in, out
     - 1, 1, 2
     - cfg_clk
     - east
     - write response
   * - ``s_axil_arvalid``, ``s_axil_arready``
     - in, out
     - 1
     - cfg_clk
     - east
     - read address handshake
   * - ``s_axil_rvalid``, ``s_axil_rready``, ``s_axil_rdata``, ``s_axil_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - cfg_clk
     - east
     - read data
   * - ``irq``
     - out
     - 1
     - cfg_clk
     - east
     - level interrupt, registered

Partition ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``rx_tdata``, ``rx_tvalid``, ``rx_tready``, ``rx_tuser``
     - in, in, out, in
     - 128, 1, 1, 1
     - sample
     - outer long edge
     - RX stream of chains 4p to 4p+3
   * - ``smp_w``, ``smp_d``
     - in
     - 1
     -
     - outer long edge
     - sample clocks
   * - ``bas_valid``, ``bas_hdr``, ``bas_last``, ``bas_data``
     - in
     - 1, 1, 1, 64
     - core_clk
     - inner long edge
     - basis bus
   * - ``res_valid``, ``res_tag``, ``res_energy``
     - out
     - 1, 6, 32
     - core_clk
     - inner long edge
     - one result a cycle; ``res_tag`` is {chain[1:0], term[3:0]}
   * - ``res_free``
     - out
     - 1
     - core_clk
     - inner long edge
     - one-cycle pulse: a basis buffer was freed, one credit returns
   * - ``sts_missed``, ``sts_strobe_err``, ``sts_reinit``
     - out
     - 1
     - core_clk
     - inner long edge
     - one-cycle event pulses: a missed round, an RX strobe mismatch, a P reload
   * - ``core_clk``, ``scan_clk``
     - in
     - 1
     -
     - inner long edge
     - clocks; at the top each partition's ``core_clk`` comes from the top's core_clk test mux, and
       the partition's own test mux selects ``scan_clk`` in test mode
   * - ``core_rst_n``, ``smp_rst_n``, ``smp_sel``
     - in
     - 1
     - async
     - short edge
     - resets and sample-clock select
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 4, 4
     - scan_clk
     - short edge
     - test

Every partition output leaves from a register, except ``rx_tready``, which is a register ANDed with the
synchronized reset of the stream's sample side, so that it falls as soon as a reset asserts. Every
top-level output leaves from a register, except ``scan_out``, which comes from the last flip-flop of a
chain, ``tx_tready``, which is built as ``rx_tready``, and ``rxN_tready``, which is partition N's
``rx_tready``.

Streams
-------

The three stream slaves (TX at the top, RX in each partition) accept a beat when ``tvalid`` and ``tready``
are high at a rising edge of the muxed sample clock. ``tready`` is low while either side of the stream's
FIFO is in reset and while the clock mux is switching (specification, section Sample-clock switch). The
FIFO is 8 beats deep and is read every core cycle, so ``tready`` is otherwise high. ``tuser`` marks the beat
of index 0.

Basis bus and results
---------------------

The partition accepts a beat in every cycle in which ``bas_valid`` is 1. ``bas_hdr`` and ``bas_last`` are
never 1 together. A round is a header, eight term beats and a trailer, in that order, with gaps allowed.
The top never starts a round for which a partition has no credit (two buffers, so at most two rounds in a
partition at once).

Results have no flow control. A partition sends the 16 results of a chain update in term order, one a
cycle or with gaps, and never interleaves two updates. ``res_free`` for a round comes after its last
result.

Registers
---------

The register file is an AXI4-Lite slave on ``cfg_clk`` with 32-bit data. The address and data handshakes
of a write are independent: a beat that arrives alone is held until the other is accepted, and ``bvalid``
follows in the cycle after the later one. A read
is accepted when ``arvalid`` is high, and ``rvalid`` follows in the second cycle: the address is
registered in the cycle after the handshake and the data formed from the registers, so that the address
input and the 64-way read multiplexer are timed in separate cycles. One write and one read may be
outstanding at a time; a new request is not accepted until the previous response has been taken. When
a write completes in the cycle in which a read is accepted, the write takes effect first, so the read
returns the written value. While the configuration domain is in reset, ``awready``, ``wready`` and ``arready`` are low
and no response is pending.

An address outside the map returns ``SLVERR`` (2) with read data 0, and a write there changes nothing.
Every other access returns ``OKAY`` (0). Writes honour ``wstrb`` byte by byte on read-write registers and
on STATUS.
A write to a read-only register changes nothing and returns ``OKAY``, except the counters, which any
write clears.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0xCA71_01xx
     - [31:16] 0xCA71, [15:8] version 0x01, [3:0] MAC units a partition
   * - 0x004
     - CTRL
     - RW
     - 0
     - [0] ENABLE, [1] RESTART (write 1 to request; reads 1 until a header has carried it; a write while it
       reads 1 joins the pending request, unless that request's header was sent before the write), [2] STEP
       (write 1 while ENABLE is 0 to start one round; reads 1 until its header has been sent; a write while
       an earlier STEP still waits for its header adds no round; a STEP written while ENABLE is 1 is taken
       by the next header and adds no round)
   * - 0x008
     - FORGET
     - RW
     - 8
     - [3:0] s; a write that leaves 0 or 1 after the byte merge stores 2
   * - 0x00C
     - LEAD
     - RW
     - 64
     - [15:0] samples from the newest TX index to the RX capture index
   * - 0x010
     - DELAY
     - RW
     - 0
     - [10:0] samples from the TX sample to the RX sample that it affects
   * - 0x014
     - EXCITE
     - RW
     - 0
     - [31:0] rounds with basis energy below this are skipped
   * - 0x018
     - PMAX
     - RW
     - 24576
     - [14:0] forgetting stops on a diagonal of P at or above this
   * - 0x01C
     - P0
     - RW
     - 16384
     - [14:0] initial diagonal of P; a write that leaves 0 after the byte merge stores 1
   * - 0x020
     - LEAK
     - RW
     - 4
     - [3:0] energy averaging shift
   * - 0x024
     - ALARM
     - RW
     - 0xFFFF_FFFF
     - [31:0] a sweep that publishes a valid chain with WORST_ENERGY at or above this sets STATUS.ALARM
   * - 0x028
     - STATUS
     - W1C
     - 0
     - [0] ALARM, [1] TX_STROBE, [2] ECC_UNCORR, [3] REINIT, [15:8] MISSED per partition, [23:16]
       RX_STROBE per partition
   * - 0x02C
     - IRQ_ENABLE
     - RW
     - 0
     - [23:0] enables STATUS bits onto ``irq``
   * - 0x030
     - ROUNDS
     - counter
     - 0
     - headers sent
   * - 0x034
     - SKIPS
     - counter
     - 0
     - trailers sent with the skip flag
   * - 0x038
     - ECC_CORR
     - counter
     - 0
     - corrected window reads
   * - 0x03C
     - ECC_UNCORR
     - counter
     - 0
     - uncorrectable window reads
   * - 0x040
     - REINITS
     - counter
     - 0
     - P reloads over all partitions
   * - 0x044
     - WORST
     - RO
     - 0
     - [31] valid, [8:4] global chain, [3:0] term
   * - 0x048
     - WORST_ENERGY
     - RO
     - 0
     - [31:0]
   * - 0x04C
     - TX_INDEX
     - RO
     - 0
     - [31] aligned, [15:0] newest TX index, both one cfg_clk cycle old
   * - 0x050
     - STATE
     - RO
     - 1
     - [0] IDLE: no round in flight and every credit returned. IDLE does not wait for the ranking;
       CHAIN_WORST and WORST show the last round at most 72 core cycles after IDLE rises
   * - 0x100 + 4g
     - CHAIN_WORST[g], g = 0 to 31
     - RO
     - 0
     - [31] valid, [3:0] worst term of chain g
   * - 0x180 + 4g
     - CHAIN_ENERGY[g]
     - RO
     - 0
     - [31:0] its energy

Fields not listed read 0. ``irq`` is the OR of STATUS AND IRQ_ENABLE, registered on ``cfg_clk``.

Concurrent events
-----------------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - a STATUS bit is set by hardware in the cycle that software clears it
     - the bit stays set
   * - a counter event in the core cycle of a clearing write
     - the counter reads 1 afterwards
   * - a counter at 0xFFFF_FFFF and an event
     - the counter holds (saturates)
   * - a write and a read of the same register accepted together
     - the read returns the written value
   * - CTRL.RESTART written while a header is being sent
     - the restart goes in the next header, or joins the pending request that this header carries
   * - CTRL.STEP written while STEP reads 1
     - no further round, unless the pending STEP's header was sent before the write
   * - CTRL.ENABLE cleared during a round
     - the round completes, and no new round starts
   * - a write of LEAD, DELAY, FORGET, PMAX, P0, LEAK or EXCITE during a round
     - the round keeps the values that its header or its skip decision took; the order among rounds
       that have not started is free. DELAY is taken with the header, and EXCITE at the skip decision, at
       most 64 core cycles after the header or after T is written, whichever is later
   * - two partitions' ``sts_reinit`` pulses in one core cycle
     - REINITS counts both
   * - a result burst reaching CHAIN_WORST in the sweep cycle that reads that chain
     - the sweep takes either the old or the new value; the next sweep takes the new one
   * - a burst written, or a sweep published, between two reads of a register pair (CHAIN_WORST[g] and
       CHAIN_ENERGY[g], or WORST and WORST_ENERGY)
     - each read returns a whole entry, old or new, so the two reads can come from different updates
