Cavally-PIM specification
=========================

Cavally-PIM locates passive intermodulation (PIM) in a 32T32R massive-MIMO radio unit. The top level
``cavally_pim`` keeps a 2,048-sample delay window of four aggressor TX chains, forms 16 third-order basis
terms for one sample index at a time, and broadcasts them to eight partitions. Each partition ``pim_part``
captures the four RX samples of the same index and runs an exponentially weighted recursive least-squares
(RLS) update per RX chain. The energy of every coefficient returns to the top, which ranks the 512
energies and reports the worst RX chain and term over AXI4-Lite.

The ports and registers are defined in the interface document (:doc:`interface`). The floorplan, power
grid and clock structure are in :doc:`floorplan`. The design-review findings and the test or run that
covers each are in :doc:`design_review`.

The bit-exact reference model (``model/``) implements every rule of this document. Where the model and
this text disagree, the text is corrected and the model follows.

The RTL that implements this document is frozen at commit 474cded. A later change to it needs a reason
from a report, a review or a failing test.

Levels and sizes
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned cells
     - Memories
   * - Top
     - ``cavally_pim``
     - 1
     - 18,000 (own logic)
     - 4 x ``fakeram7_2048x39``
   * - Partition
     - ``pim_part``
     - 8 (``u_part0`` to ``u_part7``)
     - 27,000
     - 4 x ``fakeregfile_128x64``, 1 x ``fakeregfile_64x64``

``pim_part`` is hardened once and placed eight times. Partition p serves RX chains 4p to 4p+3. Its one
sizing parameter ``MAC_UNITS`` (1 or 2) takes its value from the macro ``PIM_MAC_UNITS`` in
``rtl/pim_defines.vh`` and is never overridden at instantiation. The same macro feeds the ID register.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source and relation
   * - ``core_clk``
     - 1.017253 ns (983.04 MHz)
     - 8 x the 122.88 MHz reference
   * - ``cfg_clk``
     - 2.034505 ns
     - ``core_clk`` divided by two upstream, rising edges aligned, timed synchronously with ``core_clk``
   * - ``smp_w``
     - 2.034505 ns
     - converter clock for 400 MHz of bandwidth, asynchronous to core
   * - ``smp_d``
     - 2.712674 ns
     - converter clock for 300 MHz of bandwidth, asynchronous to core and to ``smp_w``
   * - ``scan_clk``
     - 10 ns
     - tester

.. list-table::
   :header-rows: 1

   * - Mode
     - ``smp_sel``
     - ``test_mode``
     - ``scan_en``
     - Active clocks
   * - ``WIDE``
     - 0
     - 0
     - 0
     - core_clk, cfg_clk, smp_w
   * - ``DUAL``
     - 1
     - 0
     - 0
     - core_clk, cfg_clk, smp_d
   * - ``SHIFT``
     - any
     - 1
     - free
     - scan_clk on every register

The sample domain of each level is clocked by the output of its own glitch-free clock mux, which selects
``smp_w`` or ``smp_d`` by ``smp_sel``. The top has one mux and each partition has one. In SHIFT every
clock root of a level (``core_clk``, ``cfg_clk`` at the top, and the sample mux output) passes a test mux
to ``scan_clk``. The partitions' ``core_clk`` pins hang on the top's core_clk tree behind its test mux,
so that one tree reaches the top's registers and the partitions; each partition's own test mux selects
its ``scan_clk`` pin in test mode. ``scan_en`` is left free in the SHIFT constraints, so that both the shift path and the
capture cycle (functional D paths under ``scan_clk``, between clock trees) are timed.

Sample-clock switch
~~~~~~~~~~~~~~~~~~~

``smp_sel`` is asynchronous. Each mux synchronizes it with two flip-flops into the domain of the clock
that is running. Let E0 be the first old-clock rising edge at which a mux can sample the new value of
``smp_sel``. The switch then runs as follows.

1. The synchronized select changes at E1 or E2. At that edge the mux raises its ``switching`` flag, and
   the stream slave lowers ``tready`` at the next edge. No transfer completes after E3.
