24: both levels rebuilt on a new machine; the top's clock plan and balance reworked
==================================================================================

The build folder of records 15 to 23 was lost with its machine, so both levels were built again
from an empty folder. The tools' own lines behind the figures below are in ``24_excerpts.txt``.

Partition
---------

Run: ``make pim_part-final`` at the Makefile's 8 threads, then ``make pim_part-abstract
PART_VIEW_SOURCE=6_final`` (one session a corner), from commit 2116db3, whose partition flow is
that of run 14. The flow took 68 minutes (38 of them in detailed routing) and the
views 2 minutes. ``signoff run -j 4 signoff/pim_part.toml`` then took 22 minutes::

    figures: bench_chain_update_cycles=515 bench_mac_units=1 synth_cells=48921 die_area_um2=16095
    core_area_um2=15505 cell_area_um2=6968.9 wire_length_um=2.725e+05 power_mw=62.502 period_ns=1.0172
    setup_slack_ns=0.040893 hold_slack_ns=0.00893 timed_endpoints=51832 exceptions=31
    excepted_endpoints=858 max_delays_ns=9.0863
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS pim_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Every figure equals runs 14 and 15, and the record check against ``runs/signoff.csv`` passed, so
the partition rebuilds to the same result on another machine at the same thread count. The own
scan shift simulation of the routed partition passes (``SCAN_SHIFT PASS pim_part``). The views'
internal clock tree paths, which the top's balance reads: core_clk 147.2 to 198.9 ps, smp_w 162.1
to 199.6 ps, smp_d 162.2 to 202.5 ps (slow view).

Top: trials at the tree step
----------------------------

Record 23's flat figures put the sample clocks' skew across the block at 183.6 ps and core_clk's at
102.7 ps against 100 ps. Before the top's own run, the tree step ran in trial variants on the top's
placement with views written from the partition's database after its tree (its internal paths
there: core_clk 158.0 to 219.0 ps, smp_w 176.0 to 215.8 ps, smp_d 176.9 to 218.8 ps, some 14 ps
later than the routed partition's). The figures below are the project's clock check
(``scripts/clock_tree.tcl``, placement estimate with clock wires on M5, slow corner) on each trial's
tree-step database. The block's skew is not a flat timing run here: it is the span from the
earliest to the latest of the top's registers and the partitions' registers, the latter taken as
the partitions' pin arrivals plus the views' shortest and longest internal paths.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Top's core_clk registers (ps)
     - Partitions' core_clk pins (ps)
     - core_clk across the block (ps)
     - Top's sample registers (ps)
     - Partitions' sample pins (ps)
     - Sample across the block (ps)
   * - 1
     - clock plan and balance of record 23 (partitions aimed by their longest path), partitions'
       sample pins padded up to 380 ps, shift balance on the sample test mux's own scan_clk buffer
     - 506.8 to 577.2
     - 313.5 to 316.1
     - 105.7
     - 618.9 to 690.8
     - 378.6 to 381.9
     - 136.2
   * - 2
     - partitions aimed by the middle of their shortest and longest path, sample pins up to 390 ps
     - 475.8 to 546.1
     - 313.5 to 316.1
     - 74.6
     - 618.9 to 691.2
     - 393.3 to 396.6
     - 121.9
   * - a
     - 2, with sink clusters of at most 15 sinks and 25 um
     - 476.8 to 549.5
     - 313.5 to 316.1
     - 78.0
     - 624.9 to 714.3
     - 393.3 to 396.6
     - 145.0
   * - b
     - 2, with the tree builder on BUFx12f alone
     - 466.7 to 536.7
     - 313.5 to 316.1
     - 70.0
     - 604.1 to 678.3
     - 393.3 to 396.6
     - 109.0
   * - c
     - b, with the plan's repeaters at most 100 um apart instead of 60
     - 451.9 to 522.1
     - 292.3 to 294.7
     - 71.8
     - 571.5 to 645.3
     - 390.0 to 393.6
     - 79.3

What the trials showed:

- The top's sample registers (1,049 of them on the west root, the TX FIFO) hang behind a trunk from
  the die centre that took 282 ps in ten stages of 48 um (about 28 ps a stage) in trial 1; the
  west tree's spread of about 72 ps came mostly from one BUFx8 at the tree's third level that drove
  ten leaf buffers at 72 ps of slew, one of them 48 um away (679 ps where its neighbours had 621 to
  638 ps).
