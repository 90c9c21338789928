Benches on the RTL as Yosys reads it
====================================

The mutant check of both levels first stopped before drawing a mutant::

    ERROR mutants      0 of 1 items passed, 31 s
        error run: with no mutant on, run test=normal of pim_part_tb does not pass on the RTL as
        Yosys reads it: BENCH FAIL, after: ERROR 497.802 ns test=normal: round 0 result 1:
        expected tag 01 energy 9, got tag 01 energy 14

Every partition run failed there, while the same benches passed on the source. Replacing one module at
a time with its read_slang version found ``basis_rx``. Its term write
``terms[64*beat_count[2:0] +: 64] <= port_data`` becomes, after ``proc``, a select of ``port_data`` at a
negative offset under a mask. Verilator evaluates that select as zero, so term beats were lost. The
same write with constant slot indices gives plain enables in both readings. After the change the
partition bench passes on the flattened read_slang netlist, and the top-level workload and normal runs
pass there too.

The mutant check then passed at the partition (bench 15 of 15, coverage 3 of 3, mutants 2 of 2) and
failed at the top with 25 of 30 mutants caught, one short of the bar. The survivors are in parts that
the top-level bench did not reach: test mode, the settling count of the sample-clock mux, and the
window's error correction, for which the bench had no way to inject errors.
