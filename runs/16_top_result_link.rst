16: the top routed with the result link
=======================================

Run: ``make cavally_pim-final`` in a build folder of its own, on the RTL and flow of commit 60dc825
(the result link of b72e4fa), with the partition's views written from run 15's tree-step database
(``PART_VIEW_SOURCE=4_cts``, one session a corner), 4 threads through placement and 6 from the tree
on. Sign-off read run 15's final views. The congestion of the placed database came from ``make
cavally_pim-congestion``.

Change
------

Run 13's global routing did not converge because the results of all eight partitions (312 nets)
ran along the channel between the rows to the ranking unit in the east region. The burst trackers
now stay out of the east region, and each sends one entry per burst to the table over 9 wires (a
valid and 8 data bits, five beats). Counted on the placed database, signal nets crossing a vertical
line through the die:

.. list-table::
   :header-rows: 1

   * - x (um)
     - 300
     - 517 (C)
     - 700
     - 800
     - 880
   * - run 13
     - 275
     - 433
     - 518
     - 468
     - 570
   * - run 16
     - 227
     - 318
     - 397
     - 350
     - 314

The channel holds about 525 east-west tracks.

What it gave
------------

The placed database's trial global route (5 iterations) left a total overflow of 1,289, nearly all
of it on the sample clock nets, which are still ideal before the tree, and on one reset net crossing a
partition. After the tree the flow's global route converged, the first time for the top::

    [INFO GRT-0096] Final congestion report:
    Total          7787420        940704           12.08%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 633025 um

Gcells over capacity in the iteration reports: 7,499 at iteration 5, 30 at 10, 13 at 15, 1 at 20.

Timing through the flow (slow corner, flow constraints):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup
     - Hold
   * - tree step, before repair
     - -101.8 ps, 294 endpoints (register read data and ALARM in the east region)
     - 3,448 endpoints
   * - tree step, after repair
     - +0.1 ps
     - +15.0 ps, 4,481 buffers
   * - global route, after repair
     - -154.8 ps, 5 endpoints
     - +15.0 ps, 705 more buffers

After global routing five endpoints still failed setup, all on paths across the whole die::

    u_status/uncorrectable_arrived[1]$_SDFF_PN0_/D   -157.01 (VIOLATED)
    u_status/uncorrectable_arrived[2]$_SDFF_PN0_/D   -138.35 (VIOLATED)
    u_status/corrected_arrived[2]$_SDFF_PN0_/D        -82.36 (VIOLATED)
    u_status/corrected_arrived[0]$_SDFF_PN0_/D        -75.38 (VIOLATED)
    u_basis_tx/capture_index[14]$_DFFE_PP_/D          -10.33 (VIOLATED)

The window's ECC counts left the decoders through three gates and crossed about 750 um to the
status counters in the east region in one core cycle, launched from a register on a late leaf
(clkbuf_leaf_59_core_clock_regs_west, 114.8 ps on its own) and captured 138 ps earlier in the east.
The window now registers the counts beside the decoders (commit 474cded), as every other status
event is sent. That change came after this run and is not in its layout.

Clock figures at global route
-----------------------------

``scripts/clock_tree.tcl`` on the global-route database with the router's parasitic estimate
(``PARASITICS=global_route``, a mode added for this), WIDE constraints, run 15's final partition
views:

.. list-table::
   :header-rows: 1

   * - Figure (own target)
     - SS
     - FF
   * - core_clk at the partitions' pins (325 ps)
     - 392.3 ps, fail
     - 251.9 ps
   * - the top's core_clk registers, latest (595 ps flat)
     - 684.8 ps, fail
     - 457.9 ps
   * - the top's core_clk skew (40 ps)
     - 116.0 ps, fail
     - 106.0 ps, fail
   * - cfg_clk registers, latest, skew
     - 604.3 ps (fail), 6.0 ps
     - 399.4 ps, 28.5 ps
   * - sample registers behind the top's mux, latest, skew
     - 703.1 ps, 47.9 ps
     - 452.4 ps, 22.6 ps
   * - sample clocks at the partitions' pins (400 ps)
     - 331.3 ps
     - 226.3 ps
   * - smp_w against smp_d (40 ps)
     - 5.8 ps
     - 5.4 ps

