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

The design is not signed off. Record 30 built the top's base run on the RTL at this commit to GDS
(record 29's run of it had been stopped in global routing, where a core_clk trunk net was sent round
the die past two burst trackers placed on one stretch of the channel; the trackers are now moved
apart after global placement) and ran the first ECO round on it. Sign-off of that round:
SIGNOFF PARTIAL, setup -293.7 ps at 68 endpoints on the window-to-status link across the die,
recovery -56.0 ps at 4, slew over at 30 pins, hold met in every mode and corner; LVS, equivalence,
routing, power, crossings, clocks and constraints pass. Flat, hold is met at SS in every mode and at
FF but for 1.6 ps at 2 SHIFT endpoints. The second ECO round, which rebuilds those long links, has
not run on this RTL. The kit's DRC deck passes on that first round (399 of 1,995 windows). The top's figures in the table below are record 30's where it names them, else
from record 28's layouts on the RTL before commit ad76d48. The partition `pim_part` is routed to GDS from this repository's flow
and its sign-off run gives SIGNOFF PASS (run 14, rebuilt from an empty folder to the same figures in
run 15 and again on a new machine in record 24), with every own clock target of the partition met.
The top level was routed and repaired in two ECO rounds on its routed database in record 23 (a
scan-enable tree in place of the repair's 50-deep chain, clock-net splits, repeaters on the sample
mux legs, repair with margins and then against the extraction); sign-off of that layout: hold met in
every mode and corner, SHIFT setup met, LVS, equivalence, routing and power checks pass, WIDE setup
missed by 20.7 ps at 18 endpoints on one configuration register's wire, slew by 1.9 ps at one leg
repeater, and the sample clocks' skew across the block (183.6 ps) missed. Record 24 then reworked the
top's clock plan and balance (repeaters 100 um apart, the tree builder on BUFx12f alone, the
partitions aimed at the middle of their internal clock paths, the partitions' sample pins padded to
meet the top's sample registers) and routed the top again with it (no routing violation). Record 25
ran the first ECO round on that layout with the partitions' clock pins padded to the routed arrivals
and signed it off: hold met but at one scan input (-4.5 ps at FF), setup missed by 32.5 ps at 2
endpoints on the configuration registers' paths across the die to `basis_tx`, slew, capacitance,
LVS, equivalence, routing, clocks and constraints pass; flat, the sample skew across the block
(90.1 and 90.0 ps) and the leg match (24.7 ps) are met and core_clk's skew across the block (105.2 ps,
from the top's own west to east register trees) is missed. Its second round did not route (109
violations, not converging). The RTL now copies the configuration and CTRL values into core_clk
registers beside `basis_tx` (record 25), so that those paths are wire alone: the top's base run on it
routed with no overflow and no routing violation, with those paths at +55.9 ps by the flow's
extraction. Record 26 ran the first ECO round on that base: its detailed routing stalled in the
east band of the placement (the register file, the status counters and the ranking table), where
the base run's own last violations had been too. The band is now sized at 40% density instead of
half: the top built again with it routed to 0 violations after its 7th iteration (16th before); its flow
report before any ECO round misses setup by 89.2 ps on the core_clk to cfg_clk return path of
`basis_tx`'s taken flags and hold by 43.7 ps. On that base the ECO rounds' incremental routing
failed two ways (record 27): its incremental global route took the routed wires' tracks twice and
sent up to 69 nets around a partition, and without that its router stopped on a pin without access
point in each of four attempts. The ECO stage now routes every net again from scratch after its
edits and repair, and a fifth ECO edit brings the partitions' registers and the top's to the same
lag in SHIFT as in WIDE. Record 27's first round on the 40% base routed to 0 violations; its
sign-off (`signoff run`, extracted): setup -63.4 ps at 113 of 15,948 endpoints (WIDE and DUAL, SS;
the core reset synchronizer's tree into `u_status`), hold -1.9 ps at 4 endpoints (DUAL, SS; the
`rx1_tdata` ports into `u_part1`), slew over at 3 pins (336.6 ps against 320), LVS, equivalence,
routing, power, crossings and corners pass. Flat, SHIFT hold misses by 2.1 ps at 12 endpoints
(46.6 ps at 536 on record 25's layout) and core_clk's skew across the block is met (90.7 and
97.8 ps); the leg match (56.5 ps at SS) and the sample skew across the block at FF (111.6 and
103.3 ps) miss; the kit's DRC deck passes. Its second round, routed again from scratch too, took
setup to -39.2 ps at 79 endpoints (sign-off; a scan input port's bound into the TX FIFO, the reset
tree at -21.9 ps), with hold met and slew over at 2 pins, but moved the clock nets' wires with the
rest: flat, core_clk's skew across the block came back to 104.1 ps at FF, the sample skew to 133.2
ps, and SHIFT hold to -17.4 ps. Record 28 registers the core reset once more in each of the top's
core units (RTL, below), builds the top's base again, and changes the ECO stage to keep the base's
global routes and the clock nets' wires (signal nets are routed again from scratch on those routes);
its second round also rebuilds the long links between units (the partitions' status outputs, the
configuration copies, the window's values read in the east region) as repeater chains. Its sign-off
(`signoff run`, extracted): setup -103.3 ps at 21 of 15,958 endpoints (WIDE and DUAL, SS; now from
`u_basis_tx`'s own reset register to an arrival register by partition 6, with the long wire after
the sync-reset gate), hold met in every mode and corner, slew over at 2 pins (361.8 ps), LVS,
equivalence, routing, power, crossings, clocks and corners pass, and so does the kit's DRC deck.
Flat, core_clk's skew across the block (81.7 and 85.8 ps) and the leg match (35.1 and 28.6 ps) are
met, the sample skew across the block misses (212.1 ps at FF) on a lockup latch clocked at a
region's root, and SHIFT hold misses by 16.8 ps at FF. Two items where the sign-off command itself reads wrong (its point-load supply drop,
and its exception audit) stay open too; both were tried again with signoff 1.6d on record 28's
layout and on record 30's first ECO round, with the same result. `signoff/pending` lists the open items with their figures.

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
| Top clock tree: insertion 595 ps (core) and 700 ps (sample) flat, skew 100 ps across the block, legs within 40 ps | see limits | record 30, first ECO round on the current RTL (SS / FF, flow extraction, flat, WIDE): core_clk 523.5 ps with 79.6 / 77.6 ps across the block, cfg_clk 506.4 ps with 47.1 / 74.4 ps, sample behind the muxes 604.6 and 600.6 ps with 52.9 / 45.9 ps (smp_w) and 55.8 / 48.5 ps (smp_d) across the block, legs within 13.0 / 14.0 ps: met; the top's own shares (SS): core_clk registers 518.6 ps with 74.7 ps skew (325 and 40), sample registers 587.4 ps (400), partitions' pins met. Record 28, second ECO round: record 28, second ECO round (SS / FF, extracted, flat, WIDE): core_clk 533.7 ps with 81.7 / 85.8 ps across the block, cfg_clk 475.7 ps with 26.4 / 48.9 ps, sample behind the muxes 610.1 and 617.5 ps, legs within 35.1 / 28.6 ps; sample across the block 307.2 / 212.1 ps (smp_w) and 318.8 / 212.1 ps (smp_d), earliest at the lockup latch `scan_lockup_0_0`, whose clock pin hangs on the c0 sample region's root net ahead of its tree; the top's own shares (SS): core_clk registers 531.1 ps with 79.1 ps skew (325 and 40), partitions' core_clk pins up to 323.2 ps (met), cfg_clk skew 26.4 ps (met), sample registers 583.2 and 579.1 ps with 280.3 ps skew (400 and 40, the lockup latch), partitions' sample pins up to 399.9 ps (met). Record 27's first round: core_clk 90.7 / 97.8 ps across the block, sample 111.6 / 103.3 ps at FF, legs 56.5 ps at SS | 27, 28, 30 | record 30: every flat figure met; the top's own shares missed |
| Top global route | no overflow | 0 (runs 16, 19 and record 24); run 13 did not converge (13,592 after 10) | 19, 24 | met |
| Top detailed routing | no violation | 0 after 14 iterations (run 19) and after 12 on record 24's new clock plan, 0 after each ECO round of record 23 (17 and 6 iterations); the kit's DRC deck: 0 on run 16's layout and on record 21's (399 of 1,995 windows), the deck on record 23's layout: 0 (399 of 1,995 windows); record 25's first ECO round: 0 after the router, the deck 0 (399 of 1,995 windows); its second round 109 after 20 iterations, stopped; record 26: the first round on record 25's base 1,776 after 9 iterations in the east band, stopped; the base with the east band at 40%: 0 after its 7th iteration (record 25's base: its 16th), its first ECO round 1,031 from the 5th to the 64th iteration after a pin-access retry; record 27: its first ECO round routed incrementally stopped on a pin without access point in four attempts, routed again from scratch 0 after its 6th iteration, the kit's DRC deck 0 (399 of 1,995 windows); its second round 0 after its 7th iteration, the deck 0 (399 of 1,995 windows); record 28: the base 0 after its 7th iteration, its first ECO round 0 after its 6th, its second 0 after its 11th, the deck 0 (399 of 1,995 windows); record 30: the base on the current RTL 0 after its 9th iteration, its first ECO round 0 after its 5th, the deck 0 (399 of 1,995 windows) | 23, 24, 25, 26, 27, 28, 30 | met on every signed layout |
| Top setup and hold, routed (`signoff run`, extracted) | slack >= 0 | record 30, first ECO round on the current RTL: WIDE and DUAL setup -293.7 ps at 68 of 16,072 endpoints at SS (`u_window/ecc_uncorrectable[2]` to `u_status/uncorrectable_arrived[2]` across the die through the repair's wire buffers), recovery -56.0 ps at 4 (`core_rst_n` into `u_tx_ingress/u_smp_rst_sync`), hold +11.7 ps (met in every mode and corner), slew 623.5 ps at 30 pins (320). Record 28's second round (RTL before commit ad76d48): setup -103.3 ps at 21 endpoints, hold +3.7 ps | 28, 30 | open |
| Top supply drop | 1% | `signoff run`: 3.03% (VDD), 3.10% (VSS), fed at each partition's centre (tried again with signoff 1.6d in runs 21, 23 and records 25 and 28: the same); the same on record 30's first round; own check fed at the real crossings (partition grid only): 0.910% (VDD) and 0.719% (VSS) on record 21's layout, 0.910% (VDD) and 0.816% (VSS) on record 28's second ECO round | 21, 23, 25, 28, 30 | open (tool) |
| pim_part rebuild before the clock fixes | SIGNOFF PASS | FAIL: IR drop 1.31% (VDD) at a clock leaf buffer, clock slew 94.0 ps at 19 pins (register-file clock hung behind another file) | 12 | fixed in run 14 |
| SLVT share | 32% | pim_part 18.5% of cells (16.1% of area), the top's own 21.9% (17.7%), overall 18.9% (16.3%) on record 28's second ECO round; the top's own 21.9% of cells, overall 18.9% on record 30's first round; record 27's first round: the top's own 20.9% (17.4%), overall 18.8% (16.3%) | 27, 28, 30 | met |
| Chain update | 512 / MAC units + 96 = 608 cycles | 515 (partition bench), 509 (top bench) | signoff bench | met |
| MAC units | 1 to 2 | 1 | ID register, top bench | met |
| Bench, coverage, mutants, both levels | pass | pass | CI | pass |
| Four-state reset simulation (own) | no unknown control output | passes; fails with +no_reset | `scripts/reset_x.sh` | pass |
| Scan shift through every chain (own) | every chain | pim_part 4 chains (7,189 flops) routed; the top's 36 chains (64,439 flops, 10 lockup latches) on record 23's netlist and on record 25's first ECO round; 64,539 flops on record 27's first round; 64,544 flops and 10 lockup latches on record 28's second round; 64,601 flops and 10 lockup latches on record 30's first round (current RTL) | 15, 23, 25, 27, 28, 30 | met |
| Mode-switch netlist simulation (own) | no phase under half the smp_w period, no lost or repeated sample | pim_part routed: 720 switches, every phase at least 1,017 ps, 49,280 beats once each; the top's netlist of record 28's second ECO round: 80 switches in zero and unit delay, shortest phase 1,017 ps. `make own-checks` runs it on both levels' final netlists, and `make check-fails-layout` its bad cases (record 29: the partition on this machine PASS, its six bad cases fail; record 30: the top's base on the current RTL and its first ECO round PASS, 80 switches each in zero and unit delay). Record 27's first round failed in unit delay before any switch: the model's registers switched 1 ps after their clock with no data delay, so 101 TX FIFO registers one clock buffer behind their write pointers raced (record 28); the unit-delay registers now switch 50 ps after their clock, and that netlist passes too | 15, 23, 28, 30 | met |
| `signoff --early` | pass at each level | pim_part on its placed database, cavally_pim on its synthesized netlist | CI | pass |
| Flat timing across the hierarchy (own) | slack >= 0 | record 30, first ECO round on the current RTL: hold at SS met in every mode (lowest +11.3 ps, SHIFT scan_clk), hold at FF met in WIDE and DUAL (+7.6 ps) and missed in SHIFT by 1.6 ps at 2 endpoints; setup at SS core_clk -293.7 ps, cfg_clk -93.1 ps, bounded paths -239.7 ps; clock figures met. Its base: hold at SS SHIFT -89.8 ps at 362 endpoints, asynchronous -2.1 ps; hold at FF -9.2 ps (WIDE), -12.3 ps (DUAL), -59.1 ps (SHIFT). The bad input that slows one leaf at the slow corner alone fails at a register of that leaf on the base's inputs. Record 28, second ECO round (RTL before commit ad76d48): setup core_clk -103.2 ps, hold at FF met, SHIFT hold at FF -16.8 ps; hold at SS not timed | 28, 30 | open |
| Hand-off views (own check `make views-check`) | GDS, LEF, Liberty, netlist, SPEF per corner, SDC per mode that loads without the sign-off library, for both levels | pim_part: written and checked, its three mode SDCs timed again in a fresh session to the same figures; nine bad inputs fail (record 29). cavally_pim: written from record 30's base and from its first ECO round and checked the same way (27 path groups each mode, loading in a fresh session); `make views` reads the second round, not yet run on this RTL | 29, 30 | partition met, top written from the first round |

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

