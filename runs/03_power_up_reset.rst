Sample-domain reset from a random power-up state
================================================

The top-level bench passed from an all-zero start. Built with ``--x-initial unique`` and run with
``+verilator+rand+reset+2``, the normal run failed from 7 of 10 seeds. The first STATUS read showed a
spurious RX strobe error for one partition, followed by missed rounds. With seed 7, ``rx3_tready`` was
high during the whole power-on reset.

The sample-domain logic sits behind the glitch-free clock mux, and the mux held its output low while
``smp_rst_n`` was asserted. A power-up state with both enables low therefore gave the sample domain no
clock edge in reset, so its synchronously reset registers (the FIFO write side and ``tready``) kept
their power-up values, and the core side of the FIFO read a random write pointer after the release.

The mux now passes ``smp_w`` while ``smp_rst_n`` is asserted, from the sixth ``smp_w`` edge of the reset
on, after the ``smp_d`` leg has stopped. After the fix the normal run passed from all seven failing
seeds. The specification's Resets section states the behaviour. A short pulse at the mux output is
still possible in the first edges of the first reset after power-up, while both enables may be set.
