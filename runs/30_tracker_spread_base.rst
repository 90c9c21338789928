30: The burst trackers moved apart, the top's base on the current RTL, and the checks on it
===========================================================================================

Record 29's base on the current RTL was stopped in its global-route stage, where the router had sent
a core_clk trunk net round the die. This record finds the cause in the placement of the ranking
unit's burst trackers, moves them apart after global placement (commit f75e11d), builds the top's
base again to GDS, and runs on it the checks that record 29 changed: flat timing with hold at both
corners in every mode, the mode-switch simulation of the top's netlist and the top's hand-off views.
The tools' own lines are in ``30_excerpts.txt``.

The cause: two trackers on one stretch of the channel
-----------------------------------------------------

Record 29's global route reported 48 gcells of overflow after its 20th pass (``congestion-20.rpt``).
The five entries read from that report, all horizontal, lay at x 352 to 364 um, y 99 to 106 um in the
channel between the partition rows, in gcells whose sources were ``u_rank/g_tracker[1]``'s nets, the
basis bus bits and the result energies; the rest of the report was not read, and this record's run
replaced it. A count of
the placed cells at x 330 to 440 um in that channel (``3_place.odb``) found 521 cells of
``u_rank/g_tracker[1]`` and 501 of ``u_rank/g_tracker[5]``; by the middle 80% of their x, the two lay next to each other on x 349 to 366
and 331 to 346 um, about 1,050 cells on 35 um of the channel. Each tracker sits by its partition's
result pins, and a column's north and south partitions face each other across the channel, so global
placement put the two trackers of a column on one stretch: in column 2 on x 699 to 713 and 707 to 713
um, in column 3 side by side on 766 to 785 and 788 to 806 um; only column 0's lay apart (184 to 205
and 238 to 257 um). The trunk net from
``clk_trunk_core_clock_regs_c1_1_buf`` runs along that stretch, and the router's passes that remove
overflow sent it round by the south strip.

