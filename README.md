Cavally-PIM
===========

Cavally-PIM locates passive intermodulation in a 32T32R massive-MIMO radio unit. The top level
`cavally_pim` keeps a 2,048-sample window of four TX chains in SECDED-protected SRAM, forms 16
third-order basis terms per sample index, and broadcasts them to eight hardened partitions `pim_part`.
Each partition runs an exponentially weighted RLS update for four RX chains and returns the energy of
every coefficient. The top ranks the 512 energies and reports the worst RX chain and term over
AXI4-Lite. The target is ASAP7 at 983.04 MHz, closed at SS 0.63 V 100 C (hold also at FF) in the
modes WIDE, DUAL and SHIFT.

![pim_part routed (run 14): register files on the outer edge, sequencer (brown), MAC (orange), RX stream (blue), basis buffers (green)](runs/pim_part_routed.png)

The design is not signed off. The partition `pim_part` is routed to GDS from this repository's flow
and its sign-off gives SIGNOFF PASS (run 14, rebuilt from an empty folder to the same figures in run
15 and on new machines in records 24 and 29), with every own clock target of the partition met. The
top level `cavally_pim` on the RTL at this commit is routed to GDS as a base run and three ECO rounds
(records 30 to 32); the third round's layout is the top's final one, which `make own-checks`,
`make views` and `make signoff` read. Its sign-off gives SIGNOFF FAIL: clock slew at TT is over its 60 ps at 10 of
7,142 clock pins (77.9 ps, a leaf of the third burst tracker in the row channel), setup misses by
53.1 ps at 2 endpoints (the window-to-status link across the die), slew by 149.5 ps at 5 pins of two
status links (469.5 ps against 320), and the supply drop and the exception audit stay open where the
sign-off command itself reads wrong; hold and recovery are met in every mode and corner, and LVS,
equivalence, routing, power, crossings and the other checks pass, as does the kit's DRC deck (399 of 1,995 windows). Flat timing adds a SHIFT
hold miss at FF of 4.7 ps at 4 endpoints, and the top's own clock shares for its core_clk and
sample registers stay missed. `signoff/pending` and the open items below give each miss with its
figure; the history of the layouts is in `runs/runs.rst` and the records beside it.

RTL freeze: the RTL was frozen at commit 474cded. After freeze an RTL change needs a reason from a
report, a review or a failing test. Three changes followed: commit 57dbac8 (`rtl/top/basis_tx.v`, core_clk
copies of the configuration and CTRL values), for the setup misses of records 23 to 25 on those paths;
commit 807d0a8 (the five core units of the top register the synchronized core reset at their entry),
for record 27's setup misses on the reset tree across the die; and the change of record 29 (a reset
register beside each partition's group of `basis_tx` and `rank` registers, a link register on each
partition's status output, and a cfg_clk copy of the window's index in front of the register file's
read multiplexer), for record 28's setup misses on those paths.

Targets and results
-------------------

