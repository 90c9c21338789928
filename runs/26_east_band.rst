26: ECO rounds on the configuration copies' base, the east band, flat DUAL and SHIFT
====================================================================================

This record runs the first ECO round on record 25's base run (the RTL of commit 57dbac8, with the
configuration copies in ``basis_tx``), finds where its detailed routing stalls, widens the east band
of the top's placement, and builds the top again with it. It also runs flat timing in DUAL and SHIFT
on record 25's signed layout, which had been run flat in WIDE only since run 16. The tools' own lines
are in ``26_excerpts.txt``.

First ECO round on record 25's base
-----------------------------------

Run: ``make -o cavally_pim-final cavally_pim-eco`` at 12 threads (ECO_CORES) on the base run of
record 25, whose build folder survived to this session, with the ECO stage of commit 05c1c7b (the
partitions' pins and the top's own roots padded against the routed arrivals).

The edits: the scan-enable tree (340 buffers in 4 levels, 35 repeaters), 8 repeaters on each sample
mux leg, 2 clock nets split, 14 pad buffers on the partitions' sample pins (none on their core_clk
pins, which the routed tree reached at 283.6 to 293.9 ps), and 8 pad buffers in front of five of the
six core_clk roots of the top (the roots' registers at 424.6 to 514.7 ps by the round's estimate; c1
alone 430.4 to 514.7 ps) and none on cfg_clk. The repair: repair_design with the 150 um wire bound
(141 long wires, 366 buffers in 238 nets), setup (8 buffers, 8 resized), hold (1,261 endpoints found,
217 hold buffers reported); 1,961 new or resized cells, 3,324 nets routed again.

Detailed routing did not converge: 27,375 violations after the 0th iteration, then 4,939, 3,962,
2,540, 2,180, 2,105 (the markers of the router's report after the 5th), 2,015, 1,811 and 1,776 after
the 8th, each iteration 6 to 10 minutes with the threads mostly idle (13:50 of CPU time in 9:48 for the 4th). The router's report after the 5th
iteration puts all 2,105 markers within x = 901.8 to 925.1 um and y = 78.6 to 120.4 um, in the lower
half of the east band where the register file, the status counters and the ranking table meet (1,136
of them in the 20 um square at x = 920, y = 80). The base run itself had its last markers there too
(after its 5th iteration 538, all in x = 900 to 940, y = 60 to 100; after its 10th, 132; it reached
0 after its 16th iteration, where record 25's text says 13: its log has 17 counts, from the 0th
iteration's 21,296 to 0). A probe that
stopped a copy of the round before detailed routing and listed what it placed: 241 of the 1,961 new or
resized cells stand in x = 895 to 930, y = 55 to 125 um (112 hold buffers, 53 buffers of the
scan-enable tree, 38 load and 25 wire buffers of repair_design), among the base's 6,666 cells there
(1,026 um2 without taps, 42% of that box). The hold buffers there drive, among others, the read-data
registers of the register file (cfg_clk) and scan inputs of ``u_rank`` and ``u_status``. The round
was stopped in its 9th iteration.

The round again without the root pads (the top's own skew lies mostly inside root c1, which a pad in
front of the root does not change): the repair found 1,568 hold endpoints (283 hold buffers reported),
2,255 new or resized cells and 3,873 nets to route again, and detailed routing stood at 5,041
violations after its 1st iteration; its 2nd stopped on DRT-1231 at
``u_basis_gen/u_multiplier/product_real[27]$_DFF_P_/D``, a cell with no new cell beside it, and
the stage's retry started again from the 0th iteration at 33,993. It was stopped there. The root pads
are taken out of the ECO edits (commit 5bb2296): the round without them started no better, and they
do not reach the skew they aimed at. For comparison, record 25's first round on record 24's layout found
832 hold endpoints and reached 0 violations after its 16th iteration (its markers after the 5th: 292, 278
of them in the same band).

The east band
-------------

The east region's cells (``u_rank`` but its trackers, ``u_regs``, ``u_status``: 1,614 um2 after the
second placement) are placed in a band about the channel, sized at half density: 77.1 um high and
about 42 um wide, in a die 202 um high; above it the box x = 895 to 930, y = 125 to 195 um holds
350 um2 of cells (14%). The base run's congestion map shows the band as the only congested area of
the east region.
Commit 5bb2296 sizes the band at 40% density (96.4 um high).

A trial from the base's floorplan (``FLOW_VARIANT=trial_band``, the floorplan's files copied from the
base run, a copy of the flow's folder with the new density, 3 threads) reached global route with no
overflow; its setup at global route (the flow's estimate) was -44.8 ps at 85 endpoints, on the core
reset synchronizer's output through nine wire buffers to ``u_rank/worst_energy[*]`` (record 25's base:
-2.3 ps at 2), and hold +12.9 ps. The base run of commit 5bb2296 at 8 threads (``make
cavally_pim-eco1``) repeated the trial's figures at the tree step and at global routing exactly (4,653
hold buffers at the tree step, 369 at global routing, -44.76 ps, 0 overflow).