The tree step balanced every root to 575 ps on placement parasitics. Two causes stand out on the
latest paths. The core_clk test mux (``u_core_clk_mux``, an AO21x2) drives the four trunks' first
buffers itself, 33 fF at a 182 ps slew and 86.7 ps through the mux, which every core_clk register
and partition pin pays. And the stock builder's tree under the channel root (``core_clock_regs``,
every register between the west and the east region) forms leaves across partition columns:
``clkbuf_leaf_88_core_clock_regs`` stands at x = 645.8 um between the rows and drives basis-tree
registers of column 2 at x = 520 um, tracker 6's registers at x = 707 um and a dummy load
(CKINVDCx20), so its far registers come about 96 ps after those of a short leaf of the same stage.
``clkbuf_leaf_59_core_clock_regs_west``, which drives the window decoder's registers, is compact but
also carries a dummy load (BUFx8) and takes 114.8 ps.
The next run needs a strong buffer at each test mux's output and a root a partition column for
the channel's registers, so that no leaf spans two columns.

Trial of the clock fixes
------------------------

On this run's placed database, the tree step alone (no timing repair, in a build folder of its own)
with three changes to the clock plan: a BUFx16f beside each test mux drives its trunks, the top's
registers between the west and the east region hang on one root a partition column instead of one at
C, and the sample roots are padded to the latest of them. ``scripts/clock_tree.tcl`` with placement
parasitics, WIDE constraints, run 15's final partition views, against this run's tree-step database:

.. list-table::
   :header-rows: 1

   * - Figure (own target)
     - run 16, SS
     - trial, SS
     - trial, FF
   * - core_clk at the partitions' pins (325 ps)
     - 356.5 ps
     - 317.7 ps
     - 210.7 ps
   * - the top's core_clk registers, latest
     - 625.7 ps
     - 552.0 ps
     - 380.9 ps
   * - the top's core_clk skew (40 ps)
     - 84.8 ps
     - 72.7 ps
     - 67.9 ps
   * - cfg_clk registers, latest, skew
     - 592.8 ps, 23.0 ps
     - 519.3 ps, 6.8 ps
     - 346.1 ps, 18.6 ps
   * - sample registers behind the top's mux, latest, skew
     - 677.7 ps, 38.7 ps
     - 659.4 ps, 38.7 ps
     - 452.1 ps, 52.1 ps

The balance step now aims at 515.2 ps for the partitions' registers (575.2 ps in this run). A first
trial without the sample padding skewed the sample registers by 60.0 ps at SS, because two roots of a
single register each came 35 ps early; a second one that merged such registers into the largest
region instead hung two cfg_clk registers of column 1 on the east tree and skewed cfg_clk by 59.9 ps
at FF. The top's core_clk skew is still over its own 40 ps, and the routed figures are not measured.

Detailed routing
----------------

Detailed routing on the converged global route took 2 h 19 min at 6 threads beside other runs and
ended clean, 544,460 um of wire::

    violations by iteration: 22,040  4,468  3,911  367  36  16  16  0

The flow's next step then stopped: the RTL had changed since synthesis (the ECC register above), so
the stock flow began to synthesize the top again and failed on the netlist's signed ports, which the
project's synthesis target mends. The fill and final report were then run by hand on the routed
database (the stock flow's ``do-finish``), with run 16's own synthesized netlist put back. Its report,
with parasitics extracted by the flow at the slow corner and the flow's constraints::

    finish report_wns     wns max -148.26
    finish report_tns     tns max -17006.77
    IR drop (the flow's own estimate, top grid only): VDD 1.66 %, VSS 1.86 %

No GDS was written and no sign-off run of the top was made, so these are the flow's figures, not
the sign-off's. The setup misses grew from 5 endpoints at global route to a TNS of -17.0 ns with
extracted parasitics; those paths have not been read yet.
