32: The second ECO round routed and mended, and a third round on its routed wires
================================================================================

Record 31's second ECO round on the current RTL came down to one routing violation and was stopped
before its router wrote a database. This record runs that round again to its end, routes its last
violation again net by net (``flow/common/eco_mend.tcl``, commit 5be507e), reads the routed layout,
and adds a third ECO round (``eco3``, commit c21db65) that mends what the reading found on the
routed wires. The tools' own lines are in ``32_excerpts.txt``.

The second round to its end
---------------------------

Run: ``make ECO_CORES=12 -o cavally_pim-final -o cavally_pim-eco1 cavally_pim-eco`` on commit
6f00d4c, from record 30's first round. The edits and repair repeated record 31's third try exactly
(3,099 cells added by the edits, -34.22 ps after them, 3,385 new or resized cells), and so did the
router: 37,133 violations after its first pass, one from its 19th iteration on. It stopped after its
30th iteration, as ``eco_route.tcl`` now has it, and wrote the database with that one violation, the
M2 short between ``bas_data[171]`` and ``eco_cfg_39_u_basis_tx/excite_q__6____DFF_P__5`` (1 hour 55
minutes of detailed routing at 12 threads).

The ECO rounds now end with ``eco_mend.tcl``: where the router's report lists violations, the signal
nets that each names lose their wires and are routed again on the global routes that the database
keeps, every other wire in place, at most three passes. It was tried first on a copy of record 30's
first round with a report that named two nets (``bas_data[170]`` and ``bas_data[171]``) and one
violation with no signal net: the violation without a net was listed and left, the two nets were
routed again, and the router came back to 0 violations (34 after its first pass, 72 minutes at 3
threads). A report line that the parser does not know, and a net that the database lacks, stop it
(the second was seen on the first try of that copy). On the second round it routed the two shorted
nets again in one pass: 42 violations after the router's first pass, 0 after its seventh (27
minutes at 12 threads).

What the routed second round showed
-----------------------------------

The flow's final report on the mended round (``6_finish.rpt``, the flow's extraction, its own
constraints with scan enable free): setup -101.01 ps at SS, on a scan input
(``u_rank/gathered[216]`` through an edit 11 chain to the SI pin of
``u_basis_gen/u_multiplier/g_product[0].low_low[12]``), and 102 pins over the slew limit. The worst
slews are all at the 24 link registers of ``u_status`` that edit 6 moves to the middle of each
status link's route: 1,884 ps at ``u_status/reinit_link[0]``'s scan enable, 1,585 ps at its clock
pin. Edit 6 moves each such register and builds its output again, but left its clock, scan-enable
and scan-input pins on the nets that it had before, whose drivers stand in the east region: from
``clkbuf_leaf_64_core_clock_regs_east`` at x 928 um to the register at x 590 um, 77 fF of wire
(``report_net`` on an extraction of the routed round before its mend). The round's repair did not see those wires: eco.tcl
gives the placement estimate to the nets of the edits' new cells only, so the moved registers' nets
kept their extraction from the first round, where the registers stood beside their drivers. The
weakness stays in rounds one and two (their scripts are unchanged, so that ``make`` builds the
same second round again); round three estimates the nets that its edits change.

Round three
-----------

``make ECO_CORES=12 -o cavally_pim-final -o cavally_pim-eco1 -o cavally_pim-eco cavally_pim-eco3``
(commit c21db65), from the mended second round with its final extraction:

