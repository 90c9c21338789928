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
top level `cavally_pim` on the RTL at this commit is routed to GDS as a base run and a first ECO
round (record 30), whose sign-off gives SIGNOFF PARTIAL: setup misses by 293.7 ps at 68 endpoints on
the window-to-status link across the die, recovery by 56.0 ps at 4 endpoints on the core reset, slew
at 30 pins of the repair's wire buffers, and the two items where the sign-off command itself reads
wrong (its point-load supply drop and its exception audit); hold is met in every mode and corner, and
LVS, equivalence, routing, power, crossings, clocks and constraints pass, as does the kit's DRC deck.
The second ECO round, which rebuilds every long link between units as a chain of repeaters
(edits 6 to 11) and evens out cfg_clk's regions and the latest sample branch (edits 12 and 13),
gives the top's final layout, which `make own-checks`, `make views` and `make signoff` read. On this
RTL its router came down to one violation (an M2 short in the row channel) in record 31, whose
session ended before the router did, so no database of it was written, and those targets read no
finished result of this RTL's top. `signoff/pending` and the open items below give each miss with its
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
| Top clock tree: insertion 595 ps (core) and 700 ps (sample) flat, skew 100 ps across the block, legs within 40 ps | see limits | record 30, first ECO round (SS / FF, flow extraction, flat, WIDE): core_clk 523.5 ps with 79.6 / 77.6 ps across the block, cfg_clk 506.4 ps with 47.1 / 74.4 ps, sample behind the muxes 604.6 and 600.6 ps with 52.9 / 45.9 ps (smp_w) and 55.8 / 48.5 ps (smp_d) across the block, legs within 13.0 / 14.0 ps: met; the top's own shares (SS): core_clk registers 518.6 ps with 74.7 ps skew (325 and 40), cfg_clk skew 47.1 ps (40), sample registers 587.4 ps (400): missed; the partitions' pins met | 30 | flat figures met; the top's own shares missed |
| Top global route | no overflow | 0 on record 30's base (18 extra passes) and in each ECO round's incremental global route (records 30 and 31) | 30, 31 | met |
| Top detailed routing | no violation | record 30: the base 0 after its 9th iteration, its first ECO round 0 after its 5th; the kit's DRC deck on that round 0 (399 of 1,995 windows). Record 31, second ECO round: 1 from its 19th to its 42nd iteration (37,133 after its first pass), an M2 short at the third burst tracker in the row channel, stopped in its 43rd with no database written | 30, 31 | met on the signed layout; the second round open |
| Top setup and hold, routed (`signoff run`, extracted) | slack >= 0 | record 30, first ECO round: WIDE and DUAL setup -293.7 ps at 68 of 16,072 endpoints at SS (`u_window/ecc_uncorrectable[2]` to `u_status/uncorrectable_arrived[2]` across the die through the repair's wire buffers), recovery -56.0 ps at 4 (`core_rst_n` into `u_tx_ingress/u_smp_rst_sync`), hold +11.7 ps (met in every mode and corner), slew 623.5 ps at 30 pins (320) | 30 | open |
| Top supply drop | 1% | `signoff run`: 3.03% (VDD), 3.10% (VSS) on record 30's first round, each partition's current at its centre; own check fed at the real crossings (partition grid only): 0.910% (VDD) and 0.816% (VSS) on record 28's second ECO round | 28, 30 | open (tool) |
| pim_part rebuild before the clock fixes | SIGNOFF PASS | FAIL: IR drop 1.31% (VDD) at a clock leaf buffer, clock slew 94.0 ps at 19 pins (register-file clock hung behind another file) | 12 | fixed in run 14 |
| SLVT share | 32% | pim_part 18.5% of cells (16.1% of area); the top's own 21.9% of cells, overall 18.9% on record 30's first round | 14, 30 | met |
| Chain update | 512 / MAC units + 96 = 608 cycles | 515 (partition bench), 509 (top bench) | signoff bench | met |
| MAC units | 1 to 2 | 1 | ID register, top bench | met |
| Bench, coverage, mutants, both levels | pass | pass | CI | pass |
| Four-state reset simulation (own) | no unknown control output | passes; fails with +no_reset | `scripts/reset_x.sh` | pass |
| Scan shift through every chain (own) | every chain | pim_part 4 chains (7,189 flops) routed; the top's 36 chains, 64,601 flops and 10 lockup latches on record 30's first round | 15, 30 | met |
| Mode-switch netlist simulation (own) | no phase under half the smp_w period, no lost or repeated sample | pim_part routed: 720 switches, every phase at least 1,017 ps, 49,280 beats once each (record 29, its six bad cases fail); the top's netlists of record 30's base and first round: 80 switches each in zero and unit delay, shortest phase 1,017 ps. `make own-checks` runs it on both levels' final netlists, the top's from the second round | 29, 30 | met |
| `signoff --early` | pass at each level | pim_part on its placed database, cavally_pim on its synthesized netlist | CI | pass |
| Flat timing across the hierarchy (own) | slack >= 0 | record 30, first ECO round: hold at SS met in every mode (lowest +11.3 ps, SHIFT scan_clk), hold at FF met in WIDE and DUAL (+7.6 ps) and missed in SHIFT by 1.6 ps at 2 endpoints; setup at SS core_clk -293.7 ps, cfg_clk -93.1 ps, bounded paths -239.7 ps; clock figures met. The bad input that slows one leaf at the slow corner alone fails at a register of that leaf on the base's inputs | 30 | open |
| Hand-off views (own check `make views-check`) | GDS, LEF, Liberty, netlist, SPEF per corner, SDC per mode that loads without the sign-off library, for both levels | pim_part: written and checked, its three mode SDCs timed again in a fresh session to the same figures; nine bad inputs fail (record 29). cavally_pim: written from record 30's first ECO round and checked the same way (27 path groups each mode, loading in a fresh session); `make views` reads the second round, which has no routed result on this RTL | 29, 30 | partition met, top written from the first round |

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

- The top's second ECO round on this RTL (record 31): with edits 6 to 13 its repair's estimate meets
  setup and hold, and its detailed routing came down to one violation, an M2 short at x 615.4 um,
  y 104.9 um between `bas_data[171]` and a chain of edit 7, in the 12 um row channel between the
  partition rows where every link from west to east runs, at the cells of the third burst tracker
  (`u_rank/g_tracker[2]`), which fill about 70% of the channel there. The session ended in the
  router's 43rd iteration, before it wrote the round's database; the ECO stage's router now stops
  after its 30th iteration. The round, its sign-off and the own checks on it are still to run.
- Setup and recovery on the top's current layout (record 30's first ECO round): setup -293.7 ps at
  68 of 16,072 endpoints at SS, `u_window/ecc_uncorrectable[2]` to `u_status/uncorrectable_arrived[2]`
  through an inverter half way across the die and the repair's wire buffers; recovery -56.0 ps at 4
  endpoints, `core_rst_n` through twelve wire buffers into `u_tx_ingress`'s synchronizers; slew over
  at 30 pins (623.5 ps against 320). Flat timing adds cfg_clk -93.1 ps (`u_window/aligned` into
  `u_regs/tx_aligned_q`, core_clk launch to the next cfg_clk edge across the die), the reset bounds
  -239.7 ps at 35 endpoints and SHIFT hold at FF -1.6 ps at 2 endpoints. These are the links that the
  second round rebuilds (edits 8 and 11) and the hold margin that it adds in SHIFT.
