23: both ECO rounds with repair margins, channel routes, clock-net splits and pin-swap tracking
===============================================================================================

Runs: ``make -o cavally_pim-final cavally_pim-eco NUM_CORES=12`` from run 19's routed database. The
first round ran with the ECO stage of commit bbf8ebe, except the handling of a pin without access
point, which was written after the round had read the stage (the round never met that error); after
it, the stage gained the pin-net tracking
and the list of nets to route again (below), and the second round ran with that (``make -o
cavally_pim-final -o cavally_pim-eco1 cavally_pim-eco NUM_CORES=12``). Sign-off, the kit's DRC deck
and the project's own checks then ran on the second round's layout (below).

.. image:: cavally_pim_run23_eco.png

The tools' own lines behind the figures below are in ``23_excerpts.txt``.

Changes against record 22
-------------------------

- Repeater chains of the scan-enable tree take, of three routes (x then y, y then x, and along the
  channel between the partition rows), the one with the fewest repeaters over a hard macro. The
  root net's chain to ``scan_en_tree_3_1_buf`` now runs 9 repeaters along the channel (y = 101 um)
  with none over a macro, where record 22's ran along x at y = 40 um through the bottom row.
- Clock nets with a register clock pin over 60 ps at the slow corner are split in two by location,
  the half farther from the buffer driven by a copy of the buffer fed from the same net. On run 19's
  database this takes three nets: ``clknet_leaf_21_core_clock_regs_c1`` (5 of 11 sinks),
  ``clknet_leaf_23_core_clock_regs_west`` (10 of 20) and ``clknet_3_5_0_sample_clock_regs_west``
  (3 of 6), the nets of record 22's five clock pins over 60 ps at TT.
- The first round repairs with margins for what the placement estimate misses after routing: 40 ps
  of setup (record 22: endpoints that its repair took to +0.3 ps ended at -36.3 ps; 215 endpoints of
  that layout lay under +40 ps) and 20% of slew (record 22's worst pin 347.7 ps against a repair to
  320 ps). The second round repairs with no margin against the first round's extraction.
- A round that changes no cell and no net routes nothing.
- On a pin without access point (``DRT-1231``) the stage moves only the new or resized cells beside
  that pin's cell 4 um away and routes again (at most three times), where record 22's fallback
  routed the nets of 272 neighbouring cells again.
- Pin swaps. The timing repair can swap the nets on a cell's commutative pins without resizing it;
  the stage routed again only the nets of new or resized cells, so a swapped pin kept its old wire.
  Comparing the first round's input and result (``scripts/eco_pin_nets.tcl``,
  ``scripts/eco_swapped_nets.py``) found three such cells (``u_basis_tx/_1382_``, ``_1388_``,
  ``_1439_``), four of whose six nets had no new or resized cell on them and so kept wires on the
  wrong pins. The stage now records every cell's nets by pin before the repair and routes again the
  nets that moved between the pins of a cell that kept its master; the second round also routes
  again the nets that the comparison lists (``ECO_REROUTE_FILE``). Record 22's first round had one
  pin swap and record 21's rounds were not checked for them.

