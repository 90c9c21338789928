13: the top with its ranking unit in an east region
====================================================

Run: ``make cavally_pim-final`` with 8 threads, stopped in global routing at the tenth extra
iteration, on the flow of commit 4591a63, with the partition views of run 12 (``6_final``, one
session a corner). ``make cavally_pim-congestion`` read the placed database. Two trial runs in a
separate build folder came first, with views from the partition's tree step.

Changes
-------

- The die is 24 um wider (942.7 um): the east region (48 um) holds ``rank``, ``regs`` and
  ``status`` in a band 46 um wide and 98.6 um high at half density about the channel between the
  rows. The cells move there after the first global placement, before the scan chains are
  stitched, and back to the same places after the second (``flow/cavally_pim/east_region.tcl``).
- The top's registers of each clock hang on one root a region, at C or at the end of a trunk from C
  in the west and the east region, and every root is padded to the latest.

Trials that failed
------------------

- A fence (``dbRegion``, EXCLUSIVE) from global placement on: the fenced cells stayed at 214%
  overflow and global placement stopped with GPL-0307.
- The fence made after global placement: legalization could not place fenced cells at the fence's
  corners (DPL-0017).
- The cells spread over the whole height of the east region, with the timing-driven placement's
  buffers left where the cells had been: setup -2.2 ns, and global routing overflowed over the last
  partition column (total 20,821 after 5 iterations), because repair buffers between the region's
  ends and the channel were legalized into the 5 um strips. The band about the channel and the removal
  of those buffers came from this.

What it gave
------------

.. list-table::
   :header-rows: 1

   * - Figure (tree step, slow corner, placement parasitics)
     - Run 10
     - Run 13
   * - core_clk registers, mean per root
     - 552.7 ps (one root)
     - 577.0 (west), 574.7 (channels), 585.4 (east)
   * - the partitions' registers (pins + 222.7 ps inside)
     - 551.6 ps
     - 579.4 ps
   * - cfg_clk registers
     - 550.1 ps
     - 575.9 (channels), 579.7 (east)
   * - sample registers, functional
     - 648.7 ps
     - 661.0 (west), 673.0 (channels)
   * - padding buffers
     - 24
     - 82
   * - setup after the tree step's repair
     - +1.6 ps
     - -26.9 ps (3 endpoints)
   * - hold buffers, hold after repair
     - 3,811, +15.0 ps
     - 4,164, +15.0 ps

Global routing, total overflow::

    run 10, density 0.60, rank in the channel:   18,600 (iteration 5), 23,448 (10), 23,187 (15)
    run 13, east region:                         12,233 (iteration 5), 13,592 (10)

It does not converge, so it was stopped. At the tenth iteration 9,060 of the overflow lie on gcells without capacity, over
the partitions of columns 2 and 3 (x = 600 to 900 um), and most nets in it are the basis tree's, the
results (``res_energy``, ``res_tag``), the status counters' and the register file's.

Diagnosis
---------

Over a partition the top has only M7, which runs north-south, so every east-west net of the top
runs in the 12 um channel or in a 5 um strip. The report gives each channel gcell a horizontal
capacity of about 25 tracks, about 525 over the channel's height. Counted on the placed database,
signal nets crossing a vertical line at x:

.. list-table::
   :header-rows: 1

   * - x (um)
     - 300
     - 517 (C)
     - 700
     - 800
     - 880
   * - nets
     - 275
     - 433
     - 518
     - 468
     - 570

The plan expected about 270. The results of all eight partitions (320 nets) now run to the east end,
beside the basis bus, the status and configuration nets and the 64 scan nets of the partitions, so
the channel is short of tracks near its east end whatever the ranking unit's place. The next change
must cut the nets that run along the channel: each partition's burst tracker can stand at its own
column and send its one write per burst (39 bits, at most once every 16 cycles) over a few wires, or
the strips can be widened to carry part of the east-west nets.

Found on the tree-step database
-------------------------------

A first ``signoff run --only crossings`` on this run's ``4_cts.odb`` (a draft of the top's crossing
list) stopped in Yosys: the clock plan named each of its buffers and the buffer's output net alike
(``cfg_clock_regs``), which a Verilog netlist cannot hold. The plan's buffers now take a ``_buf``
suffix; the draft ran on a copy of this database with its 251 such instances renamed.

With ``related_clocks`` for cfg_clk and core_clk and twelve ``[[crossing]]`` entries in
``signoff/cavally_pim.toml``, ``signoff run --only crossings`` on that copy passed all 16 items
(the further item failed only because the pending row for the check had nothing under it). The
entries for the partitions' stream pins in SHIFT and for ``scan_out`` in the functional modes are
taken on their reasons; the names of the chains' last registers in the ``scan_out`` entry follow the
placement and must be renewed when the chains change.