- The top's layout of the current RTL exists only as record 30's base and its first ECO round,
  whose sign-off misses setup by 293.7 ps on the window-to-status link across the die and slew at
  30 pins of the repair's wire buffers; the second round (edits 6 to 10, among them edit 8's repeater
  chains on such links, and the SHIFT hold margin into the partitions), and its sign-off are still to
  run. Record 29's base had been stopped in global routing, where the router sent
  a core_clk trunk net round the die: the two burst trackers of a column lay on one stretch of the
  channel between the rows (about 1,050 cells on 35 um in column 1), and the overflow there was
  cleared by the trunk's detour. `flow/cavally_pim/tracker_spread.tcl` now moves the two apart after
  global placement; record 30's base then routed with no overflow and no violation, the trunk net at
  15.3 fF (94.6 fF in record 29's global route).
- Setup on record 28's second ECO round misses by 103.3 ps at 21 endpoints. The core reset now
  leaves its synchronizer through one register in each core unit, which took the reset tree across
  the die out of record 27's misses, but two units span the die: `basis_tx`'s reset register stands
  at the west of the channel and its arrival registers by each partition (the worst path, with the
  sync-reset gate placed beside the reset source and the long wire after it), and `u_rank`'s stands
  in the east while its burst trackers stand by their partitions (-40.5 ps). A register of the reset
  beside each group of far registers now stands in the RTL (record 29) and was laid out in record 30,
  whose first ECO round's worst setup path is the window-to-status link (-293.7 ps). The other misses: a `scan_in` port's bound into the TX FIFO (-81.0 ps), the
  window's values into the AXI read data (-58.0 ps, after edit 8's repeaters) and one partition's
  status output (-42.3 ps, after edit 6). The long links between units in the flow's own repair
  are buffered with wire buffers up to about 200 um apart; on record 28's first round one repair
  buffer was legalized into the die's south edge strip off the partition that its straight route
  crossed (655.8 ps of slew, -374.5 ps), which edits 6 to 8 of the second round avoid by chains
  along the channels. Record 29 adds a link register on each status output (edit 6 places it
  halfway), a cfg_clk copy of the window's index ahead of the read multiplexer, and repeater chains
  on the scan inputs (edit 9); the RTL parts are in record 30's layouts, and the second round's edits have not
  run on this RTL.
