08: the own checks on bad inputs
==================================

Each own check was run on the bad inputs in ``tests/cases/`` against run 07's partition database
(``6_final.odb``, ``6_final.v``, ``6_final.spef``) as the good input, and failed on every one with the
message that names its cause. CI repeats the scan cases marked (CI) on the placed partition.

Scan shift (``tb/scan/bad_inputs.sh``)
--------------------------------------

On the placed partition, the four cases that CI runs::

    bad_inputs: cross_si fails as it must
        chain  2  the output follows scan_in[0] 1298 cycles later, not inverted
    bad_inputs: swap_outputs fails as it must (49 s)
        scan_trace: FAIL chain 1: reaches port scan_in[2] after 1797 flops
    bad_inputs: tie_se fails as it must (47 s)
        scan_trace: FAIL 1 of 7189 scan flops take SE from elsewhere than scan_en (u_rls_seq/gen_file[6].acc_re[18]$_DFFE_PP_)
    bad_inputs: missing_netlist fails as it must (0 s)
        SCAN_SHIFT FAIL no netlist .../missing_netlist/no_such_netlist.v
    bad_inputs: every case failed as expected

The other seven cases (a shortened chain, SI tied to D, a flop left on a functional clock, an unknown
pin or cell, a missing model and two swapped chains at the top) failed when the scripts were written,
on the trial partition and the placed top; they were not repeated on run 07.

Mode switch (``scripts/mode_switch.sh --bad``)
----------------------------------------------

All six cases failed on run 07's netlist, edited by ``tb/mode_switch/netlist_edit.py``::

    mode_switch bad switching_tied_low: fails as it must (2 lines), first: SWITCH ERROR 108.522 ns: the source has sent 12 beats and the partition took 15
    mode_switch bad: PASS: all 6 bad inputs failed

The others: the smp_d leg released during the smp_w leg's stop wait (a 694 ps low phase), the smp_w
gate following its steady flag (a beat lost), the ICG replaced by an AND gate (a 13 ps high phase in
the unit-delay build), the neighbour stopping at E1 (a beat repeated), and the phase limit raised to
1,018 ps.

Clock figures, flat timing and SLVT share (``scripts/clock_figures.sh bad``)
----------------------------------------------------------------------------

With run 07's partition and the top's placed netlist (placement-estimate SPEF, no tree) as the good
inputs::

    CLOCK FAIL: NETLIST: cannot read tests/cases/clock_bad/absent.v
    CLOCK FAIL: SPEF: cannot read tests/cases/clock_bad/absent.spef
    CLOCK FAIL: no SPEF given, and PARASITICS=estimate (openroad with DATABASE only) not asked for
    CLOCK FAIL: 51428 loaded drivers have no parasitics, first {bas_data[0]} ...
    Error: 1670 tests/cases/clock_bad/garbled.spef line 1, syntax error
    CLOCK FAIL: PART_LIBERTY: cannot read tests/cases/clock_bad/absent.lib
    CLOCK FAIL: core_clk insertion 638.3 ps, limit 270 ps
    CLOCK FAIL: core_clk skew 137.5 ps, limit 60 ps
    CLOCK FAIL: leg match |smp_w - smp_d| 49.5 ps, limit 40 ps
    FLAT FAIL: PART_NETLIST: cannot read tests/cases/clock_bad/absent.v
    FLAT FAIL: u_part7 is not an instance of pim_part in the linked design
    FLAT FAIL: PART_SPEF: cannot read tests/cases/clock_bad/absent.spef
    FLAT FAIL: setup core_clk worst slack -42555.8 ps, TNS -267220166.7 ps
    FLAT FAIL: core_clk insertion 37129.6 ps, limit 595 ps
    SLVT FAIL: TOP_NETLIST: cannot read tests/cases/clock_bad/absent.v
    SLVT FAIL: pim_part SLVT share of cells 66.7 %, limit 32 %
    SLVT FAIL: overall SLVT share of cells 64.0 %, limit 32 %
    clock-figures: all passed

The partition's insertion, skew and leg-match cases fail only with their bad SDCs, since run 07's
figures pass those limits. The flat cases that judge slack and insertion prove little yet: the top's
good input has no tree, so flat timing fails on it too, as it must until the top is routed.
