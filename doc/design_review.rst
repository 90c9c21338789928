Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and were given only the
requirements and the plan. A second review of the plan followed. Each fault below was shown with a
concrete failing case. The table gives the fix that the specification now carries and the test or run
that covers it. A run named ``top:NAME`` is a run of the top-level testbench (``+test=NAME``), ``part:NAME``
one of the partition testbench, and ``model:NAME`` the test ``test_NAME`` of the reference model
(``model/test_model.py``).
The status column says what has been run, and is updated with each run record in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 30 20 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - k = r pi rounded before pass 2 makes the (i,j) and (j,i) updates differ (pi = (3+j, 1), r = 1/2
       gives 2+j against 3+j), and the difference grows by 1/lambda each update until P saturates.
     - high
     - P_ij and P_ji share one word and are written from one product, diagonals written real.
     - ``model:soak_hermitian_bounded[full]`` (16,000 updates, P Hermitian and bounded); ``part:normal`` and
       ``part:workload`` (RTL results equal to the model's)
     - passed: model soak; RTL equal to the model in every partition and top run
   * - R2
     - A rank-1 basis (one layer on four TX chains) or a muted chain leaves directions unexcited, P grows
       by 1/lambda in them, alpha goes negative near 2,000 updates and a false worst term is reported.
     - high
     - Forgetting applied as F (P - k pi^H) F, with F_ii = 1 + 2^-(s+1) only while P_ii < PMAX.
     - ``model:soak_hermitian_bounded[rank1]`` and ``[muted]``; ``top:r6_silence`` (one layer, one muted chain)
     - passed: model soaks and top:r6_silence
   * - R3
     - smp_sel changes near a smp_w edge, the two muxes resolve it one edge apart, and the extra edge
       sees tready high, so a sample is lost or repeated.
     - high
     - Sequenced switch: tready falls, 4 old edges, clock stops, new clock starts, tready rises after
       12 new edges.
     - ``top:mode_switch``, ``part:mode_switch``; mode-switch netlist simulation (first full pass)
     - passed on RTL; the mode-switch netlist simulation (``scripts/mode_switch.sh``) passed on the
       partition's signed-off database (run 07, 720 switches); the top's mux only on a netlist from
       before its tree
   * - R4
     - LEAD below the strobe skew plus header and FIFO latency: N has passed when the header arrives,
       the buffer and its credit are never freed and every partition stops.
     - high
     - Modulo compare against half the range; a passed index frees the buffer, returns the credit and
       pulses MISSED. LEAD has a stated minimum.
     - ``top:r4_lead``, ``part:missed``
     - passed
   * - R5
     - DELAY = 2047 reads the entry that the next write overwrites, and the first rounds after reset read
       words never written.
     - high
     - Fill count since alignment; only indices written and at least 4 samples from the next write are
       read; others skip and count.
     - ``top:r5_delay``; four-state reset simulation (first full pass)
     - passed; four-state reset simulation passed on RTL (scripts/reset_x.sh)
   * - R6
     - The skip flag in the header comes before the basis energy exists, so silent rounds wind P up.
     - medium
     - Skip flag in a trailer beat after the term beats.
     - ``top:r6_silence``
     - passed
   * - R7
     - Counters cleared by a recurring frame strobe: a round sent 10 samples before the wrap asks for an
       index that never comes, and all rounds stop.
     - medium
     - Free-running indices modulo 2^16, aligned by the first strobe and only checked afterwards.
     - ``top:r7_wrap``
     - passed
   * - R8
     - core_clk fed from the west edge puts taps of u_part0 and u_part3 480 um apart, 158 to 197 ps of
       skew at SS, and padding does not track from SS to FF.
     - high
     - Entry at the middle of the north edge, trunk to the die centre, H-tree to the columns.
       Partition skew 60 ps, top 40 ps.
     - own skew and insertion scripts on the routed design, flat, at SS and FF (``scripts/clock_tree.tcl``,
       ``scripts/flat_timing.tcl``)
     - partition routed: skew 43.6 ps at SS against 60 ps in run 14 (59.9 ps in run 07, 118.8 ps in run 05), met; the top's first tree
       (run 06) put its registers up to 641 ps and the partitions' pins at 122 to 228 ps, missed; the
       plan's trunk and H-trees are built (run 10): the partitions' pins within 5 ps of each other and the
       trees' mean arrivals within 20 ps at the tree step, placement parasitics; the top's registers
       reach up to 721 ps (core) and 832 ps (sample), over the insertion targets; with a root a region
       (run 13) the roots' mean arrivals lie between 574.7 and 585.4 ps (core), 579.4 ps (partitions'
       registers) and 661.0 to 673.0 ps (sample); routed with the buffered test muxes and a root a
       partition column (run 19, SS, extracted): the top's core_clk registers 571.0 ps with 93.3 ps
       skew, the partitions' pins 324.2 ps, sample registers 675.5 ps with 68.3 ps skew, against the top's
       own 40 ps: missed; after the ECO rounds (run 21) 572.8 ps with 94.8 ps skew, the partitions' pins
       324.1 ps, sample registers 678.7 ps with 64.3 ps skew: the own shares still missed; flat (WIDE,
       SS) core_clk 572.8 ps with 94.8 ps skew across the block: met; sample skew across the block
       184.4 ps: missed; record 24's reworked plan (repeaters 100 um apart, BUFx12f trees, the
       partitions aimed at the middle of their internal paths, their sample pins padded to the top's
       sample registers), routed before its ECO rounds (flat, WIDE, SS): core_clk 540.6 ps with
       94.4 ps skew across the block, smp_w 78.4 ps and smp_d 68.0 ps across the block, legs 33.4 ps:
       met; the top's own 40 ps (94.4 ps core_clk, 68.0 ps sample): missed; after its first ECO
       round core_clk 100.2 ps across the block and the leg match 40.1 ps: missed by a little,
       sample 90.4 ps: met; record 25's first ECO round with the partitions' pins padded to the
       routed arrivals (flat, slow): legs 24.7 ps and sample 90.1 ps across the block: met; core_clk
       105.2 ps across the block, from the top's own west to east register trees: missed
   * - R9
     - The 36 um band between the partition rows is a channel and breaks the 12 um cap.
     - high
     - 12 um channel, die about 800 by 171 um, rank and result capture at the channel midpoint.
     - floorplan check in CI; top global route with no overflow
     - floorplan check in CI passes; the top's global route does not converge (run 10: total overflow
       23,187; run 11, placed at a lower density: 31,048), because the ranking unit's wiring does not fit
       the 12 um channel and spills over the partitions, where the top has no east-west track. With the
       ranking unit, register file and status counters in an east region (run 13) it overflows by
       13,592 after 10 iterations: up to 570 nets cross the channel, which has about 525 tracks: missed;
       with the result link over 9 wires a partition the top's global route ends with no overflow (runs
       16 and 19) and detailed routing with no violation: passed
   * - R10
     - 250 ps plus 345 ps of core_clk insertion gives about 640 ps at LVT with a 700 um trunk, and SLVT
       flops and hold buffers use most of the 32% cap.
     - medium
     - Shorter trunk from the north entry, 270 ps and 325 ps split, LVT first, SLVT by script.
     - own insertion and SLVT share scripts (``scripts/clock_tree.tcl``, ``scripts/slvt_share.tcl``)
     - partition routed (run 07): core_clk insertion 238.3 ps at SS against 270 ps, met; smp_w 307.9 ps
       against 300 ps, missed; SLVT 18.4% of cells, met; the top's insertion is open with its tree; with the sample muxes at their pins (run 14) core_clk 221.9 ps and smp_w 227.2 ps at SS, both met
   * - R11
     - Five SRAMs with pins on one side cannot stand in one row facing the datapath, and each needs a
       pin channel and hold buffers.
     - medium
     - Upright row along one long edge with 10 um channels, datapath along its open side, hold buffers
       counted in the 27,000 cells.
     - partition floorplan check in CI; partition global route with no overflow and hold at FF
     - partition routed and signed off (run 07): no global-route overflow, 0 routing violations, hold
       at FF +10.1 ps after 3,014 hold buffers at the tree step; signed off again in run 14 (hold +9.2 ps
       after 2,871 buffers); passed
   * - S1
     - DELAY = 1000 after a core reset: the restart header's round is skipped because the window is not
       filled, the next header has no restart, and the first real update reads P and w that nothing
       initialized. A restart in a missed round is lost the same way.
     - high
     - A pending restart per chain, set by core reset and by any restart header (skipped and missed
       rounds too), cleared only by that chain's next real update, which starts from P0 I and w = 0.
     - ``model:restart_through_idle_round[skip]`` and ``[missed]``, ``part:skip_restart``
     - passed
   * - S2
     - With 16-bit P, s = 10 and P near 260 LSB after a loud period, 260 x (1 + 2^-10) rounds back to 260,
       so P never recovers and the gain stays up to 126 times too small.
     - high
     - Pass 2 rounds with a specified LFSR dither, shared by each conjugate pair and identical in the
       model; diagonals held at 1 LSB or more.
     - ``model:dither_recovery_after_loud_period``, ``part:dither``
     - passed
   * - S3
     - Rounding makes P indefinite (P11 = 100, P22 = 101, P12 = -101); alpha goes negative and the
       recursion diverges until lambda + alpha reaches zero.
     - high
     - Before the reciprocal, alpha < 0 or any P_ii <= 0 skips the update, reloads that chain's P from
       P0 I at its next update (w kept) and pulses ``sts_reinit``, counted in REINITS.
     - ``model:indefinite_p_reloaded``, ``model:indefinite_through_ports``, ``part:reinit``
     - passed
   * - S4
     - The neighbour's ordinary two-flop mux stops its clock with a beat held on the bus while this
       block's tready is still high, so the beat is accepted two or three times.
     - high
     - The specification states the neighbour's minimum old-clock edges (E0 to E3) and latest new-clock
       start, sizes tready's fall and both waits from them (4 old edges, 12 new edges).
     - ``top:mode_switch`` with the source's mux at both extremes; mode-switch netlist simulation
     - passed on RTL with the source mux at E3 and E7; the mode-switch netlist simulation passed on the
       routed partition (run 15) and on the top after the ECO rounds (record 21)
   * - S5
     - Scan capture (test_mode = 1, scan_en = 0) has no timing mode, so hold races between clock trees
       under scan_clk are never checked and good dies fail their patterns.
     - high
     - SHIFT leaves scan_en free, so capture paths between trees are timed and their hold repaired.
     - SHIFT constraints; sign-off timing in SHIFT at FF
     - SHIFT sign-off timing at SS and FF: met on the partition (run 14); on the top after the ECO rounds
       hold met at every corner and setup -371.6 ps on two scan_in wires into ``u_part4`` (record 21);
       setup and hold met at SS, TT and FF after record 22's first ECO round and after record 23's
       second (worst setup +399.3 ps at SS, hold +5.5 ps at FF)
   * - S6
     - With a rank-1 basis and EXCITE = 0, alpha can come out negative through the rounding of pi while
       P is still positive definite, so P is reloaded without need (21 reloads in 16,000 model updates
       for one seed).
     - low
     - Open. Setting EXCITE to about 0.1% of the mean basis energy avoids it in the model.
     - ``model:soak_hermitian_bounded[rank1]``
     - open, listed
   * - S7
     - After a loud period and about 1,900 quiet rounds, the dithered growth of P back to PMAX magnifies
       rounding noise about 1000 times and leaves P indefinite (smallest eigenvalue down to -18,843) with
       positive diagonals; the definiteness check catches it only when alpha turns negative.
     - medium
     - Open.
     - ``model:quiet_recovery_keeps_p_definite`` (expected failure, kept as a listed miss)
     - open, listed
   * - S8
     - FORGET = 2 with PMAX of 30,000 or more on a rank-1 basis saturates P, which turns indefinite in 2
       to 6 rounds.
     - low
     - Caught by the S3 reload. PMAX at its reset value (24,576) does not show it.
     - ``part:reinit``
     - reload seen in the partition run

