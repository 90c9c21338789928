27: The ECO rounds' routing on the 40% base, and the SHIFT balance
==================================================================

This record takes record 26's base run of the top (the east band at 40% density, commit 5bb2296)
through its ECO rounds. It changes how the ECO stage routes (in a process of its own, a restart from
the round's input after a pin without access point, and in the end every net routed again from
scratch, after incremental routing failed in two ways), and adds the top's fifth ECO edit, which
brings the partitions' registers and the top's to the same lag in SHIFT as in WIDE. The tools' own lines are in ``27_excerpts.txt``.

The router in a process of its own
----------------------------------

Record 26's retries after a pin without access point (DRT-1231) ran in the process whose router had
stopped, and stood still (1,031 violations from the 5th to the 64th iteration). Commit 3ae1197 moves
the router into a process of its own (``flow/common/eco_route.tcl``), which reads the database that
the edits and repair write. The first round on the 40% base, at 12 threads, made the same edits and
repair as in record 26 (2,144 new or resized cells, 3,666 nets routed again), and its router stopped
on the same pin at the same point: 20,973 violations after the 0th iteration, 1,095 after the 1st,
DRT-1231 at ``u_basis_tx/g_leaf[2].u_stage/out_data[46]$_DFF_P_/SI`` in the 2nd. The router's
process then moved the 5 new cells beside that pin 4 um away, ran the incremental global route
again and wrote the database; a new process routed it from there: 21,697 after the 0th iteration,
2,899, 1,937, 67, 2, 2 and 0 after the 6th.

The layout was not usable. The flow's report on it: setup -917.8 ps (``u_window/newest[5]`` to
``u_regs/s_axil_rdata[5]``, 737 ps of wire delay into one buffer), TNS -19,266 ps, 54 slew
violations up to 2,848 ps, 94 setup endpoints. The net behind that wire delay,
``u_regs/net12171``, joins two cells 61 um apart in the channel between the partition rows (x =
803.7 and 864.5 um, y = 98 um); its route ran west along the channel to x = 716 um, south down the
channel between the third and fourth partition columns to the die's edge strip at y = 3 um, east
along the strip and back north to the channel. Its global route guides, stored in the database,
covered the same detour (141 guides over x = 715 to 898 um, y = 3 to 107 um; 13 guides over x =
804 to 918 um, y = 54 to 101 um in the round's input). A probe that lists every net whose guides'
half perimeter exceeds twice its pins' plus 40 um found 38 such nets in the round's database, all
with pins in the channel east of x = 716 um and guides about 280 um around partition ``u_part3``;
on record 25's signed first round and on record 26's round on record 25's base (stopped before
routing) it found none.

Cause: the incremental global route of an ECO round starts from a routed design. It counts every
routed wire as an obstruction of its tracks, and then takes the layer adjustment of the flow's own
global route (25% of every layer, which the database keeps) off what remains. Where the router had
filled the channel by the east band to more than three quarters of its tracks, the global route saw
no room there and sent the round's nets around the partition. The round's own edits and repair,
run again on the same input with the retry's move made before the global route ends (below), left
69 such nets in the guides; with the adjustment set to 0 for the ECO's global route, none
(commit 523d535).

A restart from the round's input
--------------------------------

With the move of the cells beside a blocked pin made in the router's own process, a second
incremental global route started in that process from a database whose round's nets had lost their
wires. The stage now writes the blocked pin to ``6_eco_blocked.txt`` and starts the round again from
its input: ``eco.tcl`` makes the same edits and repair, moves the new cells beside each listed pin
before its incremental global route ends, and routes those pins' cells' nets again; the router then
runs in a new process. The make target allows four attempts.

On the round's second attempt (the global route without adjustment, the 5 cells beside the first
pin moved) the router stood at 20,737 violations after its 0th iteration and 1,105 after its 1st,
and stopped in its 2nd on ``u_status/u_reinits/value[5]$_SDFF_PP0_/SI``, a cell with no new cell
within reach. The third attempt (20,746, then 1,097) stopped in its 2nd iteration on
``u_basis_gen/u_multiplier/product_imag[17]$_DFF_P_/D``. Three stops on three pins, each in the 2nd
iteration, two of them far from any new cell, are not the new cells' doing. The router raises
DRT-1231 where a worker's box takes in a pin of one of its nets but none of the access points that
the pin access step chose for that pin. A fourth attempt, started again from an empty folder with
the router asked for six access points a pin instead of its default three
(``-min_access_points 6``), stopped in its 2nd iteration on the first attempt's pin again (20,881,
then 1,074); that option was taken out again.

Routing the whole design again
------------------------------

The flow's own runs route from scratch, and none of them stopped so (the base runs of run 19 and
records 24, 25 and 26). The ECO
stage now routes every net again once any net changed: it destroys every signal net's wires, runs
the flow's global route (with the flow's arguments and its layer adjustment) and then the router
from scratch; the placement stays incremental (only the new and resized cells move). The SHIFT
balance (the fifth edit) runs in the first round with the others.

The first round, routed again from scratch
------------------------------------------

