Survivors of the top-level mutant check
=======================================

The top's mutant check passes with 27 of 30 mutants caught over all modules and 19 of 20 in control
logic. It leaves four survivors::

    survivor 0 (all): rtl/part/rls_seq.v:581: the case match for 'ST_GAIN: begin' inverted as the
        condition of 'ST_GAIN: begin', in the logic of u_part1.u_rls_seq.p2_p0
    survivor 13 (all): rtl/part/round_sat.v:30:
        u_part6.u_rls_seq.gen_slot[0].gen_mac.u_gain_im.rounded[2] inverted in 'rounded[14:0] == 15'd0',
        in the logic of u_part6.u_rls_seq.gen_slot[0].gen_mac.u_gain_im.result
    survivor 23 (all): rtl/part/sat_add40.v:35:
        u_part1.u_rls_seq.gen_slot[0].gen_mac.u_cmac.u_sat_im.sign stuck at 1 in '~sign',
        in the logic of u_part1.u_rls_seq.gen_slot[0].gen_mac.u_cmac.u_sat_im.sum
    survivor 93 (control): rtl/part/basis_rx.v:67: u_part7.u_rls_seq.u_recip.rst_n stuck at 1 in
        'if (!rst_n) begin', in the logic of u_part7.u_basis_rx.receiving

None of the four changes an output for any input that the top accepts, so no test was added. The
command's proof did not settle them within its time limit. Each one rests on a property of the
reachable states, given below.

Survivor 0 loads ``p2_p0`` whenever ``step`` is 15 outside ``ST_GAIN``, and never in ``ST_GAIN``.
With one MAC unit, ``step`` counts 0 to 31 in ``ST_AE`` of the same chain update, so P0 is taken there
instead of at the end of ``ST_GAIN``. The head buffer can't change in between. It is released only
in ``ST_FREE``, and no header can overwrite it before then, because its header flag stays set from its
header to its release. Pass 2 reads ``p2_p0`` only for its own chain, and the next load comes in
``ST_AE`` of the next chain, a whole pass 1 after the last pass-2 word.

Survivor 13 differs only when rnd(r x Im pi_i, 14) is -32768 (it gives -32768 instead of -32767) or
-32764 (it gives -32767), that is when \|k_i\| is about 16. For a positive semidefinite P, \|pi_i\| is at
most sqrt(P_ii x alpha), so \|k_i\| is at most sqrt(P_ii) / (2 sqrt(lambda)). With P_ii below 16 and s
at least 2 (FORGET stores 2 for a write of 0 or 1), the bound is 2.31, or 4,730 LSB. P would have to
lose definiteness by far more than its rounding does. Over the 10,680 chain updates of both
generators' cases the model's largest \|k_i\| is 3,277.

Survivor 23 changes only a positive overflow of the imaginary accumulator. Every accumulation starts
from zero and takes at most 16 products (one row of P, or the 16 terms of the error and of alpha),
each below 2^31 in magnitude, so the sum stays below 2^35 and never saturates.

Survivor 93 keeps ``receiving`` through a core reset, so that term or trailer beats arriving after the
reset and before the next header would be taken. At the top the basis ports are driven only by
``basis_tx``. Its source register, its register tree and the basis generator are reset by the same
``core_rst_n``, released on the same core clock edge as the partitions' synchronizers, and every round
starts with a header. The partition's interface also excludes the case, since a round is a header,
eight term beats and a trailer.

To confirm this, each mutation was made by hand in a second copy of the top, which the top-level
bench drove beside the design, and every output was compared in every cycle of the 12 runs. None of
the four changed an output. Partition 1's accumulators never overflowed after reset, the largest
imaginary gain in partition 6 was 2,618, and ``p2_p0`` never differed while pass 2 used it. A
one-LSB change of P0 in partition 1, made the same way as a control, showed at ``s_axil_rdata`` in 8
of the 12 runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - mutants caught, all and control
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - survivors
     - 4
     - the same 4, equivalent at the top

The partition's own mutant check draws other mutants and was not run again. The argument for
survivor 13 rests on P staying positive semidefinite up to rounding, which the definiteness check
covers only in part.