2. The mux passes 4 more old-clock edges after its synchronized select changed, then holds its output low.
3. The enable for the new clock passes a two-stage synchronizer in the new clock's domain, and the mux
   passes the new clock from its next falling-to-rising boundary.
4. ``switching`` falls after 12 edges of the new clock, and ``tready`` may rise at the next edge.

No output phase is shorter than a phase of ``smp_w``. The stream source (the TX DFE, or an RX DFE slice)
sits behind a mux of its own, so this block requires the following of the neighbour's mux, which covers
any mux that samples ``smp_sel`` within one edge of this block's:

- it passes at least the old-clock edges E0 to E3, and its last old-clock edge is no later than E7;
- it passes every new-clock edge from 8 new-clock periods after its last old-clock edge.

With these bounds a beat is transferred on both sides or on neither. The first transfer after a switch
comes at least 14 new-clock periods after E5, which is later than the latest new-clock start that the
neighbour is allowed (E7 plus 8 new-clock periods) in both directions of the switch. A neighbour that
stops its old clock before E3 violates the contract, and a beat that it holds on the bus would be
accepted again.

Resets
------

Three active-low resets, ``core_rst_n``, ``cfg_rst_n`` and ``smp_rst_n``, each assert asynchronously and
are released through a two-stage reset synchronizer in each clock domain that they reach (in each
partition for ``core_rst_n`` and ``smp_rst_n``). Registers behind the synchronizers use synchronous reset.
In test mode (``test_mode`` = 1) each synchronized reset follows its reset pin directly.

The top's core units (window, basis generator, basis transmitter, ranking and status) register the
synchronized core reset once more at their entry, so that its fan-out starts inside each unit and no
reset path crosses the die in one cycle. The basis transmitter's credit return and last bus stage of
each partition, and the ranking unit's burst tracker of each partition, stand beside that partition and
take the reset from a register of their own there. These units enter and leave reset one ``core_clk``
edge after the synchronizer, all on the same edge. The 21 registers are scan flops, so in test mode
they follow the pin one edge late.

While ``smp_rst_n`` is low each sample-clock mux passes ``smp_w`` (from the sixth ``smp_w`` edge of the
reset on, after the ``smp_d`` leg has stopped), so that the sample domain is reset from any power-up
state. After the release the mux switches to the clock that ``smp_sel`` names, by the sequence above. Both
sample clocks must run whenever ``smp_rst_n`` is released or ``smp_sel`` changes. ``smp_sel`` must then
hold its new value until every stream's ``tready`` has risen after the switch.

Every reset must be held low for at least 64 ns. This covers the 16 edges of ``smp_d`` (43.4 ns) that the
sample-clock mux and the sample-domain synchronizers need when the mux restarts, and the two-stage
synchronizers of the FIFO resets in the slowest domain.

Each FIFO between the sample domain and the core domain is cleared when either of the two resets asserts.
Each side of the FIFO is held in reset by the AND of both resets, synchronized into that side's clock. A
stream slave keeps ``tready`` low while either side of its FIFO is in reset, and while its clock mux is
switching.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - ``core_rst_n``
     - Every core-domain register at the top and in the partitions returns to its reset value: index
       alignment (TX and RX) is lost, the window's fill count is 0, credits return to 2 per partition,
       rounds in flight are dropped, every chain's pending restart is set, STATUS, the counters and the
       rank results are cleared. Both FIFOs are flushed and the streams are not ready. Configuration
       registers keep their values.
   * - ``smp_rst_n``
     - The sample-domain logic and the clock muxes return to reset. Both FIFOs are flushed, and TX and RX
       index alignment is lost, because flushed beats have no index. A waiting round keeps what it has
       captured or read, and takes the rest in the numbering that the next strobe starts. The core-domain
       state is otherwise kept.
   * - ``cfg_rst_n``
     - The configuration registers return to their reset values (ENABLE is 0, so no new round starts;
       a round in flight completes), ``irq`` is low and AXI4-Lite is not ready. STATUS, counters and rank
       results are core-domain state and are kept.