Run: ``make -o cavally_pim-final cavally_pim-eco1`` at 12 threads on record 26's base (commit
973358b's stage), from an empty round folder.

The edits: the scan-enable tree (96 buffers removed, 340 buffers in 4 levels, 36 repeaters), 8
repeaters on each sample mux leg, 3 clock nets split, no pad on the partitions' core_clk pins (the
routed tree reached them at 333.3 to 344.1 ps), 32 pad buffers on their sample pins, and the SHIFT
balance: by the round's estimate the top's core_clk registers at 710.7 ps in SHIFT (529.3 ps in
WIDE) and the partitions' registers at 777.6 ps (511.4 ps), 84.8 ps more lag than in WIDE; the 3 pad
buffers of the partitions' scan_clk root (73.6 ps) were removed and 1 pad buffer put in front of the
top's own three scan_clk loads. The repair: repair_design with the 150 um wire bound (170 slew
violations, 202 long wires, 410 buffers in 294 nets, 20 resized), setup (50 endpoints, 11 buffers,
40 resized, its estimate +41.9 ps against the 40 ps margin), hold (1,484 endpoints, 73 hold buffers,
its estimate +15.0 ps); 2,157 new or resized cells, 3,690 nets changed.

The flow's global route of every net: no overflow after 11 extra iterations, 639,335 um. The router
from scratch: 17,714 violations after its 0th iteration, 2,212, 1,622, 36, 2, 2, and 0 after its
6th, with no stop; 546,985 um of wire.

The flow's report on the round's layout (extracted, SS): setup -63.6 ps, TNS -2,788 ps, 113
endpoints; the worst path is the core reset synchronizer's output (``u_core_rst_sync/rst_stage2``,
clocked at 510.9 ps) through the reset buffer tree to ``u_status/status[15]`` (clocked 60.6 ps
earlier, 987 ps of data path); hold met, 3 slew violations (up to 16.6 ps over, a scan input in
``u_basis_gen``), no capacitance violation. The repair had met setup with its 40 ps margin against
the base's extraction; routing every net again moved the wires of nets that the round had not
touched, and the margin did not cover that on the reset tree. The second round repairs against
this round's extraction (below).

``cavally_pim_run27_eco1.png`` is this round's layout (macros grey, the units' cells in colour).

Sign-off of the first round
---------------------------

Run: ``signoff run -j 5 signoff/cavally_pim.toml -D variant=eco1 --only
lock,design,size,logic,timing,layout,lvs,levels`` (signoff 1.6d; 2,493 s) and ``--only drc -j 3``
in a folder of its own.