- Detailed routing of the ECO rounds: on record 25's base the first round stalled at 1,776
  violations in the east band, which the base run had barely routed; the band is now sized at 40%
  density (record 26). On that base the rounds' incremental routing failed two ways (record 27): the
  incremental global route counted the routed wires as obstructions and sent up to 69 nets around a
  partition, and the router, starting from the base's wires, stopped on a pin without access point.
  Record 27 then routed every net again from scratch, which moved the clock nets' wires too. The ECO
  stage now unwires every signal net before the round's incremental global route, keeps the base's
  global routes for the nets that the round leaves alone and the clock nets' wires, and routes the
  signal nets again from scratch (record 28: 0 violations after the 6th and 11th iterations, no
  pin-access stop). The second round's routing still moved one reset path by about 100 ps against
  the repair's estimate.
- On the routed layout the clock trees that the estimate had balanced came apart (record 24). The ECO
  edits pad the partitions' clock pins to the routed arrivals: in record 25's first round the leg
  match fell from 40.1 to 24.7 ps and the sample skew across the block stayed under 100 ps (90.1 ps),
  but the pads took the latest pins a few ps over the top's shares (core_clk pins 328.2 ps against
  325, sample pins 402.5 ps against 400). core_clk's skew across the block (105.2 ps) comes from the
  top's own register trees (west root from 451.2 ps, east root to 556.4 ps); pads in front of those
  roots were tried and taken out again (record 26), since most of the skew lies inside one root.
  On record 28's second round core_clk's skew across the block is 81.7 ps (SS) and 85.8 ps (FF) and
  the leg match 35.1 and 28.6 ps, met; the sample skew across the block misses (212.1 ps at FF) at
  the lockup latch `scan_lockup_0_0`, whose clock pin hangs on the c0 sample region's root net ahead
  of that region's tree (on record 26's base it hung on a leaf). The top's own shares miss on
  core_clk's registers (531.1 ps with 79.1 ps skew, against 325 and 40) and on the sample registers
  (the lockup latch again). The plan gives 325 ps and 400 ps to the top's trunks, which the
  partitions' pins meet (323.2 ps and 399.9 ps); the top's own registers are balanced with the
  partitions' registers behind those pins (about 270 ps later), so they cannot also stay within
  325 ps. The check holds them to it as written, and the miss stays listed.