Data formats
------------

Every sample and term is a complex number with 16-bit two's-complement I and Q (I in the low half). The
integer value v represents v / 2^15. Lane c of a 128-bit stream beat holds chain c, with I in bits
[32c+15:32c] and Q in bits [32c+31:32c+16].

The arithmetic of this document uses two operators on integers:

- ``rnd(v, n)`` rounds v / 2^n half away from zero: sign(v) x floor((abs(v) + 2^(n-1)) / 2^n).
- ``sat(v)`` clamps v to [-32767, 32767]. Saturation is symmetric, so the negation and the conjugate of
  every saturated value are exact.

``sat(rnd(a x b, n))`` of complex a and b rounds and saturates the real and imaginary parts separately.
Complex products are formed exactly: (ar + j ai)(br + j bi) = (ar br - ai bi) + j (ar bi + ai br).
``>>>`` is an arithmetic (floor) right shift.

Sample index
------------

Every accepted beat of a stream carries a 16-bit sample index. The counter sits on the core side of the
stream's FIFO and counts the beats read from it. Before alignment the index is not valid, and beats are
discarded by the window and the capture. The first beat with ``tuser`` = 1 after reset (or after a flush)
gets index 0 and aligns the counter. Each later beat gets the previous index plus 1, modulo 2^16. A later
beat with ``tuser`` = 1 and an index other than 0 sets the stream's strobe-error status and does not
realign the counter. So the strobe marks index 0 of a 65,536-sample frame, and a recurring strobe at any
other period is flagged but harmless.

Every comparison of two indices a and b is made modulo 2^16 against half the range: a is behind b when
(b - a) mod 2^16 is in [1, 32767].

Top level
---------

Window
~~~~~~

Each aligned TX beat writes its four lanes to the four ``fakeram7_2048x39`` memories (one per TX chain) at
address index[10:0]. A word is 32 data bits (Q in [31:16], I in [15:0]) and 7 check bits of a (39,32)
Hsiao SECDED code in bits [38:32]. The column of data bit k (k = 0 to 31) in the parity-check matrix is the
k-th 7-bit value of weight 3 in ascending numeric order (7, 11, 13, 14, 19, 21, 22, 25, ...). Check bit r
is the XOR of the data bits whose column has bit r set. The check bits' own columns are the unit vectors.

On a read the syndrome is the recomputed check bits XOR the stored ones. A zero syndrome passes the data.
A syndrome equal to a data column flips that bit, and a syndrome of weight 1 leaves the data as read; both
count as corrected errors (ECC_CORR). Any other syndrome is uncorrectable: it counts in ECC_UNCORR, sets
STATUS.ECC_UNCORR, and the round is sent with the skip flag.

The window keeps the newest written index and a fill count of samples written since alignment, which
saturates at 2,048. A round that needs index T first waits until T has been written (T is not ahead of
the newest index by the modulo rule). With age = (newest - T) mod 2^16, T is valid when
age < fill and age <= 2043, so that it lies at least 4 samples from the entry that the next write
overwrites. A round whose index is not valid is sent with the skip flag. Reads use the core cycles in
which no write is pending, and a write is never delayed by more than one core cycle.

Basis terms
~~~~~~~~~~~

For the four window samples x_0 to x_3 of one index, the squares are sq_a = sat(rnd(x_a x x_a, 15)), and
each term is t(a, b) = sat(rnd(sq_a x conj(x_b), 15)). The 16 terms are, in order:

.. list-table::
   :header-rows: 1

   * - Terms
     - (a, b)
   * - 0 to 3
     - (0,0), (1,1), (2,2), (3,3), which are x_c abs(x_c)^2
   * - 4 to 9
     - (0,1), (0,2), (0,3), (1,0), (1,2), (1,3)
   * - 10 to 15
     - (2,0), (2,1), (2,3), (3,0), (3,1), (3,2)

The basis energy is E_b = min(2^32 - 1, (sum over the 16 terms of I^2 + Q^2) >> 4). A round is skipped when
E_b < EXCITE, so that P does not wind up while the TX chains are silent.

