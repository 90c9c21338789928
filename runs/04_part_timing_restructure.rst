pim_part: accumulator and rounding paths restructured
=====================================================

With one MAC unit the placed partition met ``core_clk`` only after the flow's repair, which started
from -151 ps over 2,884 endpoints. The slow paths were all adders that synthesis had left as near
ripple chains: the 40-bit saturating accumulate, the rounding adds of pi, the gain and the error, and
the clamp comparators behind them. ABC maps each module against its own longest path, so short stages
inside ``rls_seq`` were slowed down to about 600 ps of its delay model and landed late after placement.

Changes, each proved equal to the original expression with a Yosys SAT check:

- the accumulator file is read one stage early into an operand register in ``cmac``, with forwarding of
  an entry written in the cycle before, and the write enables are decoded a stage ahead;
- the 40-bit saturating add is its own module (``sat_add40``), a 33-bit add with the top bits and the
  overflow picked by the carry;
- rounding with clamp is its own module (``round_sat``), used by pi, the gain and the error;
- the error, the coefficient add and its clamp, and the energy add each get their own stage, and the
  diagonal check and forgetting flags are registered after the read data;
- the four pass-2 shifters get their own copies of the forgetting shift.

Result bits are unchanged. Results leave one cycle later, and a chain update takes 515 cycles (bound
608). The partition bench passes bit-exact with one and with two MAC units.

.. list-table::
   :header-rows: 1

   * - RTL
     - MAC units
     - Placed cells
     - Flip-flops
     - core_clk WNS, WIDE and DUAL
     - TNS
     - SLVT share
   * - before
     - 1
     - 46,516
     - 6,667
     - +0.9 ps (after repair)
     - 0
     - 16.9%
   * - after
     - 1
     - 47,239
     - 7,238
     - +110.0 ps (repair found no violation)
     - 0
     - 18.7%
   * - after
     - 2
     - 67,722
     - 8,208
     - +120.6 ps
     - 0
     - 17.4%

The worst remaining paths are the pass-2 shift and add and the write data of ``p_ram`` at 110 to 150 ps
of slack. Forwarding between two MAC units is built but never triggered by the current schedule, so no
run exercises it. Clock tree and routing of this RTL have not been run yet.