- Restricting the clock nets to M5 to M7 at global route (a probe on record 24's tree step) took the
  trees 25 to 36 ps earlier and the top's core_clk spread from 84.8 to 76.2 ps, with the worst setup
  slack 39 ps lower. The flow's own global route sets no clock layers (the platform's settings are
  read at the floorplan only), and record 29's base routed a trunk net on M2 and M3.
- The first ECO round's repair swapped the nets on two pins of three cells, and the stage, which
  routed again only the nets of new or resized cells, left four nets' wires on the old pins; the
  second round routed them again, and the stage now tracks every cell's pins through the repair
  (record 23). Earlier ECO layouts (records 20 to 22) were not checked for such swaps.
- Hold, which missed by 22.4 ps in SHIFT and 3.7 ps in the functional modes on run 19, is met in every
  mode after the ECO rounds (records 21 to 23).
- The top's supply drop as the sign-off command reads it (3.03%, 3.10%) puts each partition's current
  at its centre; the project's check fed at the real crossings gives 0.910% (VDD) and 0.719% (VSS)
  for the partition's grid on record 23's layout, as on record 21's (0.816% on VSS with the database of record 18),
  without the V6 vias and the top's own drop.
- The sample clocks' skew across the block, flat, was 183.6 ps (smp_w) and 174.7 ps (smp_d) after
  record 23's ECO rounds, and core_clk's 102.7 ps; on record 24's new plan, routed before its ECO
  rounds, they are 78.4, 68.0 and 94.4 ps (WIDE, slow), all under 100 ps.