Rounds and the basis bus
~~~~~~~~~~~~~~~~~~~~~~~~

The top holds a credit count for each partition, 2 after reset. A round starts when CTRL.ENABLE is 1 (or once for a
write of CTRL.STEP; a write while an earlier STEP still waits for its header adds no round), the TX index is aligned, every partition holds at least one credit, and the previous round's trailer has been
sent. The top then sends the header, takes one credit from every partition, and counts the round in
ROUNDS. A ``res_free`` pulse from a partition returns one credit.

The header carries the RX capture index N = newest TX index + LEAD (mod 2^16). The round then needs the TX
index T = N - DELAY. Once T has been written, the top reads the four samples, checks them, forms the terms
and sends eight term beats and a trailer. The trailer's skip flag is set when T is not valid, a read was
uncorrectable, or E_b < EXCITE. Skipped rounds count in SKIPS. A round whose T is not valid reads nothing
from the window and counts no ECC event.

.. list-table::
   :header-rows: 1

   * - Beat
     - Flags
     - ``bas_data``
   * - header
     - ``bas_hdr`` = 1
     - [15:0] N, [19:16] forgetting shift s, [20] restart, [25:22] leak shift L, [47:32] PMAX (bit 47 is
       0), [63:48] P0 (bit 63 is 0), others 0
   * - term beat k (0 to 7)
     - none
     - [15:0] I and [31:16] Q of term 2k, [47:32] I and [63:48] Q of term 2k+1
   * - trailer
     - ``bas_last`` = 1
     - [0] skip, others 0

Beats are marked by ``bas_valid`` and need not be consecutive. The bus is registered at its source in the
top and at the partition's port, and 5 core cycles at most pass between the two registers (the register
tree of ``basis_tx``). The restart bit is set in the first header sent after software writes CTRL.RESTART.
LEAD, DELAY, FORGET, PMAX, P0, LEAK, EXCITE and CTRL's ENABLE, RESTART and STEP reach the round
logic through a core_clk register of their own in ``basis_tx``, one core cycle after the register file
takes the write.

LEAD must be at least 8 plus the largest lead, in samples, of any RX stream's index over the TX stream's
index at the ports. The 8 samples cover the header's path (at most 7 core cycles to the capture) and the
RX FIFO's latency (at most 3 sample cycles and 4 core cycles). With a smaller LEAD the partition finds N
already passed and reports MISSED.

Results and ranking
~~~~~~~~~~~~~~~~~~~

Each partition sends 16 results after each real chain update, terms 0 to 15 in order, tagged {chain,
term}. The sequencer issues them every second core cycle, so a burst spans 31 cycles, and the last
results of two bursts from one partition are at least a pass 1 apart. The top's global chain number
is g = 4p + chain for partition p. For each partition a tracker beside the partition's result pins
finds the largest energy of each burst (the lowest term on a tie). When the burst's last result
arrives, the tracker sends the entry (energy, term and chain, 38 bits) to the table at the east end in
five beats of 8 bits, lowest byte first, beside a valid wire. The table counts the beats of each link,
and the fifth writes CHAIN_WORST[g] and CHAIN_ENERGY[g] eight core cycles after the burst's last result
reaches the top's port. The link has no start marker. Its frames stay aligned because the trackers
and the table are reset by the same core reset and a frame (5 cycles) ends long before the
partition's next burst.

A scanner visits the 32 chains in turn, one a core cycle, and publishes the largest CHAIN_ENERGY (the
lowest g on a tie, valid chains only) to WORST and WORST_ENERGY at the end of each sweep. A burst is
therefore reflected in WORST at most 72 core cycles after its last result reaches the top's port (8
to the table, up to 32 until the scanner reads the chain again and 32 more to the sweep's end), or
102 cycles after its first. STATUS.ALARM is set at each sweep whose published energy is at least ALARM.
A sweep that finds no valid chain publishes nothing and sets no alarm, even with ALARM at 0.

Partition
---------

Capture and basis buffers
~~~~~~~~~~~~~~~~~~~~~~~~~