Figures are from the runs named in the last column (records in `runs/`). Partition figures are from
run 14, built and signed off with this repository's flow, timed by `signoff run` at SS 0.63 V 100 C
and FF with extracted parasitics, 5% OCV and 3% setup uncertainty. Figures that rest on the register
files' typical-only timing views are estimates, as the command notes.

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| core_clk setup, pim_part, WIDE and DUAL | slack >= 0 at SS | +40.9 ps | 14 | met |
| Hold, pim_part | >= 0 at FF | +9.2 ps | 14 | met |
| SHIFT setup, pim_part | slack >= 0 | +1,341.4 ps | 14 | met |
| `signoff run`, pim_part | SIGNOFF PASS | SIGNOFF PASS, 28 checks (IR drop 0.86%, DRC 0, 62.5 mW); the same figures rebuilt on a new machine, twice | 14, 24, 29 | met |
| pim_part core_clk insertion (own, partition target) | 270 ps | 221.9 ps at SS, 153.6 ps at FF | 14 | met |
| pim_part core_clk skew (own) | 60 ps | 43.6 ps at SS, 44.5 ps at FF | 14 | met |
| pim_part sample insertion through its mux (own) | 300 ps | smp_w 227.2 ps, smp_d 230.6 ps at SS (run 07: 307.9 ps) | 14 | met |
| smp_w and smp_d leg match (own) | 40 ps | 3.4 ps at SS, 1.6 ps at FF | 14 | met |
| pim_part size | 27,000 cells planned | 51,004 placed cells routed (48,921 synthesized), MAC_UNITS = 1 | 14 | over the estimate |
| cavally_pim size | 18,000 cells planned | 41,588 placed cells of its own (13,533 tap cells besides) | 16 | over the estimate |
| Placed setup, cavally_pim, WIDE and DUAL | >= -51 ps | core_clk +74.1 ps, cfg_clk +92.6 ps, smp_w/smp_d +137.2 ps | 06 | met at placement |
| Top clock tree: insertion 595 ps (core) and 700 ps (sample) flat, skew 100 ps across the block, legs within 40 ps | see limits | record 32, third ECO round (SS / FF, flow extraction, flat, WIDE): core_clk 525.5 / 388.4 ps with 82.0 / 84.3 ps across the block, cfg_clk 507.8 / 368.8 ps with 7.3 / 48.7 ps, sample behind the muxes 589.2 and 591.9 ps at SS with 39.8 / 47.6 ps (smp_w) and 44.7 / 42.9 ps (smp_d) across the block, legs within 15.6 / 16.0 ps: met; the top's own shares (SS): cfg_clk skew 7.3 ps (40): met (48.7 ps at FF: missed); core_clk registers 525.5 ps with 82.0 ps skew (325 and 40), sample registers 585.9 ps (400): missed; the partitions' pins met (314.1 and 374.6 ps) | 32 | flat figures and cfg_clk's share met; the top's own core_clk and sample shares missed |
| Top global route | no overflow | 0 on record 30's base (18 extra passes) and in each ECO round's incremental global route (records 30 to 32) | 30, 32 | met |
| Top detailed routing | no violation | record 32, third ECO round: 0 after its 21st iteration (11,073 after its first pass); the kit's DRC deck on it 0 (399 of 1,995 windows); the second round 1 after its 30th iteration and 0 once the mend routed its two nets again | 32 | met |
| Top setup and hold, routed (`signoff run`, extracted) | slack >= 0 | record 32, third ECO round: WIDE and DUAL setup -53.1 ps at 2 of 16,072 endpoints at SS (`u_window/ecc_uncorrectable[2]` to `u_status/uncorrectable_arrived[2]` across the die), hold +15.2 ps and recovery +291.1 ps (met in every mode and corner), slew 469.5 ps at 5 pins at SS (320; `u_status/reinit_link[4]`'s scan input and the first repeater of `u_status/missed_link[4]`'s output) | 32 | open |
| Top supply drop | 1% | `signoff run`: 3.03% (VDD), 3.10% (VSS) on record 32's third round, each partition's current at its centre; own check fed at the real crossings (partition grid only): 0.910% (VDD) and 0.816% (VSS) on the same round | 32 | open (tool) |
| pim_part rebuild before the clock fixes | SIGNOFF PASS | FAIL: IR drop 1.31% (VDD) at a clock leaf buffer, clock slew 94.0 ps at 19 pins (register-file clock hung behind another file) | 12 | fixed in run 14 |
| SLVT share | 32% | pim_part 18.5% of cells (16.1% of area); the top's own 20.2% of cells, overall 18.7% on record 32's third round | 14, 32 | met |
| Chain update | 512 / MAC units + 96 = 608 cycles | 515 (partition bench), 509 (top bench) | signoff bench | met |
| MAC units | 1 to 2 | 1 | ID register, top bench | met |
| Bench, coverage, mutants, both levels | pass | pass | CI | pass |
| Four-state reset simulation (own) | no unknown control output | passes; fails with +no_reset | `scripts/reset_x.sh` | pass |
| Scan shift through every chain (own) | every chain | pim_part 4 chains (7,189 flops) routed; the top's 36 chains, 64,601 flops and 10 lockup latches on record 32's third round | 15, 32 | met |
| Mode-switch netlist simulation (own) | no phase under half the smp_w period, no lost or repeated sample | pim_part routed: 720 switches, every phase at least 1,017 ps, 49,280 beats once each (record 29, its six bad cases fail); the top's netlist of record 32's third round, which `make own-checks` reads: 8 runs in zero and unit delay, 80 switches, shortest phase 1,017 ps (records 30's base and first round the same) | 29, 32 | met |
| `signoff --early` | pass at each level | pim_part on its placed database, cavally_pim on its synthesized netlist | CI | pass |
| Flat timing across the hierarchy (own) | slack >= 0 | record 32, third ECO round: hold at SS met in every mode (lowest +22.5 ps, SHIFT scan_clk), hold at FF met in WIDE and DUAL (+5.3 ps) and missed in SHIFT by 4.7 ps at 4 endpoints (`u_status/missed_link[3]`); setup at SS core_clk -53.1 ps at 2 endpoints, cfg_clk +40.9 ps, bounded paths +118.3 ps; clock figures met. The bad input that slows one leaf at the slow corner alone fails at a register of that leaf on record 30's base | 30, 32 | open |
| Hand-off views (own check `make views-check`) | GDS, LEF, Liberty, netlist, SPEF per corner, SDC per mode that loads without the sign-off library, for both levels | pim_part: written and checked, its three mode SDCs timed again in a fresh session to the same figures; nine bad inputs fail (record 29). cavally_pim: written from record 32's third round and checked the same way (27 path groups each mode, loading in a fresh session); the write sessions found none of the nets of edits 6 to 8 in the flow's SPEF (their names hold a '/', which OpenROAD takes for a hierarchy divider), so the top's Liberty views leave those wires out | 29, 32 | partition met; top written and checked, its Liberty without the wires of edits 6 to 8 |

`MAC_UNITS` is 1. The first synthesis with two MAC units gave 64,860 cells and one gave 48,045, so one
unit comes nearer the 27,000-cell estimate; both are well over it. The largest parts of the partition
are the MAC (about 9,000 cells per unit), the sequencer's own logic (about 12,000), the RX FIFO (about
6,000) and the basis buffers (about 5,400). The top's own logic is over its estimate mainly through
the basis generator (11,162 instances), the ranking unit (10,193) and the TX FIFO (6,373).