- The top's own clock shares miss: core_clk registers 518.6 ps with 74.7 ps skew against 325 and 40 ps,
  the sample registers behind the mux 587.4 ps against 400 ps, and cfg_clk's skew 47.1 ps against 40 ps
  (record 30, first round, SS). The plan gives 325 ps and 400 ps to the top's trunks, which the
  partitions' pins meet (312.4 ps and 391.1 ps); the top's own registers are balanced with the
  partitions' registers behind those pins, about 270 ps later, so they cannot also stay within the
  trunk's share. The check holds them to it as written. The cfg_clk skew comes from the two flops of
  `u_cfg_rst_sync`, 47 ps ahead of the register file, which edit 12 pads; edit 13 splits the sample
  tree's latest branch.
- The top's supply drop as the sign-off command reads it (3.03% VDD, 3.10% VSS against 1%) puts each
  partition's current at one point at its centre. The project's check fed at the real crossings of
  the top's M7 columns gives 0.910% (VDD) and 0.816% (VSS) for the partition's grid (record 28's
  layout), without the V6 vias and the top's own drop. The item stays open with a 'tool:' reason.
- The sign-off command's exception audit finds no path for the bounds on the partitions' stream
  pins (DUAL) and outputs (SHIFT), while its slack check applies them: without them the first ECO
  round's layout missed by 120.5 ps and 2.55 ns (record 20). The item stays open with a 'tool:'
  reason.

Known weaknesses
----------------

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
figures again), and its top step ran through the base and the first ECO round (record 30); the
second round's router came down to one violation and had not ended when record 31's session did. The Makefile follows the content of each level's inputs
(a hash under `build/flow/stamps`) and builds a level's base run again only where it changed. The ECO rounds run at 12 threads (`ECO_CORES`), the flow's
stages at 8 (`NUM_CORES`). `make check-fails-layout` runs the bad inputs of the checks that read
routed designs. `make views` builds both levels and writes their hand-off views into
`build/flow/views/LEVEL/` (GDS, netlist, abstract LEF, Liberty and SPEF per corner, an SDC per mode
written out of the timer), and `make views-check` checks that folder; `make views-write` writes the
views from existing results without starting a flow run. The kit has one set of extraction rules,
so each corner's SPEF is the flow's one extraction.