``basis_rx`` holds two basis buffers, filled alternately. A header takes the next buffer. The eight term
beats and the trailer follow. A header that finds no free buffer cannot occur while the top keeps its
credit count.

While a buffer waits for its RX samples, ``capture`` compares every aligned RX beat read from the FIFO
with N and latches the four lanes of the beat whose index equals N (d_0 to d_3). If N is behind the next
RX index at any cycle while the stream is aligned, the round has missed its samples. An unaligned stream
keeps the round waiting.

Rounds are processed in arrival order once the buffer is complete (header, terms, trailer, and capture or
miss). The restart flag is applied first: it sets the pending restart of all four chains. Then:

- a missed round pulses ``sts_missed`` and runs no update;
- a skipped round runs no update;
- otherwise chains 0 to 3 are updated in turn with x = the 16 terms and d = d_chain.

The buffer is then freed and ``res_free`` pulses once. A core reset also sets every chain's pending
restart, so every chain restarts before its first real update, whether or not the restart round was
skipped or missed.

Chain update
~~~~~~~~~~~~

Stored state per chain: P, a Hermitian 16 x 16 matrix with 16-bit components (value v means v / 2^11),
and for each term i a coefficient w_i (16-bit components, v means v / 2^13) and an energy E_i (32-bit
unsigned). The forgetting shift s (2 to 15), the leak shift L, PMAX and P0 come from the round's header.

The state read at the start of an update is replaced as follows:

- pending restart: P = P0 x I, w = 0, E = 0;
- pending P reload (after an indefinite P, below): P = P0 x I, with w and E as stored.

An update computes, in this order:

1. Error. acc = sum over i of conj(w_i) x x_i, and e = sat(d - rnd(acc, 13)).
2. Pass 1. For each P word in address order, each of its entries P_ij adds P_ij x x_j to the
   accumulator of pi_i. Then pi_i = sat(rnd(acc_i, 15)). The diagonal entries P_ii are checked, and
   f_i = 1 when P_ii < PMAX, else 0.
3. alpha = sum over i of (Re x_i x Re pi_i + Im x_i x Im pi_i), which is x^H pi with scale 2^-26.
4. Definiteness. If alpha < 0 or any P_ii <= 0, P has lost positive definiteness by rounding. The update
   stops here: the chain's pending P reload is set, ``sts_reinit`` pulses, nothing is written and no
   results are sent.
5. D = alpha + 2^26 - 2^(26-s), and r = min(32767, floor(2^40 / D)).
6. k_i = sat(rnd(r x pi_i, 14)) for each i.
7. Coefficients. w_i = sat(w_i + rnd(k_i x conj(e), 13)).
8. Energies. E_i = E_i + ((Re w_i^2 + Im w_i^2 - E_i) >>> L), with the new w_i, computed in 34-bit signed
   arithmetic.
9. Pass 2. Each P word is rewritten (below). The chain's pending restart and pending reload are cleared,
   and the 16 energies are sent.

The accumulators in steps 1 to 3 are 40 bits wide with a saturating add. Each accumulator takes its
products in ascending i, or in P word order, whatever the number of MAC units.

Storage of P
~~~~~~~~~~~~

P of chain c is held in its own ``fakeregfile_128x64`` (``p_ram`` c), two entries a word, so that P_ij and
P_ji are always written together from one product and P stays exactly Hermitian.

.. list-table::
   :header-rows: 1

   * - Address
     - [15:0]
     - [31:16]
     - [47:32]
     - [63:48]
   * - 0 to 119, pair (i, j) with i < j in row order (0,1), (0,2) ... (0,15), (1,2) ... (14,15)
     - Re P_ij
     - Im P_ij
     - Re P_ji
     - Im P_ji
   * - 120 + m (m = 0 to 7)
     - P_ii, i = 2m
     - 0
     - P_jj, j = 2m+1
     - 0

The ``fakeregfile_64x64`` (``w_ram``) holds w and E at address 16c + i: [15:0] Re w_i, [31:16] Im w_i,
[63:32] E_i.

