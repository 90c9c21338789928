pim_part: first synthesis and placement with two MAC units
==========================================================

The first synthesis of ``pim_part`` used ``MAC_UNITS`` = 2 and the flow settings of
``flow/pim_part/config.mk`` (hierarchical synthesis, no adder map, LVT, RVT and SLVT). Synthesis gave
64,860 cells and 9,259 um2, of which the two ``cmac`` instances took 9,245 cells each and ``rls_seq``'s
own logic about 11,900. The plan estimated 27,000 cells.

The placed design at SS with 5% derate and 3% uncertainty missed ``core_clk`` by 237 ps in WIDE::

    u_rls_seq/err_acc_im[28]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  957.50 1195.02 -237.52 (VIOLATED)
    u_rls_seq/gen_file[9].acc_im[2]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  957.46 1194.63 -237.17 (VIOLATED)

The path starts at ``acc_valid``, a control register with a large fanout, passes the accumulator
select of the 16-entry file and ends in the 40-bit saturating add, which came out close to a ripple
carry (a chain of MAJ cells). With two MAC units every cycle of pass 1 writes two accumulators of the
file.

Decision: ``MAC_UNITS`` is set to 1, which the requirements accept and which brings the partition
nearer the 27,000-cell estimate. The throughput bound becomes 512 + 96 = 608 cycles a chain update.
The accumulator path is restructured in the RTL to leave margin for the clock tree and routing.

.. list-table::
   :header-rows: 1

   * - Run
     - MAC units
     - Placed cells (no taps or macros)
     - core_clk WNS, placed, WIDE and DUAL
     - Hold, placed (before the tree)
   * - first synthesis
     - 2
     - 64,620
     - -237.5 ps
     - -17.9 ps
   * - second synthesis, same RTL
     - 1
     - 46,516
     - +0.9 ps (-151 ps before the flow's repair)
     - -17.8 ps

Global routing of the second run had no overflow (M2 38%, M3 31% of resources). Hold is repaired after
the clock tree, so the placed hold figures are not judged.
