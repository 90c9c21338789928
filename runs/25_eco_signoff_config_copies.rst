25: first ECO round with the pin balance, its sign-off, and the configuration copies
======================================================================================

This record runs the ECO rounds on record 24's routed top (its base from commit 12bde25) with the
ECO stage of commit 983fa86, which pads the partitions' clock pins against the routed arrivals, and
signs off the first round's layout. It then takes on the configuration paths that missed setup in
records 23 and 24, first by placement and then in the RTL. The tools' own lines are in
``25_excerpts.txt``; ``cavally_pim_run25_eco1.png`` is the first round's layout and
``cavally_pim_run25_routed.png`` the base run on the new RTL.

ECO rounds on record 24's layout
--------------------------------

Run: ``make -o cavally_pim-final cavally_pim-eco`` at 12 threads (ECO_CORES) from the build folder
of record 24, which survived to this session.

First round (FLOW_VARIANT eco1): the scan-enable tree (340 buffers, 36 repeaters), 8 repeaters on
each sample mux leg, 3 clock nets split, and the new pin balance: 6 pad buffers on the partitions'
core_clk pins (285.6 to 322.3 ps before) and 24 on their smp_w and smp_d pins (335.0 to 389.1 ps
before); then repair_design with the 150 um wire bound (117 long wires, 350 buffers in 232 nets) and
timing repair (144 hold buffers). The router reached 0 violations, and the flow's final report
gave WNS -32.5 ps (TNS -41.8 ps) on ``u_regs/excite[9]`` to ``u_basis_tx/source_data[0]`` and no
slew violation.

Second round (FLOW_VARIANT eco): its repair resized 5 cells (estimate: WNS -32.5 to +3.5 ps) and
added one hold buffer. Its detailed route stopped ten minutes in with DRT-1231 on
``u_rank/worst_energy[8]$_SDFFE_PN0P_/SE``, a pin of a cell that the round had not touched. The
stage's handler for that case failed on a wrong odb call (``dy`` for ``getDY``) and stopped the
round; with the call fixed and the pin's own cell's wires destroyed (commit 49338f3), the second
attempt routed again from the 0th iteration and stayed at 109 violations from its 14th to its 20th
iteration (48 shorts, 36 end-of-line keep-outs and 18 spacing violations, many on M4 in the channel
at y = 96.8 um). The round was stopped there, since it did not converge, and the sign-off below is of
the first round.

Sign-off of the first round's layout
------------------------------------

``signoff run -j 5 signoff/cavally_pim.toml -D variant=eco1 --only
lock,design,size,logic,timing,layout,lvs,levels`` (43 minutes, beside the flow and the deck), and the
DRC deck apart (``--only drc -j 3``, 85 minutes: PASS, no marker in the judged rules on 399 of the
die's 1,995 windows; 131,470 markers in 18 rules that stock blocks break too, which the command does
not judge)::

    SIGNOFF FAIL cavally_pim (not signed off): 19 passed; failed: electrical; open: ir, slack, exception

- electrical: every slew, capacitance and fanout limit met, so the pending row of record 23's leg
  repeater (321.9 ps) no longer has anything under it and fails as such; the row is taken out.