Its detailed routing reached 0 violations after its 7th iteration (18,029 after the 0th, then 2,208,
1,578, 33, 6, 5, 5, 0; 36 minutes), where record 25's base reached 0 after its 16th. The flow's final report (before
any ECO round): WNS -89.2 ps (TNS -483.2 ps) on ``u_basis_tx/step_taken`` (core_clk) to
``u_regs/ctrl_step`` (cfg_clk), the return of the taken flags across the die, whose cfg_clk registers
in the east band are clocked 125 ps before ``basis_tx``'s launching register (409.4 against 534.4
ps, behind four pad buffers of the tree step's balance on the east cfg_clk root); hold -43.7 ps;
405 slew violations (among them the placement's scan-enable chain and the sample mux legs, which
the ECO edits replace); 7,546.2 um2 of standard cells with the taps. The partitions' core_clk pins come at 333.3 to 344.1 ps by the first
ECO round's estimate (record 25: 283.6 to 293.9 ps), over the top's 325 ps share.

First ECO round on it (``make -o cavally_pim-final cavally_pim-eco1``, 12 threads): the edits as
above without the root pads (32 pad buffers on the partitions' sample pins, none on core_clk), the
repair with 410 buffers in 294 nets against slew and long wires, 11 buffers and 40 resized cells for
setup (the repair's estimate then +41.9 ps against its 40 ps margin), hold from 1,470 endpoints (73
hold buffers reported); 2,144 new or resized cells, 3,666 nets routed again. Detailed routing: 20,973
violations after the 0th iteration and 1,095 after the 1st; the 2nd stopped on DRT-1231 at
``u_basis_tx/g_leaf[2].u_stage/out_data[46]$_DFF_P_/SI``, and the stage moved the 5 new cells beside it
away and routed again: 22,728, 3,930, 2,968, 1,098, 1,034 and then 1,031 from the 5th iteration to the
64th, the router's last, without a change (the markers spread over the die, many on scan-enable
tree nets and the supply rails). Record 25's second round had stood still the same way after its
retry (109 violations). A second run of the round whose retry destroyed the wires of every net of
the round, not only those of the moved cells (commit 81271e3), hit the same DRT-1231 at the same
iteration and then repeated the first retry exactly (22,728 and 3,930 violations after its 0th and
1st iterations); it was stopped there and the change taken out again (commit d163bb3). The wires
left on the round's nets are therefore not what holds the retry. Both retries ran the router a
second time in the same session after it had stopped; whether state kept from the first call (such
as the pin access of the moved cells) holds it, for instance by writing the database and routing in
a new session, has not been tried. No layout of this record is signed off.

Flat DUAL and SHIFT on record 25's signed layout
------------------------------------------------

``scripts/flat_timing.tcl`` (both netlists, the partition's extraction on each copy) on record 25's
first ECO round (its ``6_final.v`` and ``6_final.spef``), 2 threads, about 8 minutes a run:

- DUAL, SS: setup core_clk -32.5 ps at 2 of 112,791 endpoints (the sign-off's configuration path),
  bounded paths -1.7 ps at 2, cfg_clk +30.3 ps, smp_d +588.8 ps, smp_w +1,725.4 ps; FF: hold core_clk
  -4.5 ps at 1 endpoint (the sign-off's scan input), cfg_clk +15.1 ps, smp_w +16.5 ps, smp_d +13.6 ps.
  The same as WIDE in record 25.
- SHIFT, SS: every group met (scan_clk +378.1 ps at 196,832 endpoints, bounded paths +535.1 ps).
- SHIFT, FF: hold scan_clk -46.6 ps at 536 endpoints (TNS -17,032 ps), every one of them but one
  from ``basis_tx``'s leaf stages into a partition's ``u_basis_rx/port_data`` (66 or 67 into each of
  the eight copies; the other inside ``u_rank``). On the worst path the top's register is clocked at
  450.3 ps and the partition's at 573.4 ps, with 67 ps of data delay. These are capture paths, which
  SHIFT times with scan_en free. The views-based sign-off does not see them: the partition's views
  are written in the functional modes only. The miss is listed; it needs either hold margin on those wires in the ECO or views of the
  partition in test mode.

Flow changes of this record
---------------------------

- ``flow/cavally_pim/east_region.tcl``: the east band at 40% density (5bb2296).
- ``flow/cavally_pim/eco_edit.tcl``: the root pads taken out (5bb2296).
- ``flow/common/eco.tcl``: the retry's wider wire removal, tried and taken out (81271e3, d163bb3).

Not run in this record: ``signoff run`` on any layout (none of this record's layouts passed its
ECO rounds), the DRC deck, the clock figures, the scan shift, mode switch and partition drop checks
on the new layouts, and the second ECO round. ``cavally_pim_run26_routed.png`` is the base run with
the east band at 40% (band at the right edge, in pink).
