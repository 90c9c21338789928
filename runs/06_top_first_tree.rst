06: the top's first clock trees
=================================

Run: ``make cavally_pim-final`` on commit 8c4ed94 with the partition's views from run 05 (written from
``6_final`` with its extracted parasitics, one session a corner), 8 threads.

Placement
---------

With the read address registered before the 64-way read multiplexer, the top placed with the
partition's final views at (``make cavally_pim-timing``, SS, placement parasitics, ideal clocks):

.. list-table::
   :header-rows: 1

   * - Clock
     - WIDE setup
     - DUAL setup
     - hold, FF
   * - core_clk
     - +74.1 ps
     - +74.1 ps
     - -13.5 ps
   * - cfg_clk
     - +92.6 ps (was -4.6 ps before the change)
     - +92.6 ps
     - +13.3 ps
   * - smp_w / smp_d
     - +137.2 / +297.9 ps
     - +297.0 / +137.2 ps
     - -21.4 ps (repaired after the tree)

The top placed 39,835 cells of its own, and 13,160 tap cells besides. SHIFT at the top reads the
partition's functional views, so paths into a partition are timed against its functional clocks
(about -5 ns); SHIFT needs a view of its own.

Clock tree
----------

The tree step stopped in its hold repair::

    [INFO RSZ-0046] Found 4898 endpoints with hold violations.
    Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
            0 |       0 |       0 |            0 |    +0.0% | -417.805 | -145773.375 | u_basis_tx/g_leaf[1].u_stage/out_data[6]$_DFF_P_/SI
        final |       0 |   10925 |            0 |    +0.5% | -342.828 | -40236.699 | u_basis_tx/g_leaf[1].u_stage/out_data[6]$_DFF_P_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [ERROR RSZ-0060] Max buffer count reached.

Setup after the tree started at -381.0 ps on the TX FIFO's words (1,113 endpoints).

Diagnosis, from the tree rebuilt in a scratch session (``report_clock_latency``, M5 wire estimate):

- The partitions' core_clk pins sit on the port's net ahead of the top's test multiplexer, and were
  clocked at 122 to 228 ps. The top's registers, behind ``u_core_clk_mux``, were clocked at up to
  641 ps, the window SRAMs' clock pins at 922 ps.
- ``u_core_clk_mux`` stood where the placer had put it, 180 ps of buffers from the core_clk pin.
- From the mux, the tree ran nine to ten buffer levels (x8 buffers about 33 ps each) across the
  919 um die to reach the top's 5,212 registers, which lie in the channels and the west region.
- The top's chains mixed cfg_clk and core_clk registers with no lockup latch between them. In shift
  both run on scan_clk, but behind their own test multiplexers and trees, so a cfg_clk register
  launched into a core_clk register's SI 400 ps before that register's clock.
- Building the tree without the partitions' insertion delay (``-no_insertion_delay``) left the same
  spread: 151 ps at the partitions' pins, 976 ps at a window SRAM.

Second and third attempts
-------------------------

Both from the same placement flow, with the partition's views of run 07.

- With the chains grouped by tree (sample, cfg_clk, core_clk) and the muxes moved to their pins, the
  tree step again kept a setup miss of -489.8 ps at ``u_regs/s_axil_rdata[20]$_SDFFE_PN0P_/SI``
  through 1,300 repair iterations. A scratch rebuild of the tree showed its cause: the lockup latch
  ``scan_lockup_3_1`` on the core_clk tree feeding a cfg_clk register's SI, timed against the
  functional clocks because the implementation mode leaves scan_en free, with the cfg_clk tree at 116
  to 251 ps and the core_clk tree at 305 to 639 ps. The chains were then ordered sample, core_clk,
  cfg_clk (each change of tree one that the functional constraints bound), the latches placed beside
  the next flop, and the latches' outputs cut from the functional clocks in ``impl.sdc`` (an
  exception to every SI pin made the timer stall for more than 15 minutes and was dropped).
- The third attempt's tree step started at -455.5 ps of setup on the TX FIFO's words and ended its
  setup repair at -156.6 ps (1,144 endpoints); hold repair then started at -306.4 ps at the TX FIFO's
  write-pointer synchronizer and stopped again::

      [INFO RSZ-0046] Found 4691 endpoints with hold violations.
          final |       0 |   10857 |            0 |    +0.5% | -150.564 | -9627.527 | u_tx_ingress/beat_data_reg[98]$_DFFE_PN_/D
      [ERROR RSZ-0060] Max buffer count reached.

  The core_clock tree had a path depth of 11 for its 5,402 sinks. The remaining misses are between
  the top's sample tree and its core_clk tree (the TX FIFO's words and pointers, timed on scan_clk
  through both trees in the implementation mode, and the input budgets of the TX stream), which the
  stock builder leaves hundreds of picoseconds apart.

What remains
------------

The plan's own tree: a trunk from the north entry to the die centre on the upper layers and an
H-tree to the partition columns and the top's register groups, balanced against the partitions'
internal insertion; the sample pair built as one matched tree; the window SRAMs hung on it; and the
top's sample-domain registers (TX FIFO and the sample mux's legs) kept near the sample entry. The stock
tree builder does not make it. The top has no routed database until then.
