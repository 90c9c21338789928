05: the partition routed to GDS and signed off for the first time
===================================================================

Run: ``make pim_part-final`` on commit 8c4ed94 (one MAC unit), 8 threads, then
``make pim_part-abstract PART_VIEW_SOURCE=6_final`` and ``signoff run signoff/pim_part.toml``.

Flow
----

The clock tree was built with the register files' clock pins taken off the net (``pre_cts.tcl``) and
hung on the nearest leaf of the register tree afterwards (``sram_clocks.tcl``), with SLVT x12, x8 and x4
buffers and the M5 wire estimate::

    clock: 10 register file clock pins taken off the tree
    [INFO CTS-0099]  Sinks 6416
    [INFO CTS-0102]  Path depth 4 - 5
    clock: 10 register file clock pins hung on the register tree
    [INFO RSZ-0032] Inserted 3267 hold buffers.

Hold repair after the tree started from -99.6 ps at ``u_p_ram0/u_mem/raddr_in[2]``: with its clock on the
register tree, each register file input needs its own 50 ps of hold. Global route had no overflow
(``Total 1913090 469539 24.54% 0 / 0 / 0``) and left +4.5 ps of flow slack. Detailed routing took 27.6
minutes and 18.0 GB and ended with 0 violations. A first attempt at the same stage was killed by the
kernel (``Command terminated by signal 9``) while two large netlist compilations ran beside it; the
stage was run again alone.

Sign-off
--------

24 checks passed: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure,
placement, macros, grid, routing, power, drc, lvs, corners, parasitics, slack, clocks, sdc,
constrained and exceptions. Figures (``build/signoff/pim_part/report.json``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, SS, WIDE and DUAL
     - +34.4 ps
   * - hold slack, FF
     - +7.5 ps
   * - SHIFT setup, SS
     - +1,352.9 ps
   * - placed cells, cell area, utilization
     - 51,506, 7,003 um2, 54.4%
   * - power (workload)
     - 62.7 mW
   * - clock latency, skew (the command's definitions)
     - 294.2 ps, 137.0 ps

Four checks failed:

- ``crossings``: 1,338 crossings had no ``[[crossing]]`` entry. The entries now stand in
  ``signoff/pim_part.toml`` with their reasons, from the command's drafts.
- ``electrical``: 38 pins over the 320 ps slew limit, worst 347.6 ps at SS, all on one net
  (``u_rls_seq/net4505``: a BUFx10 driving 68 loads). The flow now repairs slew with a 20% margin
  (``SLEW_MARGIN``) and capacitance with 10%.
- ``ir``: 1.42% drop on VDD (limit 1%) at ``u_w_ram`` (94.2, 75.0 um). At the core grid's 5.4 um pitch
  only one or two M5 columns cross an 8.36 um register file, so its current reached M6 through 24 vias.
  The register files' macro grid now adds M5 stripes at 1.08 um over each file (192 vias over
  ``u_w_ram`` in a floorplan trial).
- ``record``: ``runs/signoff.csv`` had no row yet.

Own clock figures
-----------------

``scripts/clock_tree.tcl`` on this run's netlist and extracted SPEF, late arrival of the rising edge:

.. list-table::
   :header-rows: 1

   * - Corner
     - core_clk insertion
     - core_clk skew
     - smp_w / smp_d insertion
     - leg match
   * - SS
     - 300.8 ps (target 270)
     - 118.8 ps (target 60)
     - 322.7 / 322.8 ps (target 300)
     - 0.1 ps (limit 40)
   * - FF
     - 204.9 ps
     - 93.3 ps
     - 212.2 / 211.8 ps
     - 0.4 ps

The skew runs from a register near the tree's root to the register files' clock pins, which are the
latest sinks once hung on the leaves. The SLVT share was 18.3% of the cells and 16.1% of the cell
area (``scripts/slvt_share.tcl``).

Next
----

The run was repeated with the crossings listed, the M5 stripes over the register files and the slew
margin (record 07). The insertion and skew targets need a tree that hangs the register files earlier
than the leaves and a shorter path from the pin; that is open.
