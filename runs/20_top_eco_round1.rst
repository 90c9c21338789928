20: the top's constraints judged again on run 19, and the first ECO round
=========================================================================

Runs: ``signoff run -j 6 signoff/cavally_pim.toml --only timing,constrained,exceptions,sdc,ir`` on
run 19's layout with the constraints of 0c26fa5; ``make -o cavally_pim-final cavally_pim-eco
NUM_CORES=8`` on 0c26fa5 (the round was named eco then, eco1 since 00f6624), with the scan-enable
tree and the sample-leg repeaters of ``flow/cavally_pim/eco_edit.tcl`` and the test-mode port
timing of ``constraints/cavally_pim/eco.sdc``; ``signoff run -j 3 signoff/cavally_pim.toml -D
variant=eco1 --only slack,electrical,clocks`` on its result, whose clocks item was stopped
unfinished to free the machine for the second round's sign-off.

Constraints on run 19's layout
------------------------------

The lockup latches, cut in WIDE and DUAL since 347e408, are now bounded to one core period without
the trees' latency (no hold check); the ``constrained`` item then passed (26 of 27 items; the 27th
was the stale pending row, removed). Slack was unchanged from record 19.

The ``exceptions`` item found 10 of 47 exceptions that match no path: the bounds that had replaced
the other-leg stream cuts (WIDE and DUAL, four lines each) and SHIFT's bound from the partitions'
outputs. Its audit (``timing/MODE/SS/audit.tsv``) counted 0 endpoints for each. Those lines were
removed in 0c26fa5, and the first ECO round's sign-off (below) then missed on exactly those paths:
DUAL setup -120.5 ps at TT from ``rx4_tvalid`` to ``u_part4`` against the hand-over bound of one
smp_w period, and SHIFT output setup -2.55 ns from ``u_part1/rx_tready`` to ``rx1_tready`` against
the sample-to-scan_clk bound. So those bounds do apply to paths that the slack check times, each of
which starts or ends on a hardened partition's pin, while the audit's own search for them (its
``covers`` lines) returned none; why was not found. The DUAL and SHIFT bounds are back since
00f6624, and the item stays open with a 'tool:' reason; WIDE needs none, since the hand-over bound is
one smp_w period there.

The ``ir`` item was tried again with signoff 1.6d: VDD 3.03% and VSS 3.10% at the same places
(``u_part6``, ``u_part4``), the partitions' current still injected at their centres.

First ECO round
---------------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - before (flow constraints with the test-mode additions, run 19's extraction)
     - WNS -151.4 ps, TNS -20.0 ns, worst hold -22.8 ps
   * - scan-enable tree
     - 99 buffers of the repair's chain removed; 6,935 pins (6,927 scan flops, 8 partitions) on 340
       buffers in four levels: 256 leaves of at most 32 pins, then 64, 16 and 4
   * - sample-leg repeaters
     - two wire buffers on each leg replaced by eight BUFx12f at most 40 um apart, over 308.3 um
       (smp_w, 23 registers) and 311.6 um (smp_d, 20 registers)
   * - repair
     - 1,052 new or resized cells, 1,682 nets routed again; its own estimate afterwards: WNS 0, hold
       -46.3 ps
   * - detailed route
     - 15,153 violations after the first iteration, 0 after the 14th; 1 h 16 min, 17.0 GB peak
   * - flow's final report (its extraction, slow)
     - WNS -195.1 ps, TNS -11.3 ns (``u_regs`` on cfg_clk to ``u_basis_tx/source_data``), hold +2.2 ps;
       max slew 3.74 ns at ``scan_en_tree_3_0_buf/A``; flow IR 1.69%

Sign-off of the round (SS setup, FF hold unless stated):

.. list-table::
   :header-rows: 1

   * - Item
     - Run 19
     - First ECO round
   * - SHIFT setup
     - -142.9 ps at 280 scan-enable pins
     - -106.9 ps at 2 endpoints (``scan_in[0]`` to ``u_part0/scan_in[0]``); no scan-enable pin misses
   * - SHIFT hold
     - -22.4 ps at 470 endpoints
     - met
   * - WIDE and DUAL setup
     - -98.4 ps at 26 endpoints
     - -682.3 ps at 132 endpoints (``scan_in[17]`` to ``u_part4/scan_in[1]``, a long wire behind
       ``wire19820`` with 55.2 fF); DUAL -120.5 ps at TT on the other-leg stream paths (above)
   * - WIDE and DUAL hold
     - -3.7 ps at 16 endpoints
     - met
   * - slew over 320 ps (SS)
     - 539 pins, 598.8 ps at the sample legs' wire buffers
     - 120 pins, 3.74 ns at the scan-enable tree's four top buffers (their input net, from the port's
       buffer across the die, has no repeater); capacitance over 23.04 fF at 33 pins

Diagnosis: the round repairs with the extraction of the old routing, so the nets that its edits and
repairs create carry no parasitics (``EST-0027 no estimated parasitics``) and look ideal: the
scan-enable tree's root net and the new repair buffers' nets went unrepaired, and setup read 0 where
the routed result misses. Fix: a second round (``make cavally_pim-eco``, since 00f6624) repairs
again against the extraction of this round's routing, where only its own few new nets lack
parasitics (record 21). Record 21 found a second cause: this round's repair also chose cells that
the flow bars (75 HB1xp67 and 545 HB4xp67 in its netlist), since the stage did not apply the flow's
list.
