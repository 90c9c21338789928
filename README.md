Cavally-PIM
===========

Cavally-PIM locates passive intermodulation in a 32T32R massive-MIMO radio unit. The top level
`cavally_pim` keeps a 2,048-sample window of four TX chains in SECDED-protected SRAM, forms 16
third-order basis terms per sample index, and broadcasts them to eight hardened partitions `pim_part`.
Each partition runs an exponentially weighted RLS update for four RX chains and returns the energy of
every coefficient. The top ranks the 512 energies and reports the worst RX chain and term over
AXI4-Lite. The target is ASAP7 at 983.04 MHz, closed at SS 0.63 V 100 C (hold also at FF) in the
modes WIDE, DUAL and SHIFT.

![pim_part placed: register files on the outer edge, sequencer (brown), MAC (orange), RX stream (blue), basis buffers (green)](runs/pim_part_placed.png)

The design is not signed off. This tree holds the specification, the reference model, the RTL of both
levels with their testbenches, the constraints by mode and the flow through placement. Routing, GDS and
sign-off of the full design are the next work.

Targets and results
-------------------

Figures are from commit c6c4aec unless a row says otherwise. "Placed" figures are from the partition
placed with the project's flow (`make pim_part-place`), timed at SS 0.63 V 100 C with 5% OCV and 3%
setup uncertainty and placement parasitics, ideal clocks. Runs are described in `runs/`.

| Target | Limit | Measured | Where | Status |
|---|---|---|---|---|
| core_clk setup, pim_part, WIDE and DUAL | 983.04 MHz (slack >= 0 at sign-off, >= -51 ps placed) | +110.0 ps placed | runs/04 | met at placement |
| smp_w (WIDE) / smp_d (DUAL) setup, pim_part | 491.52 / 368.64 MHz | +396.5 / +681.3 ps placed | runs/04 | met at placement |
| Hold at FF | >= 0 | -9.0 ps placed, before the tree (repaired after it) | runs/04 | open |
| pim_part size | 27,000 cells planned | 47,239 placed cells (48,045 synthesized), MAC_UNITS = 1 | runs/01, runs/04 | over the estimate |
| pim_part utilization and outline | 52%, 1:2 | 51.8%, core 176.1 x 88.0 um | runs/04 | met |
| cavally_pim size | 18,000 cells planned | 40,501 placed cells of its own logic (placed on build of 00:24) | top placement | over the estimate |
| cavally_pim outline | about 800 x 171 um | die 918.7 x 202.5 um, set by the larger partition | top placement | follows the partition |
| core_clk setup, cavally_pim, WIDE and DUAL | slack >= -51 ps placed | +106.1 ps placed | top placement | met at placement |
| cfg_clk setup, cavally_pim | met | -4.6 ps placed: AXI4-Lite read address to the 64-way read mux and `rdata` | top placement | open |
| smp_w (WIDE) / smp_d (DUAL) setup, cavally_pim | met | +71.3 / +71.3 ps placed | top placement | met at placement |
| SLVT share | at most 32% | 18.7% of pim_part's placed cells | runs/04 | met at placement |
| Chain update | 512 / MAC units + 96 = 608 cycles | 515 (partition bench), 509 (top bench) | signoff bench | met |
| MAC units | 1 to 2 | 1 | ID register, top bench | met |
| Bench, coverage, mutants (`signoff --only`), pim_part | pass | bench 15/15, coverage 3/3, mutants 2/2 | CI | pass |
| Bench, coverage, mutants, cavally_pim | pass | bench 19/19, coverage 3/3, mutants 29/30 and 18/20 | CI | pass |
| Four-state reset simulation (own) | no unknown control output | passes; fails with +no_reset | scripts/reset_x.sh | pass |
| Global route overflow, pim_part | 0 | 0 at placement | runs/01 | met at placement |
| `signoff --early` | pass at each level | pim_part passes on its placed database; the top's early run needs the partition's abstract and is not in CI yet | CI | open for the top |
| Insertion, skew, leg match, flat timing, IR drop, DRC, LVS, scan shift, mode-switch netlist simulation | see `signoff/*.limits.toml` and the specification | not run yet | | open |

`MAC_UNITS` is 1. The first synthesis with two MAC units gave 64,860 cells and one gave 48,045, so one
unit comes nearer the 27,000-cell estimate; both are well over it. The largest parts of the partition
are the MAC (about 9,000 cells per unit), the sequencer's own logic (about 12,000), the RX FIFO (about
6,000) and the basis buffers (about 5,400). The top's own logic is also over its estimate, mainly
through the basis multiplier, the ranking storage and the TX FIFO.

Known weaknesses
----------------

- The reference model shows three numerical limits of the specified RLS arithmetic (design review
  S6 to S8): needless P reloads with a rank-1 basis and EXCITE at 0, an indefinite P after a long quiet
  period (kept as an expected-failure model test), and P saturation with FORGET = 2 and a high PMAX.
- After the clock tree, an early run of the partition missed the RX FIFO's sample-domain paths by up to
  390 ps before repair (on RTL older than commit c6c4aec); the sample-clock constraints after the tree
  are the next work.
- The sample-clock mux's own flip-flops run on `smp_w` and `smp_d`, never on `scan_clk`, so after a
  sample reset in test mode the stream slaves leave their switching state only while the sample clocks
  run.
- Forwarding between two MAC units is built but never exercised with one unit.
- Window error correction can only be tested at the top through the memory model's injection
  plusargs.

Layout
------

| Path | Contents |
|---|---|
| `doc/` | specification, interface (ports and registers), floorplan and clocking, design-review table |
| `model/` | bit-exact reference model and its tests |
| `rtl/` | RTL: `common/` wrappers, `part/` the partition, `top/` the top level |
| `tb/` | testbenches of both levels, unit benches of the wrappers, SRAM simulation models |
| `tests/` | case generators; `tests/cases/` holds the generated vectors |
| `constraints/` | SDC per level and mode (WIDE, DUAL, SHIFT) |
| `flow/` | flow settings and Tcl per level (floorplan, pins, macros, power grid, scan) |
| `designs/`, `signoff/` | design descriptions and sign-off configurations; `*.limits.toml` are the specification's targets |
| `runs/` | run table and records |
| `scripts/` | own checks (floorplan and scan targets) |

Tools
-----

The project needs the ORFS flow scripts with the asap7 platform (`$FLOW_HOME`), OpenROAD, Yosys with
read_slang, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and the installed `signoff`
command, which is the project's sign-off. Only a SIGNOFF PASS from it counts as signed off.

Test command
------------

    make ci

This runs the model tests, the four-state reset simulation, `signoff run --only
lock,design,bench,coverage,mutants` at both levels, the flow of `pim_part` through detailed placement
with its checks (unconstrained endpoints, unmatched constraints, macros, supplies, floorplan targets),
`signoff run --early` on the placed partition, and a run of each own check on a bad input. `make signoff` rebuilds every level and runs the full sign-off;
it takes hours and runs outside CI.
