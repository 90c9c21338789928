28: A reset stage in each core unit, ECO routing on the base's global routes, long links rebuilt
=================================================================================================

Record 27's first ECO round missed setup only on the core reset tree, and its second round, which
routed every net again, lost clock balance. This record registers the core reset once more in each
of the top's core units (RTL, commit 807d0a8), builds the top's base run again on that RTL, changes
the ECO stage so that it keeps the base's global routes and the clock nets' wires (commit e07fe77),
and adds three ECO edits for long links between units (commits 3720f07 and later). It also finds
the cause of record 27's unit-delay mode-switch failure in the simulation's delay model (commit
592dfd8). The tools' own lines are in ``28_excerpts.txt``.

The core reset, registered in each unit
---------------------------------------

On record 27's first round every endpoint within 20 ps of failing (180, by a probe of the round's
database at SS) was a path from ``u_core_rst_sync/rst_stage2`` through the reset's buffer tree, 138
of them into ``u_status`` and 42 into ``u_rank``, both in the east region, up to -63.6 ps. One
synchronizer near the die's centre drove every core_clk register of the top in one cycle (987 ps
of data path on the worst). The window, basis generator, basis transmitter, ranking and status
units now register the synchronized reset at their entry (``unit_rst_n``), so that its fan-out
starts inside each unit. The five units enter and leave reset one core_clk edge after the
synchronizer, all on the same edge; the specification's section Resets says so. The registers are
scan flops; in test mode they follow the pin one edge late.

The top's bench, coverage and mutants pass on the new RTL (``signoff run --only
lock,design,bench,coverage,mutants``: 19 bench items, 3 coverage items, 2 mutant items). The ranking
unit's own bench modelled the unit's reset window cycle by cycle, and failed on the new RTL at cycle
6,243 (the table read back entries that the reference had cleared). It now drives ``rst_n`` one
cycle ahead of the window that it models, and a one-cycle reset's bursts start once the unit has
left reset; it passes on the new RTL and fails on the old one (cycle 6,269). The four-state reset
simulation passes.

The mode-switch simulation in unit delay
----------------------------------------

Record 27's first round failed the top's mode-switch simulation in unit delay before any switch. A
comparison of every top-level net of a zero-delay and a unit-delay run (the first differences at
the smp_w edge at 128.487 ns) found the cause in the TX ingress: 101 storage registers of the TX
FIFO hang on clock leaves behind one more repair wire buffer (``wire14407``, and the copy that the
ECO made of it) than the write-pointer registers that launch into them, 18 cells against 17. In the
unit-delay model each clock cell takes 1 ps and data paths none, so those registers' clock and data
changed in the same picosecond and they took each beat on the push edge, one slot early; the
partitions then received wrong basis words. Zero delay, which keeps the RTL's order, passed, and
so did the same netlist with the 1 ps taken off those two buffers. This is the model's doing, not
the layout's: static timing holds these paths (and the leg-register paths into ``tready_reg``, which
raced by 1 ps without harm) with positive hold slack.

The unit-delay copies of registers and latches now switch 50 ps after their clock, about their
clock-to-output at SS; clock buffers, gates and muxes keep 1 ps. Record 27's first round then
passes in zero and unit delay (8 runs, 80 switches, every phase at least 1,017 ps), the partition's
80 runs pass, and the six bad inputs of ``--bad`` still fail.

The ECO stage on the base's global routes
-----------------------------------------

