31: The second ECO round on the current RTL, with every long link rebuilt
=========================================================================

Record 30's first ECO round on the current RTL missed setup by 293.7 ps, its reset bounds and
recovery, the slew limit at 30 pins and the top's own cfg_clk skew share, all worse than the
figures of record 28's second round on the RTL before. This record finds where the links still
rest on the repair's wire buffers, adds three edits to the second round (commits fb5b755 and
c15cfdd), and runs that round on record 30's first round. The tools' own lines are in
``31_excerpts.txt``.

What the first round's layout showed
------------------------------------

The first round's database, netlist and the flow's extraction were read with the partition's slow
view at SS (WIDE, the project's constraints):

- The worst path, ``u_window/ecc_uncorrectable[2]`` to ``u_status/uncorrectable_arrived[2]``
  (-293.7 ps), runs from the flop through three wire buffers to an inverter of ``u_window``
  (``u_window/_0711_``) half way across the die (212.9 ps on its last wire, 510.7 ps of slew), and
  from there through nine wire buffers of ``u_status``. Edit 8 rebuilds only nets driven by a cell
  of ``u_window`` that reach ``u_regs`` or ``u_status`` through buffers alone, so it would have
  rebuilt the second half and left the first.
- The reset misses are ``core_rst_n`` through twelve wire buffers (about 1,000 ps) to
  ``u_tx_ingress``'s synchronizers: -120.3 ps against the one-core-period bound, -56.0 ps of
  recovery. The implementation's constraints bound the resets to one smp_w period, so the repair
  did not see the sign-off modes' bound.
- The cfg_clk miss (-93.1 ps, ``u_window/aligned`` into ``u_regs/tx_aligned_q``) is the same kind:
  an inverter of ``u_window`` and ten wire buffers, 877 ps of wire; edit 8 rebuilds it.
- A count of the nets driven by a cell that is no buffer and reaching a load more than 200 um away
  through buffers alone found 408; 399 of them have at most 20 loads. After edits 6 to 9, 231 of them
  are left.
- cfg_clk's registers: the 298 of the east region at 499.2 to 506.4 ps, the two flops of
  ``u_cfg_rst_sync`` (the c1 region's tree) at 459.3 and 459.6 ps, hence the 47.1 ps skew.
- The sample registers behind the mux: 551.7 to 587.4 ps (smp_w), the latest six leaf buffers
  (583.8 to 587.4 ps) all under ``clkbuf_3_2__f_sample_clock_regs_west``, which drives eleven leaves
  over about 30 um of wire. In the timer, that buffer as BUFx16f gave 587.8 ps and as BUFx24 590.9 ps
  (its input is the larger load), so the edit splits its net instead.

The edits
---------

- Edit 11 (``eco_long_links``): every net of at most 20 loads driven by a cell that is no buffer (or
  by a port's input buffer) that reaches a load more than 200 um away through buffers alone, and
  whose buffers are none of the edits' own repeaters, is built again like the status outputs, loads
  within 30 um of each other sharing one chain. Nets with more loads are trees (the repair's buffers
  stand among their loads) and scan_en has its own tree (edit 1).
- Edit 12 (``eco_region_pads``): a cfg_clk region whose latest register stands a step (14 ps) or
  more before the clock's latest gets pad buffers behind its root; on this layout three in front of
  the c1 region.
- Edit 13 (``eco_latest_branch_split``): the net that drives the latest sample register's leaf
  buffer is split like the nets of edit 3; on this layout six of the eleven leaves of
  ``clknet_3_2__leaf_sample_clock_regs_west`` move to a copy of its buffer.
- Edits 12 and 13 run first, while the timer's clock arrivals stand on the extraction alone. Both
  were tried in a session of their own on the first round's database before the round.

Tries of the second round
-------------------------

``make ECO_CORES=12 -o cavally_pim-final -o cavally_pim-eco1 cavally_pim-eco``, on record 30's first
round, each try from the first round's result:

1. Edits 6 to 10 alone (commit cdb4707, 10 threads): after the edits the repair's estimate stood at
   -77.6 ps and its repair ended at +0.7 ps with nine resizes, and 98 hold buffers. Stopped in the
   first iteration of detailed routing, to start the round with the new edits.
2. Edits 12, 13 and 6 to 11 (commit fb5b755): the edits added 2,684 cells; the estimate after them
   met setup, and hold at 213 endpoints was repaired with 87 buffers. Detailed routing stood at
   35,648 violations after its first pass and 6,374, 4,166, 2,219, 1,938, 1,710, 1,546, 1,223 and
   1,057 after the next eight, and was stopped. Of the 1,710 violations of its report after the
   fifth iteration, 985 lay within x 600 to 620 um, y 100 to 120 um, 680 of them in 8 by 4 um at
   x 612 to 620 um, y 100 to 103 um in the row channel, among the cells of the third burst tracker
   (``u_rank/g_tracker[2]``), which filled 70% of the 11 by 5 um there on the first round and 80% after
   the edits: 26 repeaters of the round's chains had been legalized into it, 12 of them the fifth
   repeater of an edit 7 chain. The chains of one edit start in one unit and end in another, so with
   the same steps along the same channel their repeaters stood side by side.
3. The same with staggered chains (commit c15cfdd): each rebuilt net's chain takes the next of five
   phases of a step, and a repeater that would stand in a 5 um bin over 60% full moves up to 15 um to
   a bin within it. On the first round's database the edits alone put 7 repeaters into that box
   instead of 30, with 3,099 cells added (edit 11: 1,665 repeaters instead of 1,407). The estimate
   after the edits stood at -34.2 ps (``u_status/uncorrectable_arrived[2]``), which the repair took
   to 0.0 ps with two cells swapped to a faster threshold; hold at 213 endpoints was repaired with 87
   buffers. Detailed routing: 37,133 violations after its first pass, 6,905 and 4,428 after the next
   two.
   Its further iterations: 1,574, 1,339 (after the fifth; 789 of them within x 600 to 620 um, y 100
   to 120 um, again among the third tracker's cells), 1,223, 1,109, 1,003, 857, 331, 193, 27, 23, 4,
   then 2 after the 15th to 18th and 1 from the 19th on, to its 42nd, after which its iterations
   took about 5 minutes each. The run was stopped in its 43rd iteration at the session's end, before
   the router's default end at 64 iterations, so no database of the routed round was written.

Where the second round stands
-----------------------------

The edits do what they are for at the repair's estimate: after them and the repair, setup and hold
met with no margin on every path of the implementation's constraints, where the first round's
repair had stopped at -82.3 ps with its 40 ps margin. What held the round up is detailed routing in
the row channel. The channel between the partition rows is 12 um high (y 95.3 to 107.3 um), the
partitions block M1 to M6 and M7 runs north and south, so every link from west to east runs in it
or in the die's 5 um edge strips. At the third burst tracker the tracker's own cells fill about 70%
of the channel, and the rebuilt links, whose chains take the channel route (the one with no repeater
on a macro), pass through it with the tracker's nets, the basis bus and the results; the first
round, with the same cells there and the repair's wire buffers, routed to zero after its fifth
iteration. Staggering the chains took most of the round's repeaters out of the tracker's box (7
instead of 30 in the dry run) and lowered the router's count from its third iteration on (1,003
against 1,057 after the eighth; it was higher after the first two), and the router then cleared
the tracker's stretch in its tenth to fifteenth iterations. The one violation left after the 19th
iteration is an M2 short at x 615.4 um, y 104.9 um, between ``bas_data[171]`` and an edit 7 chain
(``eco_cfg_39``), at the same tracker.

Not run
-------

The round's final report and GDS, its sign-off, the kit's DRC deck on it, flat timing at both
corners, the mode-switch and scan shift simulations and the hand-off views of the round were not
run in this record: the router had not ended when the session did, and wrote no database. The top's signed layout stays record 30's first round, with
the figures of that record. No RTL changed.

Next
----

- The round again (``make ECO_CORES=12 -o cavally_pim-final -o cavally_pim-eco1 cavally_pim-eco``,
  about 2 hours 20 minutes to the router's 19th iteration on this try). The ECO stage's router now
  stops after its 30th iteration (``flow/common/eco_route.tcl``), so that the database is written
  with what is left.
- If the short stays, an ECO stage that routes the two nets again; then the round's sign-off with
  the DRC deck, and the own checks and views on it.