- Edit 14 (``eco_link_leaves``) moves the clock pin of each of the 24 link registers to the net of
  the nearest leaf buffer of the core_clk register trees, and its scan-enable pin to the net of the
  nearest leaf buffer of the scan-enable tree (edit 1, level 0): 48 pins, from 44 to 384 um away to
  1.2 to 31.7 um (the ``ECO:`` lines of the round's log). The scan inputs stay in their chains; the
  repair sees their routed wires.
- The round keeps every wire that it does not change (``ECO_KEEP_WIRES``): the changed nets get the
  placement estimate, the rest the second round's extraction. After the edit the repair's timer
  read -86.8 ps (the scan input above). repair_design inserted 47 buffers on 14 nets over the slew
  or capacitance limit; setup repair with 10 ps of margin took the 6 endpoints to +12.5 ps (6
  buffers, 4 threshold swaps, 1 pin swap); hold repair with 5 ps of margin found 333 endpoints and
  inserted 515 buffers (worst ``u_part0/bas_data[47]``).
- 572 new or resized cells were legalized, and 1,150 nets lost their wires; the incremental global
  route rerouted 1,113 nets with no overflow.
- Detailed routing, with the unchanged wires in place: 11,073 violations after its first pass,
  most of them again at the third burst tracker in the row channel (500 of the 728 of its report
  after the fifth iteration within x 600 to 620 um, y 100 to 110 um, where six of the link registers
  stand), then 2,096, 1,597, 1,001, 845, 728, 683, 665, 591, 563, 350, 249, 35, 28, 28, 10, 3, 3, 3, 1,
  1 and 0 after its 21st iteration (1 hour 10 minutes at 12 threads). The mend had nothing to route
  again.
- The flow's final report (``6_finish.rpt``, its own constraints with scan enable free): setup -2.56
  ps at SS, and 4 pins over the slew limit, the worst the scan input of
  ``u_status/reinit_link[4]`` at 469.6 ps.

Layout picture: ``cavally_pim_run32_eco3.png``.

Sign-off and own checks on round three
--------------------------------------

Sign-off: ``signoff run -j 6 signoff/cavally_pim.toml --only
lock,design,size,logic,timing,layout,lvs,levels`` and, beside it, ``--only drc -j 5``; flat timing
(``scripts/clock_figures.sh check``, one run a corner at 2 threads); the mode switch
(``scripts/mode_switch.sh --top`` on the round's database); the hand-off views (``make NUM_CORES=3
views-write views-check``); scan shift on the sign-off's netlist (``scripts/scan_shift.sh
cavally_pim``). All read the round's final database, netlist and the flow's extraction, with the
partition's final results of record 29. The sign-off's verdict: SIGNOFF FAIL, on its clocks item;
slack, electrical, the supply drop and the exception audit open; the other items run pass.

- Setup (sign-off, SS, WIDE and DUAL): -53.1 ps at 2 of 16,072 endpoints,
  ``u_window/ecc_uncorrectable[2]`` to ``u_status/uncorrectable_arrived[2]``; hold met in every
  mode and corner (lowest +15.2 ps, WIDE and DUAL at FF), recovery too (lowest +291.1 ps, at SS); routing, LVS, equivalence, crossings, power and the other
  items of those groups pass.
- Slew (sign-off): 5 pins over at SS, worst ``u_status/reinit_link[4]$_DFF_P_/SI`` 469.5 ps and
  ``eco_sts_missed_link_4_u_status/_351__1_buf/A`` 429.2 ps (320); 1 pin at FF (458.0 ps). Both
  are at link registers of ``u_part4``'s status outputs that edit 6 moved west: the scan input of
  ``reinit_link[4]`` comes from the east region's chain through a buffer of round three's repair
  (``wire22077``, at x 757 um) over 169 um of wire to x 588 um, and ``missed_link[4]``'s output, an
  SDFHx1, drives the first repeaters of its two chains 22 and 76 um away (an odb probe of the
  round's database). Round three's repair judged them on the placement estimate, which the routed
  wires exceed, and ran without a longest-wire bound. The estimate stood on many more nets than the
  changed ones: the nets and cells that edits 6 to 8 create carry names with a '/' (``eco_sts_*``,
  ``eco_cfg_*``, ``eco_win_*``, such as ``eco_cfg_62_u_basis_tx/lead_q__9____DFF_P__1``), which
  OpenROAD's SPEF reader takes for a hierarchy divider, so it found none of them in the second
  round's extraction (STA-1650 and STA-1648, over 1,000 warnings each before the timer stops
  printing them, in the round's log) and they kept the placement estimate that eco.tcl gives every
  net first. The flow's final reports of rounds two and three read the SPEF the same way.
- The kit's DRC deck (``--only drc``, 47 minutes at 5 threads): pass (3 of 3 items) on 399 of the
  die's 1,995 windows; the command leaves 134,755 markers in 18 rules that stock blocks break too
  unjudged, as it notes.
- The two items that stay open with a 'tool:' reason were run again with signoff 1.6d: the supply
  drop read 3.03% (VDD) and 3.10% (VSS), the same point-load figure as on every earlier top layout,
  and the exception audit found no path for the same 6 lines of dual.sdc and shift.sdc.
- Clock slew (sign-off): 77.9 ps at TT at 10 of 7,142 clock pins (60 ps), worst
  ``u_rank/g_tracker[2].u_tracker/frame[3]``, on ``clknet_leaf_3_core_clock_regs_c2``, a leaf of
  31 registers of the third burst tracker and ``u_basis_tx`` over 60 um of the row channel (x 594 to
  654 um), where the second and third rounds' routers found most of their violations; at SS and FF
  within the item's limits. This item passed on record 30's first round. The net's capacitance in the
  flow's extraction (its SPEF's D_NET line) rose from 14.3 fF on record 30's first round to 16.5 fF
  on the second round and 17.8 fF on the third; its route itself was not read.