Pass 2 and its rounding
~~~~~~~~~~~~~~~~~~~~~~~

The forgetting factor lambda = 1 - 2^-s is applied as P = F (P - k pi^H) F, with F diagonal and
F_ii = 1 + 2^-(s+1) while f_i = 1, and 1 otherwise. This bounds P in the directions that the basis does
not excite (a single layer on all four TX chains gives a rank-1 basis, and a muted chain zeroes seven
terms).

Pass 2 reads each word in address order, forms one product and writes the word back. For an off-diagonal
word (i, j):

1. u = P_ij x 2^11 - k_i x conj(pi_j), complex;
2. g = f_i + f_j, and g times: u = u + (u >>> (s+1)), on each part;
3. Re = sat((Re u + a x 8) >>> 11) and Im = sat((Im u + b x 8) >>> 11), where a = dither[7:0] and
   b = dither[15:8];
4. the word is written with P_ij = Re + j Im and P_ji = Re - j Im.

For a diagonal word m, each entry q (2m, then 2m+1) takes u = P_qq x 2^11 - (Re k_q x Re pi_q +
Im k_q x Im pi_q) and g = 2 f_q, and is rounded as in step 3 with a for q = 2m and b for q = 2m+1, then
clamped to [1, 32767]. The imaginary halves are written 0.

The dither is a 16-bit linear-feedback shift register per partition, 0xACE1 after a core reset. A word
uses the register's current value, and the register then steps once:
next = {dither[14:0], dither[15] ^ dither[13] ^ dither[12] ^ dither[10]}. It steps once for each word of
every pass 2 and at no other time. Because the dither adds a uniform fraction of an LSB before the floor,
the rounding is unbiased on average, so the forgetting growth of 2^-s per update survives in entries far
below 2^s LSB.

The SRAM is two-port. A word of pass 2 is read, multiplied and written back every core cycle. Pass 1 of a
chain never starts before that chain's pass-2 writes have retired. Chains are updated in turn and each
has its own ``p_ram``, so this holds whenever three other chains intervene. The sequencer also waits
for the write pipeline to drain before pass 1 of the chain that was updated last.

Throughput
~~~~~~~~~~

A chain update must take at most 512 / MAC_UNITS + 96 core cycles: 352 with two MAC units and 608 with
one. With two MAC units, pass 1 takes 128 cycles (two products a word) and pass 2 128 cycles (one write a
word), so the fill (the error, alpha, the reciprocal, the gain, the coefficient and energy updates and the
pipeline latency) has 96 cycles. With one MAC unit, pass 1 takes 256 cycles and pass 2 about 136 (a
diagonal word needs two products), so an update takes about 392 cycles plus fill. The testbenches measure
the update length under sustained load: the partition testbench as the interval between the first results
of consecutive chains, the top-level testbench as core cycles per round divided by four.

Memories and hold
-----------------

Every memory sits behind a wrapper (``sram_2048x39``, ``sram_128x64``, ``sram_64x64``). The memory models
used in simulation are the project's own and write only the bits whose mask bit is 1. A read and a write
of the same address in one cycle return undefined data and never occur in this design. Every memory input
needs about 50 ps of hold at every corner, which the flow meets with hold buffers counted in the cell
estimates.

Test
----

Scan flip-flops are swapped in by script after synthesis and chains are stitched by location, with lockup
latches where a chain crosses between clock trees. A partition has four chains on ``scan_in[3:0]`` and
``scan_out[3:0]``. The top has four of its own on ``scan_in[35:32]`` and ``scan_out[35:32]`` and passes
partition p's chains on bits [4p+3:4p]. No chain ends on the first stage of a synchronizer. In the RTL the
level's own scan outputs are driven low; the flow replaces them.

Verification
------------

The reference model in ``model/`` is bit-exact with this document. It produces the stimulus and expected
results that the testbenches read from ``tests/cases/``. The top-level testbench checks every result
energy, WORST, the status bits and the counters against the model. The runs and their coverage of the
design-review findings are listed in :doc:`design_review`.
