14: the partition signs off again, sample insertion met
=======================================================

Run: ``make pim_part-final`` with 6 threads on the flow of commit 4591a63, from run 12's placed
database (its floorplan and placement steps are unchanged), views by ``make pim_part-abstract
PART_VIEW_SOURCE=6_final``, then ``signoff run -j 8 signoff/pim_part.toml``. Own clock figures by
``scripts/clock_figures.sh check`` with the flow's extracted SPEF (the top's steps fail, because
the top has no routed database).

Changes
-------

- Register-file clock pins hang only on a leaf net whose driver has no other macro between it and
  the pin (the cause of run 12's failures).
- Before the tree the sample mux's clock path (its legs' clock gates and its output gate) and the
  sample test mux stand 1.5 um inside the sample clock pins, and the core_clk test mux inside the
  core_clk pin, as run 09 tried.

What it gave
------------

Detailed routing ended with 0 violations, and hold repair after the tree inserted 2,871 buffers
(run 07: 3,014)::

    SIGNOFF PASS pim_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 07
     - Run 12
     - Run 14
   * - setup slack, SS, WIDE and DUAL
     - +55.8 ps
     - +25.0 ps
     - +40.9 ps
   * - hold slack, FF
     - +10.1 ps
     - +8.2 ps
     - +9.2 ps
   * - IR drop
     - 0.68%
     - 1.31% (fail)
     - 0.86%
   * - clock slew over the limit
     - none
     - 19 pins (fail)
     - none
   * - placed cells, cell area, utilization
     - 51,235, 6,988 um2, 54.3%
     - 51,061, 6,975 um2, 54.3%
     - 51,004, 6,969 um2, 54.2%
   * - slow view's internal insertion, core_clk / smp_w / smp_d
     - 214.4 / 265.2 / 258.7 ps
     - 222.7 / 268.0 / 264.9 ps
     - 198.9 / 199.6 / 202.5 ps

``scripts/clock_tree.tcl`` on the final netlist with the extracted SPEF, WIDE constraints:

.. list-table::
   :header-rows: 1

   * - Corner
     - core_clk insertion, skew
     - smp_w, smp_d insertion behind the mux
     - leg match
   * - SS
     - 221.9 ps (270), 43.6 ps (60)
     - 227.2, 230.6 ps (300)
     - 3.4 ps (40)
   * - FF
     - 153.6 ps, 44.5 ps
     - 142.1, 143.8 ps
     - 1.6 ps

The smp_w insertion, 307.9 ps in run 07, now meets its 300 ps target. The SLVT share and flat
timing were not run on this database, since both scripts also read the routed top.
