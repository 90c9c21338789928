21: the second ECO round, the top's current layout
==================================================

Runs: ``make -o cavally_pim-eco1 cavally_pim-eco NUM_CORES=8`` on 00f6624, from the first round's
result (record 20); ``signoff run -j 8 signoff/cavally_pim.toml --only
lock,design,size,logic,timing,layout,lvs,levels`` on its result, leaving out the bench, coverage and
mutants (run on the RTL in CI) and the DRC deck (3.6 hours on run 16's layout); the own checks
``scripts/scan_shift.sh cavally_pim``, ``scripts/mode_switch.sh --top``, ``scripts/partition_drop.sh
check`` and ``MODES=WIDE scripts/clock_figures.sh check`` (flat timing in WIDE only, for time; its
flat clock figures at the fast corner had not finished when this record was written).

.. image:: cavally_pim_run21_eco.png

Round
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - before (first round's extraction)
     - WNS -195.1 ps, TNS -11.3 ns, worst hold +1.6 ps
   * - repair
     - 57 slew violations: 48 cells resized, 106 buffers in 57 nets; setup from -43.7 ps (its estimate
       after the slew repair) to +1.2 ps, 14 cells resized; 35 hold buffers; 202 new or resized cells,
       294 nets routed again
   * - detailed route
     - 5,285 violations after the first iteration, 0 after the 7th; 51 minutes, 16.3 GB peak
   * - flow's final report (its extraction, slow)
     - WNS -119.9 ps, TNS -4.1 ns (``u_regs`` on cfg_clk to ``u_basis_tx/source_data[9]``); max slew
       1.09 ns at ``wire20398/A``, one of the buffers that this round's slew repair put on the
       scan-enable tree's root net; flow IR 1.69% (VDD) and 1.72% (VSS)

The round left the same kind of miss as the first, smaller: the repair's new nets have no extraction
while it works, so the buffers that it put on the scan-enable root net were spaced for wires that
the timer saw as ideal (``EST-0027``). The root net from the port's buffer to the tree's four top
buffers spans the die, and needs repeaters placed by the edit itself, as the sample legs got.

A second cause showed in the sign-off paths: the repeaters on that root net and on the long scan_in
wires are HB1xp67 cells (``wire20398``, ``wire20399`` on ``net1165``; ``wire20408`` to ``wire20478``
on ``scan_in[18]``), which the flow bars. ``eco.tcl`` loaded the database without the flow's
``set_dont_use``, so both rounds' repairs chose from every cell: the netlist holds 128 HB1xp67 and
580 HB4xp67 after the second round (75 and 545 after the first), where run 19 held none. The stage
applies the list since this record; a round with it has not been run.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, placement, structure, grid, equiv, macros, crossings, power, rtl, lvs,
       routing, parasitics, corners
     - pass
   * - ir
     - VDD 3.03%, VSS 3.10% at the same places as before (``u_part6``, ``u_part4``): the check's point
       load at each partition's centre (record 18), unchanged with signoff 1.6d
   * - electrical
     - slew over 320 ps at 135 pins at SS (run 19: 539), worst 1.092 ns at ``wire20398/A`` on the
       scan-enable root net; capacitance over 23.04 fF at 7 pins (33.74 fF at ``wire20431/Y``, a scan_in
       wire); the sample legs' wire buffers of run 19 are gone
   * - slack
     - hold met in every mode at SS, TT and FF; setup WIDE and DUAL -882.4 ps at 109 (WIDE) and 101
       (DUAL) endpoints: five long scan_in wires into ``u_part4`` and ``u_part0`` bounded to one core
       period, the rest core_clk paths from the configuration registers (worst -119.9 ps, from
       ``u_regs/ctrl_enable`` on cfg_clk to ``u_basis_tx/source_data[9]``); SHIFT setup -371.6 ps at 2 endpoints (scan_in wires); 61 of 66 items
       pass
   * - clocks
     - clock slew over 60 ps at 3 of 6,980 pins at TT, worst 69.2 ps at ``scan_lockup_0_0/CLK`` (run 19:
       48 pins, 189.6 ps at the sample legs' own flops, which the repeaters fixed); tree, port skew pass
   * - constrained, sdc, levels
     - pass (the lockup latches' bound in place of the cut leaves no crossing without a bound)
   * - exceptions
     - 6 of 43 exceptions match no path by the check's audit: the DUAL bounds on the partitions'
       other-leg stream arcs and SHIFT's bound from the partitions' outputs, which record 20 showed to
       take paths (the misses that their removal caused did not recur with them); open with a 'tool:'
       reason

Figures of the run: setup -882.4 ps, hold +12.1 ps, 54,385 timed endpoints, cell area 7,197.9 um2 (the
top's own cells), 539,840 um of wire, 546.4 mW.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift through every chain
     - PASS: 36 chains, 64,439 flops, 10 lockup latches, each chain shifted over its traced length
       (the partition's signed-off netlist inside)
   * - mode-switch netlist simulation
     - PASS: 8 runs (zero and unit delay), 80 switches, every clock phase at least 1,017 ps
   * - partitions' supply drop fed at the top's M7 crossings
     - PASS: 0.910% (VDD, ``u_part0``), 0.719% (VSS, ``u_part0``); the partition's grid only, without
       the V6 vias and the top's own drop
   * - top clock tree (SS, flow's extraction)
     - core_clk registers 572.8 ps with 94.8 ps skew (own share 325 and 40), partitions' pins 324.1 ps
       (325), cfg_clk 545.3 ps with 41.8 ps skew (595 and 40), sample registers behind the mux 676.6 and
       678.7 ps with 64.3 ps skew (own 400 and 40), sample pins of the partitions 303.4 ps (400), legs
       within 8.9 ps (40)
   * - flat clock figures, WIDE, slow
     - core_clk 572.8 ps (595) with 94.8 ps skew across the block (100), cfg_clk 545.3 ps with 41.8 ps,
       smp_w 676.6 ps and smp_d 678.7 ps behind the muxes (700), legs within 12.0 ps (40), each
       partition's core_clk skew 43.6 ps and sample skew 7.9 ps (80): met; sample skew across the block
       184.4 ps (smp_w) and 176.4 ps (smp_d) against 100 ps: missed
   * - flat timing, WIDE, slow
     - core_clk -119.9 ps at 87 of 112,791 endpoints (TNS -4.1 ns), cfg_clk +34.9 ps, smp_w +265.4 ps,
       smp_d +2,371.2 ps; the bounded paths (max_delay) -1,126.3 ps at 16 of 1,786 endpoints, not
       traced
   * - flat timing, WIDE, fast (hold)
     - core_clk +6.3 ps, cfg_clk +15.0 ps, smp_d +22.9 ps; smp_w -28.5 ps at 418 of 19,026 endpoints
       (TNS -3.3 ns; run 16's layout: -43.4 ps at 1,032); DUAL and SHIFT were not run

A trace of that flat hold miss (``sta`` on the same netlists, parasitics and WIDE constraints,
``report_checks -path_delay min``) puts every failing endpoint in the TX FIFO's storage, each fed from
``tx_tdata``: the input's budget hangs on the mean smp_w arrival, which flat takes over every smp_w
register, the partitions' earlier ones included (299.5 ps at FF), while the FIFO's registers are
clocked at 427.6 ps; ``tx_tdata[97]`` arrives at 414.5 ps against 443.0 ps required. The sign-off,
with the partitions as views, takes the mean over the top's own registers, and its hold passes. The
miss is the sample clocks' skew across the block (184.4 ps at SS) seen at the stream inputs.