Measured areas, for the outlines that 52% utilization gives once the RTL is frozen: the partition
holds 6,969 um2 of standard cells and 1,357.7 um2 of register files in a core of 15,504.5 um2 (54.2%,
runs 14 and 15); the top holds 6,506 um2 of its own standard cells (placed, before its tree, 41,588
cells), 395 um2 of taps and 13,548 um2 of window SRAMs beside the eight partitions' 16,094.8 um2 each
(run 16).

Open items
----------

- Setup on the top's final layout (record 32, third ECO round): -53.1 ps at 2 of 16,072 endpoints at
  SS, `u_window/ecc_uncorrectable[2]` to `u_status/uncorrectable_arrived[2]`, the same in flat
  timing. cfg_clk (+40.9 ps), the reset bounds (+118.3 ps) and recovery (+291.1 ps) are met.
- Slew on the same layout: 5 pins over at SS, worst 469.5 ps (320), all at the link registers of
  `u_part4`'s status outputs, which edit 6 moves west: the scan input of `u_status/reinit_link[4]`
  comes over 169 um of wire from a buffer of the third round's repair, and `u_status/missed_link[4]`,
  an SDFHx1, drives the first repeaters of its output's chains 22 and 76 um away. The third round's
  repair judged these nets on the placement estimate and had no bound on wire length.
- The nets and cells that edits 6 to 8 create carry names with a '/', which OpenROAD's SPEF reader
  takes for a hierarchy divider: the ECO repair, the flow's final reports and the top's Liberty
  views, which read the flow's SPEF into OpenROAD, find none of those nets (over 1,000 warnings),
  so the repair and the reports see the placement estimate on them and the Liberty views no wire.
  Sign-off extracts on its own, and flat timing in sta finds every driver annotated.