``flow/cavally_pim/tracker_spread.tcl`` moves, after the first global placement and before the
chains are stitched, the tracker of each column that lies further west further west, and the other
east, each by its own width (the middle 80% of its cells' x), and puts them back at those places
after the second global placement, as the east region's cells are. The first try moved the north
tracker west and the south one east whatever their order; on this base's first placement column 1's
north tracker lay east of the south one, so the move brought them together (x 406 to 424 and 420
to 439 um after placement), and that run was stopped at its tree step and started again with the
order taken from the placement.

The base run
------------

Run: ``make NUM_CORES=8 cavally_pim-final`` on commit f75e11d, after record 29's partition (its
views and sign-off unchanged). After placement the trackers of column 1 lie on x 444 to 463 um
(``g_tracker[1]``) and 385 to 403 um (``g_tracker[5]``), and likewise in the other columns
(layout picture ``cavally_pim_run30_routed.png``: the ranking unit's cells in pink along the
channel). The global route needed 18 extra passes (record 29: 24) and ended with no overflow; its
repair found 1,895 setup endpoints from -801.8 ps (a scan-enable pin of the TX FIFO, which the flow
leaves free and the first ECO round's scan-enable tree takes over) and ended at -216.8 ps
(``u_status/uncorrectable_arrived[2]``), and hold at 730 endpoints was repaired with 542 buffers.
Detailed routing reached 0 violations in its ninth iteration (70 minutes at 8 threads). The flow's
final report: setup -199.45 ps, TNS -3,317.5 ps, 52 setup and 6 hold endpoints, 387 slew
violations by the flow's own count. In the flow's extraction the trunk net of record 29 carries
15.3 fF (record 29's global-route estimate: 94.6 fF), and no trunk net of the plan more than
25.7 fF.

The changed checks on the base
------------------------------

Record 29 changed flat timing (hold at the slow corner too), put the mode-switch simulation into
``own-checks`` and wrote the top's hand-off views, and could run none of them on a top layout. They
ran on this base's final database, netlist and the flow's extraction (``6_final.spef``), with the
partition's final results of record 29. The base has had no ECO round: its scan-enable net is the
flow's buffer chain, the partitions' SHIFT lag is not evened out (edit 5) and the long links are the
repair's wire buffers, so the figures show what those rounds exist for.

- Flat timing (``scripts/clock_figures.sh check``, both corners, three modes). Hold at SS, timed on
  a top layout for the first time: WIDE core_clk +15.8 ps, cfg_clk +40.7 ps, smp_w +16.7 ps, smp_d
  +45.0 ps; DUAL the same but smp_w +42.6 ps and smp_d +5.8 ps; SHIFT scan_clk -89.8 ps at 362
  endpoints (into ``u_part0/u_basis_rx``, the lag that edit 5 evens out), asynchronous -2.1 ps at 2
  endpoints (``u_part3/u_core_rst_sync/rst_stage2`` RESETN). Hold at FF: WIDE core_clk -9.2 ps at 1
  endpoint (``u_rank/gathered[151]``'s scan input), smp_w +0.1 ps; DUAL core_clk -9.2 ps and smp_d
  -12.3 ps at 87 endpoints (the TX FIFO); SHIFT scan_clk -59.1 ps at 488 endpoints, asynchronous
  +10.8 ps. Setup at SS: core_clk -199.4 ps at 45 endpoints (``u_basis_tx/leak_q[0]``), cfg_clk
  -102.4 ps at 8 (``u_regs/tx_aligned_q``), bounded paths -1,666.6 ps at 27 (a scan input into
  ``u_part0``), SHIFT scan_clk -66.7 ps at 123 (the scan-enable chain). Clock figures, all met:
  insertion 518.6 ps core_clk and 509.8 ps cfg_clk at SS (595), 593.0 and 587.8 ps sample (700);
  across the block core_clk 87.3 / 80.8 ps, cfg_clk 50.2 / 77.4 ps, smp_w 45.2 / 67.3 ps, smp_d
  59.7 / 80.7 ps (SS / FF, 100); leg match 29.0 / 25.0 ps (40). SLVT share: the top's own 22.4% of
  cells, overall 18.9%. The top's own clock shares (``clock_tree.tcl``) miss as in record 28:
  core_clk registers 511.9 ps with 80.7 ps skew at SS (325 and 40), sample registers 593.0 ps
  (400).
- The bad input whose hold miss is only at the slow corner, on these inputs
  (``scripts/clock_figures.sh bad``): the generator slowed ``clknet_leaf_11_core_clock_regs_c3`` (36
  registers, 24 fed from another leaf) thirty times in the slow extraction, and the check failed with
  hold -1,575.4 ps at SS at ``u_rank/g_tracker[3].u_tracker/frame[16]``, a register of that leaf.
  Every other bad input of the script failed as it must.
- Mode-switch simulation of the top's netlist (``scripts/mode_switch.sh --top``): PASS, 8 runs in
  zero and unit delay, 80 switches, every clock phase at least 1,017 ps.
- Hand-off views (``make views-write views-check`` with ``TOP_FINAL`` on the base): the top's GDS,
  netlist, abstract LEF, Liberty and SPEF per corner and one SDC per mode were written; each mode's
  SDC, written out of the timer, times the top's 27 path groups as the committed constraints do
  (WIDE at SS: core_clk -199.45 ps over 12,225 endpoints in both) and loads in a fresh session without
  the sign-off library. The partition's views passed again.

The first ECO round and its sign-off
------------------------------------

Run: ``make ECO_CORES=10 -o cavally_pim-final cavally_pim-eco1`` on this base (edits 1 to 5: the
scan-enable tree of 340 buffers, the sample legs' repeaters, two clock nets split, the partitions'
clock pins padded, the SHIFT lag evened out). Its repair (40 ps setup margin) ended at -82.3 ps
(``u_status/reinit_link[0]``) and repaired hold at 1,177 endpoints with 131 buffers; detailed routing
reached 0 violations in its fifth iteration (layout picture ``cavally_pim_run30_eco1.png``). The flow's report: setup -293.73 ps, 65 setup and 0
hold endpoints, 30 slew violations by its count. The worst path is ``u_window/ecc_uncorrectable[2]``
in the west region to ``u_status/uncorrectable_arrived[2]`` in the east, through the repair's wire
buffers, one wire of them at 510.7 ps of slew; edit 8 of the second round rebuilds that link as a
repeater chain.

Sign-off of the round (``signoff run -j 6 signoff/cavally_pim.toml -D variant=eco1 --only
lock,design,size,logic,timing,layout,lvs,levels``, 48 minutes): SIGNOFF PARTIAL, 19 checks pass (LVS, equivalence, routing, power, crossings, clocks, constraints, corners among
them), open ir, slack, electrical and exceptions. The kit's DRC deck, run on its own (``--only drc
-j 10``, 39 minutes), passes on 399 of the die's 1,995 windows.

- Setup at SS -293.7 ps at 68 of 16,072 endpoints (WIDE and DUAL, the window-to-status link above),
  -159.7 ps at TT and -87.6 ps at FF on the same path; recovery -56.0 ps at 4 endpoints (``core_rst_n``
  into ``u_tx_ingress/u_smp_rst_sync``); hold met in every mode and corner (+11.7 ps).
- Slew over at 30 pins at SS (worst ``wire20844/A`` 623.5 ps against 320).
- The two 'tool:' items, tried again on this layout with signoff 1.6d: the supply drop reads
  3.03% (VDD) and 3.10% (VSS) with each partition's current at its centre, and the exception audit
  finds no path for the same six lines of ``dual.sdc`` and ``shift.sdc``; both as before.

Flat timing of the round (both corners, three modes): hold at SS met in every mode (WIDE core_clk
+22.4 ps, cfg_clk +40.5, smp_w +16.3, smp_d +51.1; DUAL smp_d +24.5; SHIFT scan_clk +11.3,
asynchronous +31.3 ps); hold at FF met in WIDE and DUAL (core_clk +7.6 ps, smp_d +13.6 ps in DUAL)
and missed in SHIFT by 1.6 ps at 2 endpoints (``u_part5/u_basis_rx/port_data[6]``); setup at SS
core_clk -293.7 ps at 53 endpoints, cfg_clk -93.1 ps at 12, bounded paths -239.7 ps at 35 (the core
reset port into ``u_part4``'s synchronizer), SHIFT setup met. Clock figures met: core_clk across the
block 79.6 / 77.6 ps, cfg_clk 47.1 / 74.4 ps, smp_w 52.9 / 45.9 ps, smp_d 55.8 / 48.5 ps (SS / FF),
the leg match 13.0 / 14.0 ps; the top's own shares miss as before (core_clk registers 518.6 ps with
74.7 ps skew at SS, sample registers 587.4 ps). SLVT share: the top's own 21.9% of cells, overall
18.9%. The mode-switch simulation of the round's netlist passes (80 switches in zero and unit
delay, every phase at least 1,017 ps), the scan shift simulation of its sign-off netlist passes
(``scripts/scan_shift.sh cavally_pim``: 36 chains, 64,601 flops, 10 lockup latches), and the round's hand-off views were written and checked like
the base's (each mode's SDC times the 27 groups as the committed constraints do; WIDE at SS core_clk
-293.73 ps over 12,225 endpoints in both).

Not run, and next
-----------------

The second ECO round (edits 6 to 10 and the 50 ps SHIFT hold margin at the partitions' core_clk
pins) was not run in this record. The next work is that round on this first round,
its sign-off, and the same flat, mode-switch, scan and views runs on it.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - record 29, base (stopped)
     - record 30, base
     - record 30, first ECO round
   * - c1 trunk net
     - 94.6 fF (global-route estimate)
     - 15.3 fF (flow extraction)
     - not read
   * - setup
     - -1,037.0 ps (global-route estimate)
     - -199.45 ps (flow), -199.4 ps (flat, SS)
     - -293.7 ps (sign-off and flat, SS)
   * - hold at SS (flat)
     - not timed
     - SHIFT -89.8 ps at 362, asynchronous -2.1 ps; WIDE and DUAL met
     - met in every mode (+11.3 ps)
   * - hold at FF (flat)
     - not timed
     - WIDE -9.2 ps, DUAL -12.3 ps, SHIFT -59.1 ps
     - WIDE, DUAL met (+7.6 ps); SHIFT -1.6 ps at 2
   * - detailed routing
     - not reached
     - 0 after the 9th iteration
     - 0 after the 5th iteration