- Aiming the partitions by their longest internal path put the partitions' span below the top's
  mean; the middle of the span took core_clk's span across the block from about 106 to 75 ps.
- Tighter sink clusters (a) made the sample tree worse. BUFx12f alone (b) took every tree 9 to
  15 ps earlier than trial 2 at the same skew. Repeaters 100 um apart (c) took the sample registers
  33 ps and the core_clk registers 15 ps earlier than trial b (47 and 24 ps earlier than trial 2); no trunk pin came among the clock pins over 46 ps of slew
  at the slow corner (the worst clock pins are the legs' own registers at 185 ps, which the ECO's
  leg chains repair, a lockup latch at 170.7 ps, and the window SRAMs' clock pins at 74 to 111 ps,
  on leaf nets).
- In SHIFT the top's sample registers already came after its core_clk registers (763.0 against
  725.1 ps in trial 1), so the shift balance's buffer on the sample test mux's scan_clk input took
  no padding.

Changes taken into the top's flow: the balance's middle aim and sample pin padding (8ed2a31), BUFx12f
alone (6605b2b) and 100 um repeaters (12bde25).

ECO edits on the tree step
--------------------------

The ECO edits (``flow/cavally_pim/eco_edit.tcl``) ran on trial c's tree-step database, without
repair or routing, to try the new route choice and clock-net split before a routed database
exists:

- scan-enable tree of 340 buffers (93 of the repair's buffers removed, 6,935 pins), 36 repeaters on
  85 nets above the leaves, one of them over a macro (``scan_en_tree_3_0`` to
  ``scan_en_tree_2_1_buf``);
- each sample leg: 2 wire buffers replaced by 8 repeaters over 311.5 um (smp_w) and 315.2 um
  (smp_d), none over a macro (record 23: the smp_d leg's 5th repeater had fallen on ``u_part1``);
- clock nets over 60 ps at a register clock pin: ``clknet_leaf_20_core_clock_regs_west`` (67.6 ps),
  and the lockup latch ``scan_lockup_0_0``'s net (170.7 ps), which a BUFx16f clock wire buffer of
  the tree builder drives. The split first stopped there (the stage knew only the builder's
  listed buffers); with BUFx16f admitted, an even split by count put the latch with two of the
  five leaf buffers on the net and their copy of the buffer 68 um from the latch, and the split by
  location (two groups seeded at the farthest sink) gives the latch a copy of its own, halfway to
  it; afterwards the worst register clock pin is 56.4 ps (slow, estimate).

Top: routed with the new clock plan
-----------------------------------

Run: ``make cavally_pim-final`` at the Makefile's 8 threads on commit 12bde25 (the first start, on
6605b2b with repeaters 60 um apart, was stopped in global routing once trial c had run; its tree
step is kept aside), with the partition's final views of this record.

.. image:: cavally_pim_run24_routed.png

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - tree step (placement estimate)
     - balance: 91 buffers; the top's core_clk registers 464.3 ps, the partitions' registers 463.4 ps
       (pins plus 173.1 ps, the middle of 147.2 and 198.9 ps), cfg_clk 466.3 ps, the top's sample
       registers 609.9 ps, the partitions' sample pins padded to 390 ps; repair: 4,456 hold buffers.
       The project's clock check on this database (estimate, slow): the top's core_clk registers
       439.4 to 501.4 ps, the partitions' core_clk pins 290.1 to 291.7 ps, the top's sample
       registers 582.2 to 636.4 ps, the partitions' sample pins 390.4 to 393.6 ps; across the block
       about 64 ps (core_clk) and 84 ps (sample) by the views' internal paths
   * - global route
     - 0 overflow, 616,350 um; setup at 1,844 endpoints before repair, +2.2 ps after it by the
       estimate; 556 hold buffers
   * - detailed route
     - 21,443 violations after the first iteration, 0 after the 12th; 1 h 10 min at 8 threads,
       15.1 GB peak
   * - flow's final report (its extraction, slow)
     - WNS -312.4 ps, TNS -129.3 ns, on the scan-enable chain of the placement's repair (SHIFT
       paths captured on scan_clk; the ECO's scan-enable tree replaces that chain), worst hold
       -16.1 ps; slew 547 ps at the TX FIFO's scan-enable pins; flow IR 1.63% (VDD) and 1.71% (VSS);
       61,218 cells, 7,484.7 um2 of standard cells; run 19 on the old plan: WNS -151.4 ps on the
       same chain

The project's clock check on the routed database (``scripts/clock_figures.sh check`` with the top's
files named by ``TOP_NETLIST``, ``TOP_SPEF`` and ``TOP_DATABASE``, WIDE, the flow's extraction, slow):

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Tree-step estimate
     - Routed
   * - the top's core_clk registers
     - 325 ps and 40 ps skew (own share)
     - 439.4 to 501.4 ps
     - 446.1 to 540.6 ps (94.4 ps)
   * - core_clk at the partitions' pins
     - 325 ps
     - 290.1 to 291.7 ps
     - 285.6 to 322.3 ps
   * - cfg_clk registers
     - 595 ps and 40 ps skew
     - 464.4 to 469.1 ps
     - 448.1 to 497.6 ps (49.5 ps)
   * - the top's sample registers behind the mux
     - 400 ps and 40 ps skew (own share)
     - 582.5 to 636.4 ps
     - 550.6 to 624.6 ps (68.0 ps)
   * - smp_w, smp_d at the partitions' pins
     - 400 ps
     - 390.4 to 393.6 ps
     - 335.0 to 366.1 ps (smp_w), 359.8 to 389.1 ps (smp_d)
   * - leg match
     - 40 ps
     - 2.7 ps
     - 30.3 ps, at ``u_part2`` (smp_w 339.1 ps, smp_d 369.4 ps)

The trees that the estimate had balanced to a few ps came apart in routing. The partitions'
core_clk pins arrive by column: 285.6 ps (column 0), 304 ps (1), 322 ps (2 and 3), where the
estimate had them within 1.6 ps; the smp_w and smp_d trees, built with the same buffers at the same
points, reach each partition 9 to 30 ps apart; the top's regions' core_clk registers, within 10 ps
of each other by the estimate, have routed means of 463.7 ps (west), 484.3, 491.5, 483.2 and
494.3 ps (columns 0 to 3) and 526.9 ps (east), and within one region they spread up to 62 ps (west).
The estimate takes every clock wire at M5's resistance, while the router puts the clock nets on any
of M4 to M7 (the platform's clock layers). Reading the routed wires of the plan's nets (an odb
script over the final database, lengths by layer) shows it: the core_clk H-tree's west branch
``clk_core_parts_w_1`` runs 96 um on M6, its east twin ``clk_core_parts_e_1`` 94 um on M4, which
matches the partitions' pins arriving earlier in the west columns; the sample strip trees run on M4
throughout (``clk_smp_w_parts_n_1`` and ``clk_smp_d_parts_n_1`` 190 um each). Each branching net of
the H-trees is driven by one BUFx12f over about 190 um, both ways from its buffer. Why smp_w and
smp_d reach one partition up to 30 ps apart on trees routed on the same layer was not traced. Record 19's routed figures on the old
plan give only the latest pin (324.2 ps), so this run does not show whether 60 um repeaters came
apart less.

Flat timing across the hierarchy (the same run of ``scripts/clock_figures.sh``, which runs
``scripts/flat_timing.tcl`` on both netlists with the top's flow extraction and the partition's, WIDE,
slow), on this routed layout before any ECO round:

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Record 23 (after both ECO rounds, old plan)
     - Record 24 (before the ECO rounds)
   * - core_clk insertion, skew across the block
     - 595 ps, 100 ps
     - 580.5 ps, 102.7 ps
     - 540.6 ps, 94.4 ps (the top's own registers give both ends)
   * - cfg_clk insertion, skew across the block
     - 595 ps, 100 ps
     - 543.9 ps, 39.9 ps
     - 497.6 ps, 49.5 ps
   * - smp_w behind the muxes, skew across the block
     - 700 ps, 100 ps
     - 675.2 ps, 183.6 ps
     - 618.5 ps, 78.4 ps (the partitions' registers from 540.1 ps)
   * - smp_d behind the muxes, skew across the block
     - 700 ps, 100 ps
     - 677.4 ps, 174.7 ps
     - 624.6 ps, 68.0 ps
   * - leg match
     - 40 ps
     - 11.2 ps
     - 33.4 ps (``u_part2``'s RX FIFO)
   * - setup
     - 0
     - core_clk -20.7 ps
     - core_clk -51.8 ps at 16 endpoints, cfg_clk -17.2 ps at 2, bounded paths -594.5 ps at 5 (the
       layout before the ECO rounds, whose scan-enable tree and repair take these up)
   * - hold, fast corner
     - 0
     - smp_w -34.1 ps at 923 of 19,026 endpoints, other clocks met
     - smp_w -16.5 ps at 207, core_clk -15.7 ps at 49 (the flow's own report: -16.1 ps; before the
       ECO rounds' hold repair), cfg_clk and smp_d met
   * - skews across the block, fast corner
     - 100 ps
     - core_clk 95.0 ps, smp_w 145.5 ps, smp_d 137.9 ps
     - core_clk 98.8 ps, cfg_clk 73.2 ps, smp_w 90.0 ps, smp_d 72.2 ps

So on the routed layout the sample skew across the block and core_clk's are met by flat timing at
both corners, where record 23's missed, and every insertion falls (core_clk by 40 ps, sample by
57 ps at the slow corner); core_clk's fast-corner skew (98.8 ps) and the leg match (33.4 ps) have
little margin left. The flat smp_w hold misses were not traced. The partitions' own skews are unchanged (43.6 ps core_clk,
7.9 ps sample).

What this calls for is a balance against the extraction after routing, in the ECO round that reads
the routed arrivals. The ECO edits now pad the partitions' clock pins (``eco_pin_balance``): in each
group (the eight core_clk pins; the sixteen smp_w and smp_d pins together, so that the legs match)
every pin a whole step or more before the group's latest gets that many BUFx4f at the pin, with the
step taken as 16 ps. In an edit trial on this routed layout with its extraction (``read_spef`` for
both corners, the edits, the new nets estimated, no repair or routing), it added 6 buffers on
core_clk and 24 on the sample pins, and took the core_clk pins from 285.6 to 322.3 ps to 317.1 to
322.3 ps and the sample pins from 335.0 to 389.1 ps to 373.9 to 392.3 ps, with each partition's
smp_w and smp_d within 16.4 ps (30.3 ps before). A buffer added 15.7 to 17.0 ps there; a first
version that rounded to the nearest step took a pin to 399.8 ps, against the top's 400 ps share, so
each pin now takes only whole steps. The top's own roots are not padded: their routed means (463.7
to 526.9 ps) would come up to the east root's, which raises every insertion, while most of the top's
own skew lies inside a root (62 ps in the west one), so that alone would not meet its 40 ps.

First ECO round on the new layout
---------------------------------

Run: ``make -o cavally_pim-final cavally_pim-eco1`` (12 threads) on the routed layout above, with the
ECO stage of commit f0e25e7: the edits as tried on the tree step, without the partitions' pin
balance (committed after the round had read the edits), and the first round's 150 um wire bound.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - before (flow constraints with the test-mode additions, the flow's extraction)
     - WNS -312.4 ps, TNS -129.3 ns, worst hold -15.7 ps
   * - edits
     - scan-enable tree of 340 buffers (99 of the repair's chain removed, 6,935 pins), 36 repeaters
       on 85 nets above the leaves (the root's chain to ``scan_en_tree_3_0_buf`` with one repeater
       over a macro, as in record 23); 8 repeaters on each sample leg over 307.2 and 310.5 um, none
       over a macro; 3 clock nets split by location (``clknet_leaf_21_core_clock_regs_c1`` 2 of 11
       sinks, ``clknet_leaf_23_core_clock_regs_west`` 1 of 20, ``clknet_3_5_0_sample_clock_regs_west``
       1 of 6); 395 cells added; WNS -51.8 ps, TNS -367.8 ps by the estimate after the edits
   * - repair
     - slew (20% margin) and wires over 150 um (``RSZ-0065``: below the 151 um of least delay):
       173 slew violations and 117 long wires, 350 buffers in 232 nets, 37 cells resized; setup
       (40 ps margin): 154 endpoints, 13 buffers, 83 resized, 8 pin swaps, +33.2 ps by the estimate
       with 3 endpoints under the margin (``RSZ-0062``); hold: 840 endpoints, 147 buffers; 1,627 new
       or resized cells, 2,709 nets routed again. The stage's count of cells that kept their master
       with nets on other pins (2,244) counts every load that a new buffer took over, not only
       swaps
   * - detailed route
     - 21,278 violations after the first iteration, 569 after the 4th, 54 after the 10th, 0 after
       the 20th; about 50 minutes at 12 threads
   * - flow's final report (its extraction, slow)
     - WNS -30.8 ps, TNS -38.4 ps at 2 endpoints; worst hold -2.0 ps at 1; no slew or capacitance
       violation; flow IR 1.80% (VDD) and 1.88% (VSS); 62,619 cells, 7,649.5 um2 of standard cells

The setup miss is record 23's path family again: ``u_regs`` (cfg_clk, east region, ``excite[9]``)
through an inverter and four BUFx16f wire buffers that the wire bound placed about 150 um apart,
with 117 to 227 ps of slew and 35 to 75 ps of wire delay at each input, to ``u_basis_tx/source_data``
in the channel: 574 ps from the register's clock pin (494 ps) to the end of the wire buffers and
928 ps to the capturing register, against one core_clk cycle for the cfg_clk to core_clk transfer. The repeater spacing of the repair's bound does not
close it; the distance itself (the register file in the east region, the basis buffers at the die
centre) does. A register of the configuration beside the basis buffers, or a bound on these
quasi-static configuration paths with its proof, is what this calls for; neither is written.

The project's clock check and flat timing on the first round's layout (``scripts/clock_figures.sh
check``, WIDE, the round's own extraction; the slow and the fast corner in two runs side by side):

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Before the round
     - After the first round
   * - setup, flat (slow)
     - 0
     - core_clk -51.8 ps, cfg_clk -17.2 ps, bounded paths -594.5 ps
     - core_clk -30.8 ps at 2 endpoints (TNS -38.4 ps), cfg_clk +30.3 ps, bounded paths -1.4 ps
       (TNS -2.7 ps)
   * - hold, flat (fast)
     - 0
     - smp_w -16.5 ps at 207, core_clk -15.7 ps at 49
     - core_clk -3.1 ps at 1, smp_w +4.0 ps (record 23: -34.1 ps at 923), cfg_clk and smp_d met
   * - core_clk across the block, slow and fast
     - 100 ps
     - 94.4 and 98.8 ps
     - 100.2 and 105.2 ps
   * - sample across the block, slow (smp_w, smp_d) and fast
     - 100 ps
     - 78.4, 68.0; 90.0, 72.2 ps
     - 90.4, 90.4; 87.2, 71.2 ps
   * - leg match, flat, slow and fast
     - 40 ps
     - 33.4 and 24.1 ps
     - 40.1 and 30.8 ps
   * - the top's own core_clk registers (slow)
     - 325 ps, 40 ps
     - 540.6 ps, 94.4 ps
     - 551.0 ps, 100.2 ps
   * - the top's sample registers behind the mux (slow)
     - 400 ps, 40 ps
     - 624.6 ps, 68.0 ps
     - 622.7 ps, 90.4 ps
   * - the partitions' pins (slow)
     - 325 ps core_clk, 400 ps sample
     - 322.3 ps, 389.1 ps
     - 316.8 ps, 394.5 ps

The round took the flat hold misses away (smp_w +4.0 ps), but the clock edits cost skew: the
clock-net splits moved sinks onto copies of their buffers fed from the net above (record 23 saw
the same: 94.8 to 102.7 ps), and the legs' mismatch at the partitions' pins grew from 30.3 to
36.7 ps (``u_part3``). core_clk's skew across the block (100.2 ps, slow; 105.2 ps, fast) and the
flat leg match (40.1 ps, slow) now miss by a little. The pin balance of the ECO edits, which this
round did not have, is meant for the legs and the partitions' pins; the splits' effect on the top's
own skew is not yet addressed. The second round has not run on this layout.