- slack: setup -32.5 ps at 2 of 15,748 endpoints in WIDE and DUAL at SS (``u_regs/excite[9]`` to
  ``u_basis_tx/source_data[0]``), hold -4.5 ps at 1 endpoint in every mode at FF
  (``u_rank/chain_energy[18][7]`` to ``u_rank/chain_energy[7][7]``'s scan input); SHIFT setup +377.9 ps.
- ir: 3.03% (VDD) and 3.10% (VSS), the same as records 18 and 21: the 'tool:' row stands.
- exceptions: the same 6 of 43 exceptions matched no path (dual.sdc, four lines; shift.sdc, two):
  the 'tool:' row stands.
- Passed: lock, design, size, structure, equiv, rtl, crossings, placement, macros, grid, routing,
  power (546.0 mW), lvs, corners, parasitics, clocks, constrained, sdc, levels.

Own checks on the same layout (``scripts/clock_figures.sh check``, WIDE, flat)
-----------------------------------------------------------------------------

- Flat setup core_clk -32.5 ps (the same path), bounded paths -1.7 ps; flat hold core_clk -4.5 ps
  at FF (the same scan input), smp_w +13.6 ps, smp_d +22.9 ps, cfg_clk +15.1 ps.
- Across the block (slow / fast): sample skew 90.1 / 71.2 ps (smp_w) and 90.0 / 71.2 ps (smp_d), met;
  leg match 24.7 / 17.7 ps, met (record 24's first round without the pin balance: 40.1 ps);
  core_clk 105.2 / 109.2 ps, missed (limit 100), from ``u_basis_gen`` (west root, 451.2 ps) to
  ``u_rank`` (east root, 556.4 ps).
- The top's own shares (slow): core_clk registers 556.4 ps with 105.2 ps skew (325 and 40),
  partitions' core_clk pins up to 328.2 ps (325), cfg_clk skew 53.2 ps (40), sample registers behind
  the mux 617.0 and 622.5 ps with 90.0 ps skew (400 and 40), partitions' sample pins up to 402.5 ps
  (400): missed; the pad buffers took the early pins up to the latest, which the reroute left a few
  ps over the shares. SLVT share 17.8% of the top's cell area, 16.3% overall (32%): met.

The top's own register trees after routing (a probe on the same layout, extracted, slow): the
core_clk roots reach their registers at 451.2 to 485.8 ps (west), 476.3 to 497.8 (c0), 476.2 to
531.7 (c1), 460.6 to 502.1 (c2), 488.8 to 519.3 (c3) and 520.5 to 556.4 ps (east). The ECO edits now
pad each root in front of its root buffer up to the latest register of all (section 5 of
``flow/cavally_pim/eco_edit.tcl``, commit 5ff65b2): the edit trial on this layout gives 2, 3, 1, 3, 2
and 0 pads, which by the 16 ps that a pad measured in record 24 would put the top's core_clk
registers within about 483 to 556 ps. It has not been through a routed round.

Clock layers at global route
----------------------------

Record 24 read the routed core_clk H-tree's west branch on M6 and its east twin on M4. A probe ran
global routing on record 24's tree-step database twice (slow corner, global-route parasitics,
WIDE): with the database's clock layers M4 to M7, the partitions' core_clk pins came at 283.1 to
299.5 ps (the west columns first, as routed), their sample pins at 406.2 to 409.7 ps, the top's
core_clk registers at 457.4 to 542.2 ps, worst setup -122.3 ps; with ``set_routing_layers -clock
M5-M7``, 288.0 to 307.5 ps, 379.6 to 389.3 ps, 430.2 to 506.4 ps and -161.5 ps. The narrower layer
range took the trees 25 to 36 ps earlier and the top's core_clk spread from 84.8 to 76.2 ps, but left
the partitions' pins as far apart and the worst setup slack 39 ps lower; the paths behind that loss
were not read, and the flow keeps M4 to M7.

The configuration paths
-----------------------

In records 23, 24 and this one, setup missed only on paths from the register file's configuration
registers (cfg_clk, in the east region with the AXI4-Lite ports, at x = 905 to 935 um in record 24's placement) to the round
state of ``basis_tx`` (core_clk, at x = 320 to 360 um beside the SRAM window), one core period across
about 600 um of the channel with a comparator or an adder at the end.

Placement first (commit 49338f3): the east region's registers whose loads outside the region lay more
than 150 um away (the 100 configuration and CTRL registers) went 0.65 of the way toward those loads.
Placement trials from record 24's floorplan at 3 threads, with ``report_checks`` at placement
parasitics and ideal clocks:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - cfg_clk to core_clk (ps)
     - cfg_clk to cfg_clk (ps)
   * - d
     - none (record 24's placement)
     - -9.9
     - +591.6
   * - e
     - registers moved, their QN inverters left in the east
     - -240.8 (the value crossed the die and came back)
     - +163.5
   * - f
     - e, with the inverters and buffers on the way to the loads
     - +204.6
     - +163.6
   * - g
     - f, with each register's own next-state logic (the trial f tree step had restart_taken cross
       the die to CTRL's logic and back to the moved register: -51.8 ps after repair)
     - +226.0
     - +206.7

Trial g's tree step needed 9 resized cells in setup repair (record 24's: 145). The base run with
it (``make cavally_pim-final``) then ended global routing with 250 of overflow (M4 132, M2 59), nearly
all in the channel at x = 500 to 850 um, where record 24's had none. The moved registers drew their
write data, strobes and decode and their read back along the channel besides their values (read from
the netlist's structure; the wires were not counted). Its
incremental global route after repair had not ended after an hour, and it was stopped. The move was
taken out again.

In the RTL then (commit 57dbac8, a change after freeze with records 23 to 25 as its reason):
``basis_tx`` copies LEAD, DELAY, FORGET, PMAX, P0, LEAK and EXCITE and CTRL's ENABLE, RESTART and
STEP into core_clk registers of its own (100 flops), so that each crossing is wire alone; a round
takes a new value one core cycle later, which the specification now states. A request stays set in
the register file until its taken flag is seen on a cfg_clk edge, and a round takes no other request
before its trailer, so the copy's cycle neither loses nor doubles one. On the changed RTL: the model's
tests (20 passed, 1 expected failure), the unit benches, the four-state reset simulation (RESET_X
PASS) and ``signoff run --only lock,design,bench,coverage,mutants`` (bench 19 of 19, coverage and
mutants passed; the run with the configuration copies alone passed the same, with mutants) pass. A
placement trial from fresh synthesis with the configuration copies alone (before CTRL was taken in)
gave cfg_clk to core_clk +12.1 ps at placement, its worst path from ``u_regs/ctrl_step`` to
``source_valid``, which the CTRL copies now cut.

The top's base run on that RTL (``make cavally_pim-final`` on commit 57dbac8, 8 threads): at
placement (placement parasitics, ideal clocks) cfg_clk to core_clk +224.5 ps, its worst path now
``u_regs/ctrl_step`` to the copy ``u_basis_tx/step_q`` (four BUFx16f wire buffers and nothing else);
the tree step's setup repair met with 26 resized cells (record 24: 145) and its hold repair added
4,412 buffers (record 24: 4,456). Global routing ended with no overflow (setup -2.3 ps, hold
+13.8 ps by the flow's estimate there), and detailed routing with 0 violations after 13 iterations.
The flow's final report (before any ECO round): WNS -68.4 ps on the scan-enable port's path into the
TX FIFO (scan_clk; the placement's scan-enable chain, which the first ECO round replaces), core_clk
-19.7 ps inside ``u_basis_gen`` (``tag_number[3][3]`` to ``energy[21]``), hold -22.4 ps, 408 slew
violations, 7,504.6 um2 of standard cells. A probe on its final database and the flow's extraction
(slow corner) gives cfg_clk to core_clk +55.9 ps, at ``u_basis_tx/step_q`` (records 23 and 24's
layouts: -20.7 and -32.5 ps after their ECO rounds). Its ECO rounds and sign-off have not run.

Flow changes of this record
---------------------------

- ``Makefile``: each level's base run follows the content of its inputs, held as a hash under
  ``build/flow/stamps``; where it changed the base run is built again, and where not the run's files
  are dated after the checkout so that the flow goes on from its last stage (commits 0ccec69, e54c648).
- ``flow/common/eco.tcl``: a pin without access point and no new cell beside it has its own cell's
  wires destroyed and routed again (49338f3).
- ``flow/cavally_pim/eco_edit.tcl``: the root balance (5ff65b2).

The own scan shift simulation of the first round's netlist passes (36 chains, 64,439 flops, 10
lockup latches). Not applicable in the sign-off run: frozen (the configuration freezes nothing) and antenna (the kit
has no antenna rules). Not run in this record: the second ECO round's sign-off (it did not route),
gatesim, the flat DUAL and SHIFT runs (last run 16), and the mode switch and partition drop checks on
the top's new layout.
