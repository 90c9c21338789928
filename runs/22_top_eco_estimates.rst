22: both ECO rounds again, with the barred cells, estimates on new nets and repeaters on the tree
=================================================================================================

Runs: ``signoff run signoff/cavally_pim.toml --only drc`` on record 21's layout;
``make -o cavally_pim-final cavally_pim-eco NUM_CORES=8`` from run 19's routed database with the
ECO stage of this record (``flow/common/eco.tcl``, ``flow/cavally_pim/eco_edit.tcl``);
``signoff run -j 4 signoff/cavally_pim.toml -D variant=eco1 --only timing`` on the first round's
result (96 minutes). The second round did not converge in detailed routing and was stopped (below),
so it has no sign-off, DRC or own checks.

.. image:: cavally_pim_run22_eco1.png

Changes against record 21
-------------------------

- The ECO stage applies the flow's list of barred cells (``set_dont_use``), which record 21 found
  missing: its repairs had strung HB1xp67 and HB4xp67 cells on long wires. Neither round's netlist
  holds one now.
- After the edits every net gets the placement estimate and then, where it has one, the extraction,
  which replaces it; the edits' new nets keep the estimate, and the repair estimates each net that it
  changes again from its placement. Record 21's rounds repaired with no parasitics on new nets
  (``EST-0027 no estimated parasitics``), so they saw them as ideal wires. A first attempt estimated
  before the edits and stopped at the repair with ``EST-0104 inconsistent parasitics state`` (the
  edits' changes pending); a second stopped in the setup repair with ``GRT-0703 No segment was found
  in the routing that connects to the pin position``, when the repair removed a buffer between a
  routed net and one of the edits' unrouted nets. The repair now keeps every buffer
  (``SKIP_BUFFER_REMOVAL``).
- Each buffer of the scan-enable tree farther than 80 um from its driver gets a chain of BUFx12f
  repeaters of its own: 36 on the root net and the levels above the leaves.

DRC of record 21's layout
-------------------------

The kit's deck (258 rules) on the GDS of record 21's second ECO round, on 399 of the die's 1,995
windows that the command draws: 0 violations (130,443 markers in the 18 rules that stock blocks
break too, not judged), GDS and database equal in wires and cells; 68 minutes.

First round
-----------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - before (flow constraints with the test-mode additions, run 19's extraction)
     - WNS -151.4 ps, TNS -20.0 ns (as in record 20)
   * - edits
     - scan-enable tree of 340 buffers (99 of the repair's chain removed, 6,935 pins), 36 repeaters
       on 85 nets above the leaves, 8 repeaters on each sample leg; 392 cells added
   * - estimate after the edits
     - WNS -98.4 ps, TNS -395.4 ps; slew up to 2.68 ns at the partitions' scan inputs (the long
       scan_in wires, now seen with their estimate)
   * - repair
     - 68 slew violations: 5 cells resized, 121 buffers in 68 nets; setup from -98.4 ps to +0.3 ps at
       26 endpoints (2 buffers, 23 cells resized, 1 pin swap); hold (15 ps margin) 1,276 endpoints,
       140 buffers; 1,357 new or resized cells, 2,205 nets routed again
   * - detailed route
     - 13,820 violations after the first iteration, 0 after the 9th; 1 h 27 min, 16.8 GB peak
   * - flow's final report (its extraction, slow)
     - WNS -36.3 ps, TNS -0.28 ns; slew over 320 ps at 13 pins, worst 400.0 ps at
       ``u_part6/scan_in[2]``; flow IR 1.69% (VDD) and 1.72% (VSS)

Sign-off timing of the first round (``-D variant=eco1``):

.. list-table::
   :header-rows: 1

   * - Item
     - Record 21 (second round then)
     - First round now
   * - WIDE and DUAL setup, SS
     - -882.4 ps at 109 endpoints (scan_in wires), then -119.9 ps cfg to basis
     - -36.3 ps at 15 of 15,748 endpoints (TNS -0.28 ns), all from the configuration registers
       (``u_regs/excite[23]``, ``u_regs/lead[4]``) to ``u_basis_tx/source_data`` and
       ``capture_index``; no scan_in wire misses
   * - SHIFT setup
     - -371.6 ps at 2 endpoints
     - met (+4,794.8 ps at SS)
   * - hold, every mode and corner
     - met (+12.1 ps)
     - met (+13.7 ps at FF, WIDE and DUAL)
   * - slew over 320 ps
     - 135 pins, worst 1.092 ns
     - 10 pins at SS, worst 347.7 ps at ``wire7635/A``, then 338.7 ps at ``scan_en_tree_3_1_buf/A``
   * - capacitance over 23.04 fF
     - 7 pins
     - none
   * - clock slew over 60 ps (TT)
     - 3 pins, worst 69.2 ps at ``scan_lockup_0_0/CLK``
     - 5 pins, worst 77.7 ps at ``u_window/fill[7]$_SDFFE_PN0P_/CLK`` (not traced)
   * - constrained, sdc
     - pass
     - pass
   * - exceptions
     - 6 of 43 match no path (the 'tool:' item)
     - the same 6

The root net's repeaters take the route along x first, then y, which from the port's buffer on the
east edge (y = 40 um) runs through the bottom row of partitions; the legalizer put those that fell on
a partition at the die's south edge (y = 2.7 um) or on the 40 um row, so the chain to
``scan_en_tree_3_1_buf`` zigzags and its last hop is about 120 um long, hence its 338.7 ps. A route
along the channel between the partition rows (y first from the port's buffer) would avoid it; this
round did not take one.

Second round
------------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - before (the first round's extraction)
     - WNS -36.3 ps, TNS -0.28 ns, worst hold +7.5 ps (the flow's constraints with the test-mode
       additions)
   * - repair
     - 7 slew violations, 5 buffers; setup at 15 endpoints to +0.7 ps by its estimate (4 buffers, 8
       cells resized, 1 pin swap); hold 112 endpoints, 12 buffers; 84 new or resized cells, 173 nets
       routed again
   * - detailed route
     - stopped at half of its first iteration with ``DRT-1231 Pin
       u_rank/worst_energy[8]$_SDFFE_PN0P_/SE does not have access point``; the stage's fallback
       routed the nets of 272 cells beside the new ones again and started the router anew: 21,548
       violations after the first iteration, 809 after the 4th, 450 after the 13th and still 450
       after the 17th (shorts on M2 to M6 the most, 230; 17.0 GB peak). Stopped after 1 h 45 min as
       not converging; the round left no result

Which new cell took that scan-enable pin's access point, although new cells keep a site from their
neighbours, and what the 450 violations that the router could not clear are, were not traced; the
first round did not meet the fallback. Until a second round routes, ``make cavally_pim-eco`` stops
there, and the top's last complete layout is record 22's first round (``-D variant=eco1``).

Next
----

- Find the cell that blocks ``u_rank/worst_energy[8]$_SDFFE_PN0P_/SE`` in the second round and the
  shorts that remain after the fallback (``6_eco_drc.rpt`` of the round), and route the round.
- Route the scan-enable tree's repeater chains along the channel between the partition rows (y
  first from the port's buffer), which takes ``scan_en_tree_3_1_buf``'s input under the slew limit.
- The 15 configuration-to-basis endpoints (-36.3 ps) are the second round's to repair, which its own
  estimate did (+0.7 ps) before it failed to route.