Record 27 routed every net again after a round, with the flow's global route, which moved the
clock nets' wires and with them the balance that the round's edits had made against routed
arrivals. The stage now takes every signal net's wires off before the round's incremental global
route starts (so that route no longer counts them as obstructions, record 27's detours), keeps the
base's global routes of the nets that the round leaves alone, gives new routes to the changed nets,
and routes every signal net again from scratch; clock nets keep their wires unless the round
changes them.

A trial of the first round on record 26's base (4 threads): 48,632 of 49,288 nets unwired, 3,590
nets given new global routes (no overflow), no detour by record 27's guide probe; the router
20,277 violations after its 0th iteration, then 2,124, 1,237, 93, 18, 7, 7 and 0 after its 7th, with
no stop on a pin without access point.

The base run
------------

Run: ``make NUM_CORES=8 cavally_pim-final`` on commit 807d0a8. The global route: no overflow
(13.82% of the resource). The router: 20,302 violations after its 0th iteration, then 2,328, 1,871,
60, 12, 4, 4 and 0 after its 7th (40.6 minutes). The flow's report: setup -264.2 ps, TNS -8,103 ps,
146 endpoints, 230 slew violations; record 26's base had -89.2 ps and 12 endpoints. Its worst paths
are long links between units through the flow's wire buffers: ``u_regs/excite[9]`` (east region) to
its core_clk copy in ``u_basis_tx`` about 600 um west, and the partitions' status outputs into
``u_status`` (``u_part4/sts_strobe_err``, -161.4 ps, through wire buffers up to about 200 um apart,
143 and 148 ps a stage; +58.2 ps on record 26's base). The reset tree no longer appears.

The first round
---------------

Run: ``make ECO_CORES=12 -o cavally_pim-final cavally_pim-eco1`` on the base, commit e07fe77's
stage. The edits: the scan-enable tree (100 buffers removed, 340 in 4 levels, 34 repeaters), 9
repeaters on each sample mux leg, 2 clock nets split, 2 pad buffers on the partitions' core_clk
pins and 26 on their sample pins, and the SHIFT balance (by the round's estimate the top's core_clk
registers at 697.2 ps in SHIFT and 481.3 ps in WIDE, the partitions' registers at 785.3 and 480.1
ps, 89.3 ps more lag in SHIFT; the 3 pad buffers of the partitions' scan_clk root, 78.8 ps, removed
and 1 put in front of the top's own scan_clk loads). The repair: 258 slew violations and 289 long
wires (506 buffers in 426 nets, 20 resized), setup at 81 endpoints (40 buffers, 100 resized, 8 pin
swaps), which stopped at -128.0 ps against its 40 ps margin on ``u_status/rx_strobe_arrived[4]``
(RSZ-0062), and hold at 1,400 endpoints (284 hold buffers). 1,927 new or resized cells, 3,284 nets
changed, 3,150 nets given new global routes (no overflow); 49,471 of 50,112 nets unwired. The router:
24,181 violations after its 0th iteration, then 2,052, 1,262, 69, 12, 12 and 0 after its 6th, with
no stop.

The flow's report: setup -374.5 ps, TNS -4,332 ps, 47 endpoints, 34 slew violations (up to 655.8
ps), 5 hold endpoints. By a probe of the round's database at SS the endpoints within 20 ps of
failing were 44 from ``u_regs`` into ``u_basis_tx`` (the configuration registers' core_clk copies,
-374.5 ps), 4 from the partitions' status outputs into ``u_status`` (-232.9 ps), 5 from
``u_window`` into ``u_regs`` (-83.2 ps), 1 from ``u_window`` into ``u_status`` and 2 inside
``u_basis_tx``; none on the reset. On the worst, the repair's new wire buffer ``wire20691`` stood
at the die's south edge strip (y = 2.7 um) between ``wire19233`` in the channel by the partitions'
fourth column and ``wire20690`` in the channel between the rows (y = 98 um): the legalizer had moved
it off the partition that its straight route crossed, and the wire to ``wire20690`` had 655.8 ps of
slew. Of the round's new buffers, 11 stood in an edge strip with every other pin of their nets in
the die's middle band.

Flat timing of the first round (``scripts/flat_timing.tcl``, 2 threads): WIDE at FF, hold met
(core_clk +1.7 ps, cfg_clk +15.1 ps, smp_w +6.3 ps, smp_d +22.9 ps), core_clk across the block
78.8 ps (record 27's first round 97.8 ps), cfg_clk 41.3 ps, the legs within 22.3 ps (56.5 ps at SS
on record 27), every partition's own skew 44.5 ps (core_clk) and 9.0 ps (sample); the sample
clocks across the block 217.6 ps (smp_w) and 225.4 ps (smp_d), earliest at the lockup latch
``scan_lockup_0_0``. WIDE at SS: setup core_clk -374.5 ps, cfg_clk -83.2 ps, bounded paths -158.8
ps.

The second round, with the long links rebuilt
---------------------------------------------

Three edits of the second round rebuild the long links that the first round missed on (the
repair's wire buffers go, and each load farther than 80 um from its driver gets a chain of BUFx12f
repeaters along the route with the fewest on a macro, as the scan-enable tree's upper nets do): the
partitions' status outputs into ``u_status`` (24 nets, 115 repeaters), the nets from ``u_regs`` into
the configuration copies in ``u_basis_tx`` (97 nets, 797 buffers removed, 748 repeaters) and the
nets from ``u_window`` into ``u_regs`` and ``u_status`` (23 nets, 142 buffers removed, 170
repeaters). The repair against the first round's extraction, with no margin, then found 2 slew
violations and 3 setup endpoints, and stopped at -3.6 ps at ``u_basis_tx/enable_q`` (its estimate).
1,037 new or resized cells, 1,196 nets changed, 1,178 nets given new global routes (no overflow),
51,192 of 51,875 nets unwired. The router: 30,827 violations after its 0th iteration, then 3,510,
2,189, 491, 159, 46, 29, 10, 5, 3, 3 and 0 after its 11th, with no stop.

The flow's report on the second round: setup -103.3 ps, TNS -173.7 ps, 3 endpoints; 2 slew
violations (361.9 ps at ``wire20687/A``); hold -2.5 ps at 1 endpoint (``u_basis_tx``'s leaf stage
into ``u_part2``). The worst path is new: ``u_basis_tx``'s own reset register (``unit_rst_n``, in
the west of the channel) through the unit's reset buffers to the sync-reset gate of
``free_arrived[6]``, whose register stands by partition 6's pins about 500 um east; the gate was
placed beside the reset source, so the long wire runs after it (seven wire buffers, 1,501 ps
arrival against 1,398 ps required). The repair's estimate had this path above -3.6 ps: the
second round's routing moved it by about 100 ps. ``cavally_pim_run28_eco.png`` is the second round's
layout.

Sign-off of the second round
----------------------------

Run: ``signoff run -j 6 signoff/cavally_pim.toml --only lock,design,size,logic,timing,layout,lvs,levels``
(signoff 1.6d, the default variant ``eco``; 2,473 s) and ``--only drc -j 4`` in a folder of its own.

SIGNOFF PARTIAL (not signed off): 19 checks pass (lock, placement, size, structure, design, grid,
equivalence, crossings, macros, power, RTL, LVS, routing, parasitics, corners, constrained, clocks,
SDC, levels); open: slack, electrical, and the two 'tool:' items (the supply drop, 3.03% and 3.10%,
and the exceptions' audit, 6 of 43 exceptions matching no path), tried again on this layout with
the same result. Slack: setup -103.3 ps at 21 of 15,958 endpoints in WIDE and DUAL at SS, TNS -770.5
ps; the worst endpoints by group: ``u_basis_tx/unit_rst_n`` to ``free_arrived[6]`` (-103.3 ps),
``scan_in[32]`` to the TX FIFO (the port's bound, -81.0 ps), ``u_window/newest[8]`` to
``u_regs/s_axil_rdata[8]`` (cfg_clk, -58.0 ps), ``u_part4`` to ``u_status/rx_strobe_arrived[4]``
(-42.3 ps, -161.4 ps on the base), ``u_rank/unit_rst_n`` to a burst tracker by partition 4 (-40.5
ps). Hold is met in every mode and corner (+3.7 ps). Electrical: slew 361.8 ps at ``wire20687/A``
and 336.4 ps at ``wire21173/A`` (320). Figures: 40,042 synthesized cells, 7,487.6 um2 of cells by
its count, 591,240 um of wire, 545.86 mW, 55,120 timed endpoints.

Two units now span the die with one reset register: ``basis_tx``'s register is clocked from the
c0 region's tree (the west of the channel) while its arrival registers stand by each partition, and
``u_rank``'s stands in the east region while its trackers stand by their partitions. On the worst
path the sync-reset gate of ``free_arrived[6]`` stands near the reset register, so the long wire
runs after the gate (seven wire buffers, 1,501 ps arrival against 1,398 ps required).

Own checks of the second round
------------------------------

- Flat timing (2 threads a run): WIDE at SS setup core_clk -103.2 ps, cfg_clk -58.0 ps, bounded
  paths -152.0 ps at 20 endpoints (the views-based sign-off reads -81.0 ps for the worst of them);
  WIDE at FF hold met (core_clk +1.0 ps, cfg_clk +14.9 ps, smp_w +9.2 ps, smp_d +22.9 ps); DUAL
  repeats WIDE's figures (hold smp_d +11.6 ps at FF). SHIFT:
  setup met, hold at FF -16.8 ps (scan_clk, TNS -571.3 ps). Clock figures (SS / FF): core_clk
  533.7 ps insertion and 81.7 / 85.8 ps across the block, cfg_clk 475.7 ps and 26.4 / 48.9 ps, sample
  behind the muxes 610.1 and 617.5 ps, the legs within 35.1 / 28.6 ps, each partition's own skew
  43.6 / 44.5 ps (core_clk) and 7.9 / 9.0 ps (sample): met. The sample clocks across the block miss,
  307.2 / 212.1 ps (smp_w) and 318.8 / 212.1 ps (smp_d), at the lockup latch ``scan_lockup_0_0``,
  whose clock pin hangs on the c0 sample region's root net (``sample_clock_regs_c0``, 2 loads: the
  latch and the region's tree); on record 26's base it hung on a net near the leaves.
- The top's own clock shares (``scripts/clock_tree.tcl`` at SS): core_clk registers 531.1 ps with
  79.1 ps skew (325 and 40, missed), the partitions' core_clk pins up to 323.2 ps (met), cfg_clk
  skew 26.4 ps (met), sample registers behind the mux 583.2 and 579.1 ps with 280.3 ps skew (400 and
  40, missed at the lockup latch), the partitions' smp_w and smp_d pins up to 395.5 and 399.9 ps
  (met), legs 30.6 ps (met).
- SLVT share: the top's own cells 21.9% (17.7% of area), overall 18.9% (16.3%), within 32%.
- The partitions' supply drop fed at the real crossings (``scripts/partition_drop.sh``): 0.910% on
  VDD (``u_part0``) and 0.816% on VSS (``u_part5``), within 1%.
- The mode-switch simulation on the round's netlist: PASS in zero and unit delay (8 runs, 80
  switches, every phase at least 1,017 ps).
- Scan shift (``scripts/scan_shift.sh cavally_pim`` on the round's netlist with the partition's):
  PASS, 36 chains, 64,544 flops (the 5 new reset registers among them), 10 lockup latches, 2,246
  cycles.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - record 27, first round (sign-off)
     - record 28, second round (sign-off)
   * - setup, WIDE and DUAL at SS
     - -63.4 ps at 113 endpoints
     - -103.3 ps at 21 endpoints
   * - hold
     - -1.9 ps at 4 endpoints (DUAL, SS)
     - +3.7 ps
   * - slew over 320 ps
     - 3 pins (336.6 ps)
     - 2 pins (361.8 ps)
   * - core_clk across the block, flat, SS / FF
     - 90.7 / 97.8 ps
     - 81.7 / 85.8 ps
   * - leg match, flat, SS / FF
     - 56.5 / 33.1 ps
     - 35.1 / 28.6 ps
   * - sample across the block at FF, flat
     - 111.6 ps
     - 212.1 ps (lockup latch)
   * - SHIFT hold at FF, flat
     - -2.1 ps
     - -16.8 ps
   * - mode-switch simulation, unit delay
     - fails (the model)
     - passes

Not run, and next
-----------------

The SHIFT hold misses of the second round (a probe of flat timing at FF) are 104 endpoints from
``u_basis_tx``'s leaf stages into the partitions' ``u_basis_rx`` (45 into ``u_part2``, 40 into
``u_part6``, 11 into ``u_part0``, 7 into ``u_part4``) and one from ``u_part3`` into ``u_rank``: the
partitions' registers again lag the top's more in SHIFT than in WIDE, where the SHIFT balance takes
the 80.3 ps that a partition's scan_clk pin adds from record 25's layout. The bounded paths that
flat timing reads 71 ps worse than the views-based sign-off were not traced. No third round was run. The next
changes: a reset register beside each far group of ``basis_tx``'s and ``u_rank``'s registers (or
the sync-reset gates moved beside their registers), the lockup latch's clock pin moved from the
region's root net to a leaf of the region's tree, and the remaining long links (the ``scan_in``
ports' bounds) given repeater chains like edits 6 to 8.

The kit's DRC deck on the second round (``--only drc -j 4``, 3,616 s): PASS, on 399 of the die's
1,995 windows.