- Flat hold in SHIFT missed by 46.6 ps at 536 endpoints on record 25's signed layout (FF; record
  26): capture paths from `basis_tx`'s leaf stages into each partition's `u_basis_rx`, whose
  registers scan_clk reached 123 ps after the top's, because in a partition scan_clk passes two
  buffers and the test mux's other leg before its tree. The views-based sign-off does not see them,
  since the partition's views are written in the functional modes. The fifth ECO edit (record 27)
  removes the pads of the partitions' scan_clk root and pads the top's own scan_clk loads until the
  partitions' registers lag the top's as much in SHIFT as in WIDE, with the 80.3 ps that the
  partition's scan_clk pin adds taken from flat timing of record 25's layout. On record 27's first
  round flat SHIFT hold misses by 2.1 ps at 12 endpoints, all `tx_tdata` ports into the TX FIFO
  (the tester's 60 ps hold); flat DUAL repeats WIDE's figures, and flat SHIFT setup is met.
- Flat hold missed by 34.1 ps at 923 smp_w endpoints after record 23's ECO rounds (WIDE, FF; record
  21: 28.5 ps at 418), which the views-based sign-off does not see: `tx_tdata` into the TX FIFO,
  whose registers were clocked 128 ps after the mean smp_w arrival over every register, flat. Record
  24's plan pads the partitions' sample pins so that their registers meet the top's; its flat hold is
  in record 24: on its layout before the ECO rounds, hold misses by 16.5 ps at 207 smp_w endpoints
  and 15.7 ps at 49 core_clk endpoints (not traced), ahead of the ECO rounds' hold repair.
