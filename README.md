Cavally-PIM
===========

Cavally-PIM locates passive intermodulation in a 32T32R massive-MIMO radio unit. The top level
`cavally_pim` keeps a 2,048-sample window of four TX chains in SECDED-protected SRAM, forms 16
third-order basis terms per sample index, and broadcasts them to eight hardened partitions `pim_part`.
Each partition runs an exponentially weighted RLS update for four RX chains and returns the energy of
every coefficient. The top ranks the 512 energies and reports the worst RX chain and term over
AXI4-Lite. The target is ASAP7 at 983.04 MHz, closed at SS 0.63 V 100 C (hold also at FF) in the
modes WIDE, DUAL and SHIFT.

![pim_part placed](runs/pim_part_placed.png)

The design is not signed off. This tree holds the specification, the reference model, the RTL of both
levels with their testbenches, the constraints by mode and the flow through placement. Routing, GDS and
sign-off of the full design are the next work.

Targets and results
-------------------

FIGURES_TABLE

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

This runs the model tests, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the
flow of `pim_part` through global placement with its checks, `signoff run --early` on both levels, and
the floorplan and scan target check. `make signoff` rebuilds every level and runs the full sign-off;
it takes hours and runs outside CI.