- Flat timing at SS: setup core_clk -53.1 ps at 2 endpoints (the path above), cfg_clk +40.9 ps,
  bounded paths +118.3 ps, SHIFT scan_clk +452.7 ps; hold met in every mode (lowest: SHIFT scan_clk
  +22.5 ps, WIDE smp_w +23.1 ps, DUAL smp_d +23.7 ps). At FF: hold met in WIDE and DUAL (core_clk
  +6.5 ps, smp_w and smp_d +5.3 ps), SHIFT scan_clk -4.7 ps at 4 endpoints
  (``u_status/missed_link[3]``'s data input, a register whose clock edit 14 moved to another leaf
  of the east region).
- Clock figures (flat, SS / FF): insertion core_clk 525.5 / 388.4 ps and cfg_clk 507.8 / 368.8 ps
  (595), sample behind the muxes 589.2 and 591.9 ps at SS (700); across the block core_clk 82.0 /
  84.3 ps, cfg_clk 7.3 / 48.7 ps, smp_w 39.8 / 47.6 ps, smp_d 44.7 / 42.9 ps (100); leg match 15.6 /
  16.0 ps (40): met. The top's own shares at SS (``clock_tree.tcl``): cfg_clk skew 7.3 ps (40, met;
  record 30: 47.1 ps, the two flops of ``u_cfg_rst_sync`` that edit 12 padded), core_clk registers
  525.5 ps with 82.0 ps skew (325 and 40; record 30: 518.6 and 74.7 ps), sample registers 585.9 and
  578.6 ps (400; record 30: 587.4 and 580.4 ps) with 31.4 ps skew, the partitions' pins 314.1 ps
  (core_clk, 325) and 374.6 ps (sample, 400). At FF the same check reads core_clk registers 388.4 ps
  with 84.3 ps skew, cfg_clk skew 48.7 ps and sample registers 407.3 and 404.4 ps: missed; the
  partitions' pins 223.6 and 251.7 ps: met.
- SLVT share: the top's own 20.2% of cells, overall 18.7%.
- Mode switch (the round's netlist, zero and unit delay): 8 runs, 80 switches, every clock phase at
  least 1,017 ps (limit 1,017 ps): pass.
- Scan shift (the sign-off's netlist of the round): 36 chains, 64,601 flops and 10 lockup latches,
  each chain shifted through: pass.
- Hand-off views (``make views-write views-check``): both levels written, each mode's SDC times the
  27 path groups as the committed constraints do and loads in a fresh session: pass. The top's
  write sessions read the flow's SPEF into OpenROAD, which found none of the nets and cells of
  edits 6 to 8 (the '/' above; over 1,000 warnings a corner), so the top's Liberty views leave
  those wires out; the check compares path groups and does not see it. The SPEF files themselves
  load in sta with the netlist, where flat timing found every loaded driver annotated.
- The partitions' supply drop at the top's feed points (``scripts/partition_drop.sh check``): worst
  0.910% (VDD, ``u_part0``) and 0.816% (VSS, ``u_part5``), within 1%.

Against the figures listed before
---------------------------------

The rule for a target that stays missed is that a later layout does not fall behind the figure
listed for it. On round three, against record 30's first round and record 28's second round:

- Met or better: sign-off setup (-53.1 ps at 2 endpoints, against -103.3 ps at 21), flat setup
  (core_clk -53.1 ps against -103.2 ps; cfg_clk +40.9 ps and the bounded paths +118.3 ps, both now
  met), recovery (met), hold in sign-off (met), flat hold at SS (met in every mode), the top's own
  cfg_clk skew share at SS (7.3 ps, met; 48.7 ps at FF, missed), the sample skew across the block (39.8 ps at SS, against 52.9 ps).
- Behind: clock slew at TT (10 pins over 60 ps; met on record 30), slew (469.5 ps at 5 pins, against 361.8 ps at 2), the top's own sample register share
  (585.9 ps, against 583.2 ps; record 30: 587.4 ps), the top's own core_clk register share (525.5 ps,
  against record 30's 518.6 ps; record 28: 531.1 ps) and flat SHIFT hold at FF (-4.7 ps at 4
  endpoints, against record 30's -1.6 ps at 2).

The misses left sit at the link registers that edit 6 moves and edit 14 reconnects (slew, SHIFT hold
at FF) and in the clock trees (the two shares). No ECO round was run on them in this record.

Not run
-------

No RTL changed, and no limit was edited. No script or patch of an earlier ECO became unneeded.
The round's router log and report were read for the violation counts and the hotspot; the
remaining sign-off items' details and the flow's other reports were not read beyond the lines
given here.

Next
----

- Names without a '/' for the cells and nets of edits 6 to 8, or an extraction that OpenROAD reads
  with them, so that the repair, the flow's reports and the top's Liberty views see those wires.
- A repair of the two status-link nets over the slew limit with a bound on wire length, hold
  margin in SHIFT at the link registers that edit 14 reconnected, and the clock leaf over its slew
  at TT, on round three's routed wires.
- The top's own core_clk and sample register shares.