- Clock slew at TT (sign-off): 77.9 ps against 60 ps at 10 of 7,142 clock pins, on a leaf of 31
  registers of the third burst tracker and `u_basis_tx` in the row channel
  (`clknet_leaf_3_core_clock_regs_c2`); SS and FF within their limits. Record 30's first round
  passed it.
- SHIFT hold at FF in flat timing: -4.7 ps at 4 endpoints (`u_status/missed_link[3]`'s data input),
  on link registers whose clock pins edit 14 moved to a nearer leaf; the partitions' views carry no
  scan_clk path, so the repair does not see these paths in SHIFT.
- The top's own clock shares miss: core_clk registers 525.5 ps with 82.0 ps skew against 325 and
  40 ps, the sample registers behind the mux 585.9 ps against 400 ps (record 32, SS; record 30's
  first round: 518.6 ps, 74.7 ps and 587.4 ps). The plan gives 325 ps and 400 ps to the top's trunks,
  which the partitions' pins meet (314.1 ps and 374.6 ps); the top's own registers are balanced with
  the partitions' registers behind those pins, about 270 ps later, so they cannot also stay within
  the trunk's share. The check holds them to it as written. cfg_clk's skew share is met at SS (7.3
  ps against 40 ps, where record 30 had 47.1 ps: edit 12 pads the two flops of `u_cfg_rst_sync`)
  and missed at FF (48.7 ps).
- The top's supply drop as the sign-off command reads it (3.03% VDD, 3.10% VSS against 1%) puts each
  partition's current at one point at its centre. The project's check fed at the real crossings of
  the top's M7 columns gives 0.910% (VDD) and 0.816% (VSS) for the partition's grid (record 32's
  third round, as on record 28's layout), without the V6 vias and the top's own drop; the command
  read the same 3.03% and 3.10% on that round. The item stays open with a 'tool:' reason.
- The sign-off command's exception audit finds no path for the bounds on the partitions' stream
  pins (DUAL) and outputs (SHIFT), while its slack check applies them: without them the first ECO
  round's layout missed by 120.5 ps and 2.55 ns (record 20). The command finds the same 6 lines on
  record 32's third round. The item stays open with a 'tool:' reason.

Known weaknesses
----------------

- The first two ECO rounds give the placement estimate only to the nets of the edits' new cells, so
  a net whose pins an edit moves keeps its old extraction in the repair: in the second round, the
  clock, scan-enable and scan-input nets of the link registers that edit 6 moves (record 32). The
  third round estimates the nets that its edit changes; the first two are left as they ran, so that
  `make` builds the same layouts again.

- The top's mutant check leaves four survivors in the partition's RTL. Each changes no output that
  the top can reach (record 17 in runs/ gives the bound or the reset order behind each and a side-by-side bench
  run), but none is proved by the command.
- The reference model shows three numerical limits of the specified RLS arithmetic (design review
  S6 to S8): needless P reloads with a rank-1 basis and EXCITE at 0, an indefinite P after a long quiet
  period (kept as an expected-failure model test), and P saturation with FORGET = 2 and a high PMAX.
- The sample-clock mux's own flip-flops run on `smp_w` and `smp_d`, never on `scan_clk`, so after a
  sample reset in test mode the stream slaves leave their switching state only while the sample clocks
  run.
- The SHIFT balance edit takes the 80.3 ps that a partition's scan_clk pin adds over its core_clk pin
  from flat timing of record 25's layouts, since the partition's views carry no scan_clk path; a
  partition built again needs that figure measured again.
- In SHIFT the top times the partitions' sample ports through their functional views, bounded to
  6000 ps; the partitions' own SHIFT mode times their side.
- Forwarding between two MAC units is built but never exercised with one unit.
- The top's east region holds its cells only by their start: global placement diverged with a fence
  and legalization failed inside one (run 13), so later repair buffers may stand anywhere.
- The top's crossing entry for `scan_out` in the functional modes takes any register as its source, since the chains' last registers change with each placement; it rests on its reason alone, as the command prints.
- Window error correction can only be tested at the top through the memory model's injection
  plusargs.
- The scan shift simulation has no delays; it proves the chains' order and connection, and static
  timing in SHIFT proves their timing.
- The scan-flop names of the chains' last registers appear in the partition's crossing list, so a
  new placement of the partition that reorders its chains makes that entry fail until it is renewed.
- The partition bench counts a switch's old-clock edges from the first falling edge after `smp_sel`
  changes, so when the select changes while the old clock is low its E0 is the specification's E1 and
  its neighbour's random stop covers E4 to E8; the mode-switch simulation's own neighbour model
  corrects for this and checks where the source stopped.

Layout
------

| Path | Contents |
|---|---|
| `doc/` | specification, interface (ports and registers), floorplan and clocking, design-review table |
| `model/` | bit-exact reference model and its tests |
| `rtl/` | RTL: `common/` wrappers, `part/` the partition, `top/` the top level |
| `tb/` | testbenches of both levels, unit benches of the wrappers and the ranking unit, SRAM simulation models, scan shift and mode-switch benches, and the generator of the standard-cell models that both netlist simulations read (`common/`) |
| `tests/` | case generators; `tests/cases/` holds the generated vectors and the own checks' bad inputs |
| `constraints/` | SDC per level and mode (WIDE, DUAL, SHIFT), and the flow's implementation mode |
| `flow/` | flow settings and Tcl per level (floorplan, pins, macros, power grid, scan, clock tree) |
| `designs/`, `signoff/` | design descriptions and sign-off configurations; `*.limits.toml` are the specification's targets |
| `runs/` | run table and records |
| `scripts/` | own checks: floorplan and scan targets, reset, scan shift, clock tree, flat timing (setup at SS, hold at SS and FF), SLVT share, supply drop inside the partitions fed where the top's M7 columns cross them, mode switch, hand-off views; `escape_reference_pins.py` mends the constraints that each flow stage writes |

Tools
-----

The project needs the ORFS flow scripts with the asap7 platform (`$FLOW_HOME`), OpenROAD and
OpenSTA (`sta`), Yosys with read_slang, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and
the installed `signoff` command, which is the project's sign-off. Only a SIGNOFF PASS from it counts
as signed off.

Test command
------------

    make ci

This runs the model tests, the unit benches (`tb/unit/run.sh`, about 3 minutes), the four-state reset
simulation, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the flow of
`pim_part` through detailed placement with its checks (unconstrained endpoints, unmatched
constraints, macros, supplies, floorplan targets), `signoff run --early` on the placed partition and
on the top's synthesized netlist, the scan shift simulation of the placed partition, and a run of
each own check on a bad input. `make signoff`
rebuilds every level, runs the full sign-off of each and the own checks (`make own-checks`); it takes
hours and runs outside CI. On the RTL at this commit its partition steps ran in record 29 (run 14's
figures again), and its top step ran through the base and the first ECO round (record 30) and the
second and third rounds (record 32; the second round's mend, final report and GDS ran as commands
of their own, the ones that the Makefile now runs after its routing); the full target was not run
in one piece on this commit. The Makefile follows the content of each level's inputs
(a hash under `build/flow/stamps`) and builds a level's base run again only where it changed. The ECO rounds run at 12 threads (`ECO_CORES`), the flow's
stages at 8 (`NUM_CORES`); each round ends by routing again, net by net, any violation that its
router leaves (`flow/common/eco_mend.tcl`). `make check-fails-layout` runs the bad inputs of the checks that read
routed designs. `make views` builds both levels and writes their hand-off views into
`build/flow/views/LEVEL/` (GDS, netlist, abstract LEF, Liberty and SPEF per corner, an SDC per mode
written out of the timer), and `make views-check` checks that folder; `make views-write` writes the
views from existing results without starting a flow run. The kit has one set of extraction rules,
so each corner's SPEF is the flow's one extraction.