First round
-----------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - before (flow constraints with the test-mode additions, run 19's extraction)
     - WNS -151.4 ps (as in records 20 and 22)
   * - edits
     - scan-enable tree of 340 buffers (99 of the repair's chain removed, 6,935 pins); 36 repeaters
       on 85 nets above the leaves, 1 of them over a macro (``scan_en_tree_3_0_buf``'s chain to the
       west region crosses the window SRAMs); 8 repeaters on each sample leg; 3 clock nets split;
       395 cells added
   * - estimate after the edits
     - WNS -98.4 ps, TNS -395.4 ps
   * - repair
     - slew (20% margin): 170 violations, 34 cells resized, 272 buffers in 155 nets; setup (40 ps
       margin): 155 endpoints, 9 buffers, 108 cells resized (101 of them to another threshold
       voltage), 3 pin swaps, worst slack +39.6 ps by the estimate, 1 endpoint left under the
       margin; hold (15 ps margin): 1,503 endpoints, 204 buffers; 1,843 new or resized cells, 3,074
       nets routed again
   * - detailed route
     - 20,513 violations after the first iteration, 677 after the 4th, 93 after the 9th, 0 after the
       17th (the last ones in the east region: end-of-line keep-out, shorts and spacing on
       ``u_rank`` nets); 1 h 47 min at 12 threads, 18.4 GB peak
   * - flow's final report (its extraction, slow)
     - WNS -12.68 ps, TNS -49.7 ps at 7 endpoints (``u_regs/lead[4]`` on cfg_clk to
       ``u_basis_tx/capture_index`` and ``source_data``); worst hold +4.3 ps (fast); slew over
       320 ps at 1 pin (``clk_leg_smp_d_eco_5_buf/A``, 321.9 ps); capacitance met; flow IR 1.69%
       (VDD) and 1.72% (VSS)

The first round's final report timed a layout in which three cells had their nets swapped on two
pins without the wires following (above), so its -12.68 ps is not a figure of a consistent layout.

The sample leg ``smp_d``'s repeater ``clk_leg_smp_d_eco_5_buf`` (and ``smp_w``'s too) stands where
record 22's stood: the leg's chain follows the old wire buffers' route, which runs from the north
strip straight down across ``u_part1`` at x = 401 um, so the legalizer put the 4th repeater on the
north strip (y = 199.5 um) and the 5th in the channel (y = 104.8 um), and the wire between them
goes round the partition. The leg chain does not yet take the route choice of the tree's chains
(along the north strip to the vertical channel at x = 329 um, then down).

Second round
------------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - nets to route again from the first round's pin swaps
     - 6 nets of 3 cells (``scripts/eco_swapped_nets.py`` on the first round's input and result)
   * - before (the first round's extraction)
     - WNS -12.68 ps, TNS -49.7 ps, worst hold +4.3 ps; slew over 320 ps at
       ``clk_leg_smp_d_eco_5_buf/A`` (321.9 ps), which the repair does not take since it is a clock
       net
   * - repair (no margin)
     - no slew or hold violation; setup 7 endpoints, ``makeBufferedNet failed`` for the drivers
       ``u_regs/lead[4]`` and ``u_basis_tx/rebuffer19167``, 2 pin swaps (the stage's tracking
       found both cells), +1.8 ps by its estimate; no cell new or resized, 6 nets routed again
   * - detailed route
     - 53 violations after the first iteration (the router's first pass over the whole die), 0
       after the 6th; 33 min at 12 threads, 18.1 GB peak
   * - flow's final report (its extraction, slow)
     - WNS -20.67 ps, TNS -122.6 ps, all on ``u_regs/lead[4]`` (cfg_clk) to
       ``u_basis_tx/capture_index`` and ``source_data``; slew over 320 ps at 1 pin
       (``clk_leg_smp_d_eco_5_buf/A``, 321.9 ps); capacitance met; flow IR 1.69% (VDD) and 1.72%
       (VSS)

The miss is one path family. ``u_regs/lead[4]`` sits in the east region with its clock at 541.7 ps
(cfg_clk's register tree); its inverter drives three BUFx16f wire buffers across the die to
``u_basis_tx`` in the channel at x = 455 um, with 140 to 251 ps of slew and 44 to 83 ps of wire
delay at each input, 417 ps from the inverter's output to ``rebuffer19167``'s input (the first
round's layout, its extraction), against one core_clk cycle for the cfg_clk to core_clk transfer. The repair's rebuffering fails on both drivers; a chain of
repeaters at shorter spacing along the channel, like the tree's, is the edit that this calls for.

Sign-off of the second round
----------------------------

``signoff run -j 6 signoff/cavally_pim.toml --only lock,design,size,logic,timing,layout,lvs,levels``
(the default variant, ``eco``; 82 minutes) and ``--only drc`` beside it, on the second round's
layout. The run's verdict, SIGNOFF FAIL, came only from the pending list's row for clock slew,
under which nothing failed any more; the row is gone, and the rest is open on the list's rows.

.. list-table::
   :header-rows: 1

   * - Item
     - Record 22 (first round)
     - Record 23 (second round)
   * - WIDE setup, SS
     - -36.3 ps at 15 of 15,748 endpoints
     - -20.7 ps at 18 (TNS -139.1 ps), all ``u_regs/lead[4]`` to ``u_basis_tx``
   * - DUAL setup, SS
     - -36.3 ps at 15
     - -20.7 ps at 10 (TNS -122.6 ps)
   * - SHIFT setup
     - met (+4,794.8 ps)
     - met (worst +399.3 ps in the SS report)
   * - hold, every mode and corner
     - met (+13.7 ps)
     - met (worst +5.5 ps, SHIFT at FF; WIDE and DUAL +10.0 ps at FF)
   * - slew over 320 ps, SS
     - 10 pins, worst 347.7 ps
     - 1 pin, ``clk_leg_smp_d_eco_5_buf/A`` 321.9 ps (every mode)
   * - capacitance
     - met
     - met
   * - clock slew over 60 ps (TT)
     - 5 pins, worst 77.7 ps
     - met: 45.6 ps at ``scan_lockup_0_0/CLK``, 0 of 6,980 pins over
   * - supply drop (the command's point load, the 'tool:' item)
     - not run
     - 3.03% (VDD), 3.10% (VSS), as on records 18 and 21
   * - LVS, equivalence, routing, power, parasitics, corners, crossings, macros, grid, structure
     - not run
     - pass
   * - constrained, sdc, exceptions
     - pass, pass, the 6 lines of the 'tool:' item
     - pass, pass, the same 6 lines
   * - the kit's DRC deck
     - not run (record 21's layout: 0)
     - 0 violations on 399 of 1,995 windows (130,452 markers in the 18 rules that stock blocks break
       too, not judged); 128 minutes at 4 jobs

Own checks on the second round
------------------------------

- Scan shift (``scripts/scan_shift.sh cavally_pim``): 36 chains, 64,439 flops, 10 lockup latches,
  every chain shifted, PASS.
- Mode switch on the netlist (``scripts/mode_switch.sh --top``): 8 runs in zero and unit delay, 80
  switches, every clock phase at least 1,017 ps, PASS.
- Partitions' supply drop at the top's feed points (``scripts/partition_drop.sh check``): 0.910%
  (VDD), 0.719% (VSS), PASS, as on record 21's layout.
- Clock figures (``MODES=WIDE scripts/clock_figures.sh check``), the top's own tree at SS with the
  flow's extraction: core_clk registers 580.5 ps with 102.7 ps skew (record 21: 572.8 and 94.8;
  own limits 325 and 40), cfg_clk 543.9 ps with 39.9 ps skew (41.8; 40, now met), sample registers
  behind the mux 675.2 ps (smp_w) and 677.4 ps (smp_d) with 74.8 ps skew (678.7 and 64.3; 400 and 40),
  the partitions' pins 324.9 ps (core_clk) and 308.6 ps (smp_w), the legs within 8.1 ps. The
  clock-net splits moved half of each net's sinks to a parallel buffer; the core_clk and sample skews
  grew by 7.9 and 10.5 ps, which the splits' buffers, placed by the legalizer away from the
  centroids that the edit chose, may explain; not traced. Flat, WIDE (the same
  script, both netlists and each copy's extraction): setup core_clk -20.7 ps (TNS -122.6 ps), the same
  paths; bounded paths met (+25.5 ps; record 21: -1,126.3 ps); flat insertions met (core_clk
  580.5 ps, cfg_clk 543.9 ps, sample 675.2 and 677.4 ps); core_clk skew across the block 102.7 ps
  against 100 ps, now missed (record 21: 94.8 ps); sample skew across the block 183.6 ps (smp_w) and
  174.7 ps (smp_d); each partition's skews and the legs met; hold smp_w -34.1 ps at 923 of 19,026
  endpoints at FF (record 21: -28.5 ps at 418), other clocks met. DUAL and SHIFT were not run
  flat.

Next
----

- Bound the wire length in the first round's slew repair (``repair_design -max_wire_length``), so
  that the cfg-to-basis wires, and the 117 other nets with a load over 150 um from its driver in
  this layout, get repeaters at shorter spacing; the repair's rebuffering fails on them.
- Give the sample legs' chains the tree chains' route choice: tried as an edit on run 19's database
  only (not routed), it puts both legs' eight repeaters along the north strip and down the vertical
  channel at x = 329 um, none over a macro.
- Then both rounds again from run 19, sign-off, DRC and the own checks.
