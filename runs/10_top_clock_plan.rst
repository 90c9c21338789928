10: the top's trees built to the plan, and its first global route
==================================================================

Run: ``make cavally_pim-cts``, then ``make cavally_pim-final`` stopped in global routing, 8 threads,
with the partition's views of run 07. The flow is that of this record's commit except that all 201
cells of the sample mux moved to the sample clock pins (run 11 moves only its clock path). Four
scratch sessions of the tree step came first (``clock_tree_synthesis`` on the placed database, the
balance, then ``report_clock_latency`` style measurements of the mean rising arrival at the slow
corner with placement parasitics; "registers" are the top's own flops).

RTL change
----------

The partitions' core_clk pins now take the top's core_clk test mux output (``core_clock``) instead of
the core_clk port. On the port's net they formed a tree of their own ahead of the mux, and the stock
builder balanced them among themselves only (run 06: pins at 122 to 228 ps, the top's registers up to
641 ps). In test mode each partition's own test mux still selects its scan_clk pin. The top bench
passed (19 of 19) on the changed RTL.

Scratch sessions
----------------

.. list-table::
   :header-rows: 1

   * - Session
     - What changed
     - Measured (ps, slow corner)
     - What it showed
   * - a
     - stock builder, partitions behind the mux
     - core registers mean 681.7; partitions' core_clk pins 436 to 570; smp_w pins 638 to 735, smp_d
       pins 792 to 883; sample registers mean 1,227
     - ``repair_clock_nets`` had left ``wire`` buffers on the port nets; the sample mux's clock gate sat
       at a leaf of the smp_w tree (410 ps); the builder moved and cloned the test muxes
   * - b
     - the plan's trunks and H-trees by script, the test muxes at C, ``-clk_nets`` for the top's
       register nets
     - partitions' core_clk pins 335.6 to 338.2, smp_w 322.8 to 326.9, smp_d 320.8 to 323.6; core
       registers mean 552; sample registers mean 2,281
     - the builder moved the sample test mux 450 um west, cloned it and left the clone's 1,049 sinks
       without a tree
   * - c
     - a root buffer after each test mux
     - sample registers mean 1,294
     - the builder moved and cloned that root buffer in the same way
   * - d
     - the sample registers' root among them in the west region, at the end of a trunk from C
     - core registers 531 to 602 (one at 681), mean 553; partitions' registers (pin plus 214.4 ps of
       internal insertion) 552; cfg registers 541 to 579; sample registers 634 to 688; in test mode the
       partitions' scan_clk pins 514 against their core_clk pins 510
     - the trees meet; 24 padding buffers

The tree step
-------------

The flow's tree step then ran with the script of session d (``flow/cavally_pim/clock_plan.tcl`` and
``clock_balance.tcl``)::

    clock balance: 24 buffers; core_clk registers 552.7, partitions' registers 551.6, cfg_clk registers 550.1, sample registers 648.7 ps
    [INFO RSZ-0094] Found 161 endpoints with setup violations.
        final |       1 |      19 |        2 |      0 |     3 |    +0.0% |    1.642 |    -5889.6 |        0.0 |      0 | u_regs/p0\[11\]$_SDFFE_PN0P_/D
    [INFO RSZ-0046] Found 2989 endpoints with hold violations.
        final |       0 |    3811 |            0 |    +0.2% |  15.005 |   0.000 | u_window/memory_address[8]$_DFFE_PP_/SI

Run 06's tree step had stopped with 10,857 hold buffers and -150.6 ps; this one needed 3,811 and met
its margin. Two faults of the flow's constraints showed on the way:

- The stage's written SDC names the -reference_pin registers of the port budgets without escaping
  their brackets (``storage[2][29]``), so the next stage found no pin and timed the ports with no
  clock latency (its report read -558 ps of hold on the TX inputs). ``scripts/escape_reference_pins.py``
  now escapes them after each stage.
- The stream inputs, timed against smp_w, reached the TX FIFO through the smp_d leg under the
  hand-over bound between the two sample clocks (-114 ps). No mode has that path; ``impl.sdc`` now
  cuts it, with its reason.

On the tree step's database with its written (escaped) constraints and placement parasitics, both
corners loaded: setup -19.3 ps (``u_regs/s_axil_rdata[15]``), hold -68.1 ps (TX FIFO pointer
synchronizer), left to the global-route repair. Mean and maximum rising arrival: the top's core_clk
registers about 619 and up to 721 ps, the partitions' core_clk pins 366.1 to 370.7 ps (plus 214.4 ps
inside), smp_w pins 380.3 to 388.4 ps, smp_d pins 381.2 to 387.6 ps, cfg_clk registers 563 to 626 ps,
sample registers up to 832 ps. The top's own registers are thus over the flat insertion targets
(595 ps core, 700 ps sample); the leg match at the partitions' pins is within 2 ps.

Global route
------------

Global routing did not converge and was stopped after 18 of its 30 extra iterations. The congestion
reports (``-congestion_report_iter_step 5``)::

    iteration  5: 15,919 congested gcells, total overflow 18,600
    iteration 10: 18,259 congested gcells, total overflow 23,448
    iteration 15: 19,217 congested gcells, total overflow 23,187

The congested gcells lie at the edges of the north partitions between x = 330 and 600 um, next to the
channel between the rows, around the centre and the mouth (y = 100 to 120 um); the nets are hold and
repair buffers' nets, ``u_regs``, ``u_rank`` and ``u_basis_tx``. The placement (picture
``cavally_pim_run10_cts.png``, results logic in pink) held 220 to 260 um2 of cells in each 50 um
stretch of the 12 um channel from x = 300 to 600 um (about 40% of it) and 900 um2 in the vertical
channels, while the east region held 27 um2. Over the partitions the top has only M7, which runs
north-south, so every east-west net shares the channel and the two 5 um strips.
