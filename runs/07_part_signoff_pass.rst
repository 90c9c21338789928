07: the partition passes sign-off
===================================

Run: ``make pim_part-final`` with the flow of commit be71d7a (M5 stripes at 1.08 um over the register
files, slew repaired with a 20% margin and capacitance with 10%), 6 threads; views by
``make pim_part-abstract PART_VIEW_SOURCE=6_final``; then ``signoff run signoff/pim_part.toml
--record`` with the crossings listed (reset entries for the functional modes, the test-mode reset
bypass as its own entry in SHIFT).

Flow
----

Hold repair after the tree inserted 3,014 buffers. Detailed routing ended with 0 violations::

    [INFO DRT-0199]   Number of violations = 7.
    [INFO DRT-0199]   Number of violations = 0.

A first sign-off run on this database failed only ``crossings`` (in SHIFT the reset synchronizers
pass their pins straight through, which the reset scheme does not allow) and ``record``. With the
SHIFT entry the crossings check passed alone (14 of 14), and the whole run with ``--record`` gave::

    SIGNOFF PASS pim_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Figures (``build/signoff/pim_part/report.json``; ``runs/signoff.csv`` holds the recorded ones):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 05
     - Run 07
   * - setup slack, SS, WIDE and DUAL
     - +34.4 ps
     - +55.8 ps
   * - hold slack, FF
     - +7.5 ps
     - +10.1 ps
   * - SHIFT setup, SS
     - +1,352.9 ps
     - +1,340.1 ps
   * - slew over the limit
     - 38 pins
     - none
   * - IR drop, VDD
     - 1.42%
     - 0.68%
   * - placed cells, cell area, utilization
     - 51,506, 7,003 um2, 54.4%
     - 51,235, 6,988 um2, 54.3%
   * - power (workload)
     - 62.7 mW
     - 62.7 mW
   * - clock latency, skew (the command's definitions)
     - 294.2 ps, 137.0 ps
     - 280.2 ps, 85.1 ps
   * - lines, branches covered
     - 97.9%, 95.7%
     - 97.9%, 95.7%
   * - mutants caught, all and control
     - 86.7%, 85.0%
     - 86.7%, 85.0%

The register files' timing views are typical only, so paths through them are estimates, as the
command notes.

Own checks on this database
---------------------------

``scripts/clock_tree.tcl`` with the extracted SPEF (WIDE constraints), late arrival of the rising edge:

.. list-table::
   :header-rows: 1

   * - Corner
     - core_clk insertion
     - core_clk skew
     - smp_w / smp_d insertion behind the mux
     - leg match
   * - SS
     - 238.3 ps (target 270)
     - 59.9 ps (target 60)
     - 307.9 / 297.4 ps (target 300)
     - 10.5 ps (limit 40)
   * - FF
     - 159.8 ps
     - 50.5 ps
     - 201.1 / 192.6 ps
     - not read

smp_w's insertion misses its 300 ps target by 7.9 ps at the RX FIFO's words; it stands in
``signoff/pending``. ``scripts/scan_shift.sh pim_part`` on this database passed its four chains (1,797,
1,797, 1,797 and 1,798 flops, one lockup latch). ``scripts/slvt_share.tcl`` read 18.4% of the cells and
16.1% of the cell area in SLVT (with the top's earlier placed netlist: 22.9% and 18.0% there, 18.8%
and 16.3% overall). The mode-switch simulation
(``scripts/mode_switch.sh``) on this database passed 80 runs with zero and with 1 ps unit delays on
the sample-clock paths: 720 switches with the select at random phases and the neighbour's mux at
the contract's extremes and one edge beyond them, no phase at the mux output or its 58 clock nets
shorter than 1,017 ps (half the smp_w period at the simulation's 1 ps resolution), and 49,280 beats
each taken once and in order::

    mode_switch: PASS: pim_part, 80 runs (zero unit delay), 720 switches, 143526988 clock phases of at least 1017 ps (limit 1017 ps), 49280 beats checked at the ports

Not comparable
--------------

Run 05's own clock figures (300.8 ps insertion, 118.8 ps skew) were read on that run's database by the
same script. Run 07 differs from run 05 in the power grid over the register files and the repair
margins; why its tree came out shorter and better balanced was not analysed. The scan stitching changed after this run (chains grouped by tree with the lockup latch
beside the next flop), so a rebuild from a later commit differs in those cells.