SIGNOFF FAIL (not signed off): 19 checks pass (placement, size, structure, design, grid, equivalence,
crossings, macros, power, LVS, routing, RTL, parasitics, corners, clocks, constrained, SDC, levels,
lock); electrical fails on slew at 3 pins (336.6 ps at SS against 320: a scan input of
``u_basis_gen/u_multiplier/product_real[9]`` and two pins of ``u_rank``'s tracker 4); open: slack
(setup -63.4 ps at 113 of 15,948 endpoints in WIDE and DUAL at SS, the reset tree; hold -1.9 ps at
4 endpoints in DUAL at SS, ``rx1_tdata[34]`` into ``u_part1``; hold at FF and SHIFT met), the
supply drop (3.03% and 3.10%, the tool's point load, as in records 18 to 25) and the exceptions'
audit (6 of 43 exceptions match no path, as in records 20 to 25). Figures: 40,008 synthesized cells,
7,371.8 um2 of cells by its count, 546,990 um of wire, 546.07 mW, 55,085 timed endpoints.

Flat timing (``scripts/flat_timing.tcl``, both netlists, each copy's SPEF, at 2 threads a run):

- WIDE and DUAL at SS: setup core_clk -63.4 ps at 113 endpoints (the same paths), cfg_clk +66.7 ps,
  bounded paths +24.3 ps. At FF: hold core_clk +4.4 ps, cfg_clk +11.9 ps, smp_w +12.1 ps (WIDE),
  smp_d +9.8 ps (DUAL).
- SHIFT: setup met (+500.0 ps); hold at FF -2.1 ps at 12 endpoints, all ``tx_tdata`` ports into the
  TX FIFO (the tester's 60 ps input hold). The 536 paths from ``basis_tx`` into the partitions'
  ``u_basis_rx`` (-46.6 ps on record 25's layout) no longer miss.
- Clock figures (SS / FF): core_clk 536.0 ps insertion, 90.7 / 97.8 ps across the block (was 105.2 /
  109.2 ps on record 25's layout); cfg_clk 520.0 ps, 41.2 / 67.7 ps; sample behind the muxes 636.6
  and 634.6 ps, across the block smp_w 88.9 / 111.6 ps and smp_d 87.6 / 103.3 ps (limit 100, missed at
  FF); legs within 56.5 / 33.1 ps (limit 40, missed at SS, at ``u_part1``'s RX FIFO); each
  partition's own skews 43.6 / 44.5 ps (core_clk) and 7.9 / 9.0 ps (sample).

The kit's DRC deck (``--only drc``, 4,784 s): PASS, on 399 of the die's 1,995 windows.

The top's own clock shares (``scripts/clock_tree.tcl`` on the top's netlist and SPEF with the
partition's views, the step of ``scripts/clock_figures.sh``; SS / FF): core_clk registers 535.0 /
393.6 ps with 89.8 / 97.8 ps skew (325 and 40, missed), the partitions' core_clk pins up to 324.9 /
231.2 ps (325, met), cfg_clk skew 41.2 / 67.7 ps (40, missed), sample registers behind the mux 636.6
and 630.8 ps with 83.8 ps skew (400 and 40, missed), the partitions' smp_w pins up to 372.1 ps (met)
and smp_d pins up to 416.9 ps (``u_part1/smp_d``; 400, missed at SS): the pads that the round put at
the pins against the base's routed arrivals overshot once the clock nets were routed again. The
SLVT share (``scripts/slvt_share.tcl``): the top's own cells 20.9% (17.4% of area), overall 18.8%
(16.3%), within 32%.

Scan shift (``scripts/scan_shift.sh cavally_pim`` on the round's netlist with the partition's): PASS, 36
chains, 64,539 flops, 10 lockup latches, 2,246 cycles.

The mode-switch simulation (``scripts/mode_switch.sh --top`` on the round's netlist): FAIL. In zero
delay its four runs pass (10 switches each, every phase at least 1,017 ps); in unit delay (1 ps on
each of the 1,531 cells of the clock paths, none on data) all four fail before any switch, the
bench reading wrong energies at its step 2 (``WORST_ENERGY`` 0x0003d4c4 against 0x0001b223).
Record 23's netlist passed both. Not analysed; a capture clock with more cells than its launch
clock races in that model (the ECO rounds since record 24 pad the partitions' clock pins), but
that is not shown. It stays a listed miss.

Not run on this layout: the partitions' supply drop.

The second round
----------------

Run: ``make -o cavally_pim-final -o cavally_pim-eco1 cavally_pim-eco`` at 12 threads on the first
round's layout. The repair against the first round's extraction, with no margin: 1 slew buffer, the
113 setup endpoints (10 buffers, 17 resized, 12 cloned, 9 pin swaps; its estimate +25.1 ps), no hold
endpoint; 28 new or resized cells, 53 nets changed, and the 4 nets whose pins the first round's
repair swapped. The global route of every net: no overflow. The router from scratch: 18,348
violations after its 0th iteration, 2,383, 1,717, 41, 8, 4, 4, and 0 after its 7th.

The flow's report (extracted, SS): setup -21.9 ps, TNS -714.8 ps, 78 endpoints; the worst path again
from the core reset synchronizer through the reset tree, to ``u_status/u_rounds/value[27]``; 2 slew
violations (330.1 ps at ``u_basis_tx/g_column[0].u_stage/_091_/A``), 1 hold endpoint failing, no
capacitance violation. Routing every net again moves the long reset tree's wires by more than the
repair's margin each time; the reset tree from one synchronizer to every core_clk register of the
top crosses the die (987 ps of data path on the first round's worst path), and a structural fix
(a reset synchronizer near the east band, or a registered copy of the reset there) would take it
out of the ECO's reach.

Flat timing of the second round (the same script): WIDE at SS setup core_clk -21.6 ps, bounded paths
-39.2 ps (a new miss), cfg_clk +25.3 ps; at FF hold core_clk -1.1 ps; SHIFT hold at FF -17.4 ps,
TNS -2,529 ps. Clock figures: core_clk across the block 92.6 ps (SS) and 104.1 ps (FF), smp_w 114.3
ps (SS) and 133.2 ps (FF), smp_d 121.5 ps (FF), legs 55.5 ps (SS) and 32.3 ps (FF). Routing every
net again also routed the clock nets again, so the trees that the first round's edits had balanced
against the base's routed arrivals (the pads at the partitions' pins, the SHIFT balance) moved: the
second round is better in functional setup and worse in every clock figure and in SHIFT hold. The
next change to the stage keeps the clock nets' wires through a round (only signal nets routed
again), so that the balance made against routed arrivals holds.

Its sign-off (``signoff run -j 5 signoff/cavally_pim.toml --only
lock,design,size,logic,timing,layout,lvs,levels``, the default variant ``eco``): setup -39.2 ps at
79 of 15,948 endpoints in WIDE and DUAL at SS, ``scan_in[32]`` to
``u_tx_ingress/u_fifo/storage[6][11]``'s scan input (the port's bound); hold met in every mode and
corner; slew over at 2 pins (330.1 ps); LVS, equivalence, routing, power, crossings, parasitics and
corners pass. The command's verdict: SIGNOFF PARTIAL (not signed off), 19 checks pass, open: the
supply drop and the exceptions' audit (the 'tool:' items), slack and electrical (listed in
``signoff/pending``); worst hold slack +4.4 ps; 7,375.3 um2 of cells by its count, 547,550 um of wire,
546.09 mW. Its DRC deck (``--only drc -j 3``, in a folder of its own): PASS, on 399 of the die's 1,995
windows.