Result link
-----------

Moving the burst trackers out of the ranking unit's region, beside their partitions, changed the
architecture, and the change was reviewed the same way. The link
logic showed no fault. The findings concern the specification's account of it. ``unit:tb_rank`` is
the unit testbench of the ranking unit (``tb/unit/tb_rank.v``, run by ``make ci``).

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 30 20 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - L1
     - The stated bound of 72 cycles to WORST holds only from a burst's last result. A burst spans 31
       cycles, so a term-0 maximum whose entry lands in the cycle the sweep reads its chain reaches
       WORST 102 cycles after the burst's first result.
     - medium
     - The specification gives both figures.
     - ``unit:tb_rank`` (a term-0 maximum at each of the 32 sweep phases: 72 and 102 cycles)
     - passed
   * - L2
     - The specification gave the burst length (16 cycles) as the reason frames cannot overlap. The
       table only counts beats, so what keeps frames aligned is the shared core reset and the pass 1
       between one partition's bursts.
     - low
     - The specification and the tracker state the real reason.
     - ``unit:tb_rank`` (a one-cycle reset at every cycle of a burst and of its frame)
     - passed
   * - L3
     - The floorplan text said the trackers stand beside their partitions, but the flow only leaves
       them out of the east region.
     - low
     - The text says that they keep the places global placement gives them; the nets crossing the
       channel are counted on the placed database.
     - run 16 (placed database: 314 nets cross x = 880 um, run 13: 570)
     - passed
   * - L4
     - A burst written, or a sweep published, between the two reads of a register pair returns a pair
       from two updates, and the interface had no row for it.
     - low
     - Row added to the interface's table of requests that meet.
     - none, the outcome is a property of two separate reads
     - documented