- The sign-off command's exception audit finds no path for the bounds on the partitions' stream pins
  (DUAL) and outputs (SHIFT), while its slack check applies them: without them the first ECO round's
  layout missed by 120.5 ps and 2.55 ns (record 20). The item stays open with a 'tool:' reason.
- In SHIFT the top times the partitions' sample ports through their functional views, bounded to
  6000 ps; the partitions' own SHIFT mode times their side.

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
hours and runs outside CI. Its partition step last ran in record 24 and gave run 14's figures; its
top flow step last ran to the end in record 24 on the new clock plan (commit 12bde25); its top ECO
rounds last ran to the end as record 23, on the old plan and an earlier ECO stage (the first round from
commit bbf8ebe, the second from 72e9afd); record 25 ran the first round on record 24's layout (commit
983fa86) and its second round did not route, and ran the top flow step to GDS on the RTL of commit
57dbac8. The Makefile follows the content of each level's inputs
(a hash under `build/flow/stamps`) and builds a level's base run again only where it changed. The ECO rounds run at 12 threads (`ECO_CORES`), the flow's
stages at 8 (`NUM_CORES`). `make check-fails-layout` runs the bad inputs of the checks that read
routed designs. `make views` builds both levels and writes their hand-off views into
`build/flow/views/LEVEL/` (GDS, netlist, abstract LEF, Liberty and SPEF per corner, an SDC per mode
written out of the timer), and `make views-check` checks that folder; `make views-write` writes the
views from existing results without starting a flow run. The kit has one set of extraction rules,
so each corner's SPEF is the flow's one extraction.
