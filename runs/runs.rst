Runs
====

Setup figures are core_clk at SS with 5% OCV and 3% uncertainty, WIDE (DUAL equal unless noted), hold
at FF; placed figures use placement parasitics and ideal clocks. Overflow is global-route overflow.
Routed figures come from ``signoff run`` with extracted parasitics; DRC counts are the kit deck's
violations that sign-off counts.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - first synthesis, 2 MAC units
     - pim_part
     - placement
     - -237.5
     - -564,933
     - -17.9
     - not run
     - not run
     - 7,900 (synthesis)
     - 01
   * - 1 MAC unit, original RTL
     - pim_part
     - placement
     - +0.9
     - 0
     - -17.8
     - 0
     - not run
     - 6,417 (placed, 53% with files)
     - 01
   * - 1 MAC unit, early clock tree
     - pim_part
     - clock tree, repair stopped
     - -208.9 (sample domain)
     - -206,343
     - not read
     - not run
     - not run
     - 6,810 (53% with files)
     - this table
   * - restructured RTL, 1 MAC unit
     - pim_part
     - placement
     - +110.0
     - 0
     - -9.0
     - not run
     - not run
     - 6,669 (with taps; 51.8% with files)
     - 04
   * - restructured RTL, 2 MAC units
     - pim_part
     - placement
     - +120.6
     - 0
     - not read
     - not run
     - not run
     - not read
     - 04

   * - first top placement
     - cavally_pim
     - placement
     - +106.1 (cfg_clk -4.6)
     - not read
     - -23.1
     - not run
     - not run
     - 40,501 cells of its own, 81% with partitions
     - this table
   * - read address registered
     - cavally_pim
     - placement
     - +74.1 (cfg_clk +92.6)
     - not read
     - -21.4
     - not run
     - not run
     - 39,835 cells of its own, 13,160 taps besides
     - 06
   * - first routed partition
     - pim_part
     - GDS, sign-off (FAIL: crossings, electrical, ir, record)
     - +34.4
     - 0
     - +7.5
     - 0
     - 0
     - 7,003 (54.4% with files)
     - 05
   * - first top clock tree
     - cavally_pim
     - clock tree, stopped in hold repair (RSZ-0060)
     - -381.0 before repair
     - not read
     - -342.8 after 10,925 buffers
     - not run
     - not run
     - not read
     - 06
   * - top tree, chains by tree, muxes at the pins
     - cavally_pim
     - clock tree, stopped (setup repair not converging)
     - -489.8 (lockup latch into cfg_clk)
     - not read
     - not read
     - not run
     - not run
     - not read
     - 06
   * - top tree, lockup latches cut from the functional clocks
     - cavally_pim
     - clock tree, stopped in hold repair (RSZ-0060)
     - -156.6 after repair
     - -23,008
     - -150.6 after 10,857 buffers
     - not run
     - not run
     - not read
     - 06
   * - grid over the register files, slew margin
     - pim_part
     - GDS, sign-off (SIGNOFF PASS)
     - +55.8
     - 0
     - +10.1
     - 0
     - 0
     - 6,988 (54.3% with files)
     - 07
   * - sample muxes at the sample clock pins
     - pim_part
     - GDS, sign-off (IR drop and clock slew fail)
     - +28.9 (flow)
     - 0
     - met (sign-off slack check passes)
     - 0
     - not run
     - not read
     - 09
   * - the plan's trunks and H-trees, partitions behind the top's test mux
     - cavally_pim
     - clock tree; global route stopped, not converging
     - -19.3 at the tree step
     - -131
     - -68.1 at the tree step, after 3,811 buffers
     - 23,187 (iteration 15)
     - not run
     - not read
     - 10
   * - placement density 0.35
     - cavally_pim
     - clock tree; global route stopped, worse
     - +1.8 after the tree step's repair
     - not read
     - +15.0 after 3,914 buffers
     - 31,048 (iteration 5)
     - not run
     - not read
     - 11
   * - rebuild on a new machine, flow of 0eafc1c
     - pim_part
     - GDS, sign-off (IR drop and clock slew fail)
     - +25.0
     - 0
     - +8.2
     - 0
     - 0
     - 6,975 (54.3% with files)
     - 12
   * - ranking unit, register file and status in the east region, a clock root a region
     - cavally_pim
     - clock tree; global route stopped, not converging
     - -26.9 after the tree step's repair
     - not read
     - +15.0 after 4,164 buffers
     - 13,592 (iteration 10)
     - not run
     - not read
     - 13
   * - register-file clocks with no macro in the way, clock muxes at their pins
     - pim_part
     - GDS, sign-off (SIGNOFF PASS)
     - +40.9
     - 0
     - +9.2
     - 0
     - 0
     - 6,969 (54.2% with files)
     - 14
   * - clean rebuild at the Makefile's 8 threads
     - pim_part
     - GDS, sign-off (SIGNOFF PASS)
     - +40.9
     - 0
     - +9.2
     - 0
     - 0
     - 6,969 (54.2% with files)
     - 15
   * - result link, trackers by their partitions
     - cavally_pim
     - final report of the flow (no GDS, no sign-off run)
     - -148.3 (flow's extraction, slow corner; -157.0 after global route)
     - -17,006.8
     - +13.0
     - 0 (first convergence)
     - 0 (router)
     - 7,510 with taps (global route)
     - 16

   * - result link, first sign-off run of the top (run 16's layout)
     - cavally_pim
     - GDS, sign-off (SIGNOFF FAIL: timing, slew, supply drop)
     - -297.6
     - -2,073
     - -9.1
     - 0
     - 0 (not judged: 130,777 markers in 18 rules that stock blocks break)
     - 7,115
     - 18
   * - current RTL and clock plan, partitions' final views
     - cavally_pim
     - GDS, sign-off without bench, mutants and DRC (timing, slew, supply drop open)
     - -98.4
     - -393
     - -3.7
     - 0
     - not run
     - not read
     - 19
   * - first ECO round on run 19: scan-enable tree, sample-leg repeaters, repair
     - cavally_pim
     - GDS, sign-off of slack, slew and clocks (clocks not completed)
     - -682.3 (scan_in[17] to u_part4, a repair wire left unbuffered)
     - -14,240
     - met
     - not reported (incremental)
     - 0 (router)
     - not read
     - 20
   * - second ECO round
     - cavally_pim
     - GDS, sign-off without bench, mutants and DRC
     - -882.4 (scan_in wires; core_clk -119.9)
     - -10,320
     - +12.1
     - not reported (incremental)
     - 0 (router; the deck 0, record 22)
     - 7,198
     - 21
   * - both ECO rounds again on run 19: barred cells, estimates on new nets, tree repeaters; first round
     - cavally_pim
     - GDS, sign-off timing
     - -36.3 (cfg to basis)
     - -281
     - +13.7
     - not reported (incremental)
     - 0 (router)
     - not read
     - 22
   * - second round of record 22
     - cavally_pim
     - detailed routing, stopped: not converging
     - not run
     - not run
     - not run
     - not reported (incremental)
     - 450 after the 17th iteration (router)
     - not read
     - 22
   * - both ECO rounds with repair margins, channel routes, clock splits; first round (flow's report;
       three swapped pins kept their wires)
     - cavally_pim
     - GDS
     - -12.7 (flow, cfg to basis)
     - -50
     - +4.3 (flow)
     - not reported (incremental)
     - 0 (router)
     - not read
     - 23
   * - second round of record 23: the swapped nets routed again
     - cavally_pim
     - GDS, sign-off
     - -20.7 (cfg to basis)
     - -139
     - +5.5
     - not reported (incremental)
     - 0 (router and the deck)
     - not read
     - 23
   * - rebuild on a new machine at the Makefile's 8 threads
     - pim_part
     - GDS, sign-off (SIGNOFF PASS, record check passed)
     - +40.9
     - 0
     - +8.9 (sign-off)
     - 0
     - 0
     - 6,969 (54.2% with files)
     - 24
   * - tree-step trials 1, 2, a, b, c on the partition's views after its tree (clock plan and
       balance changes)
     - cavally_pim
     - tree step
     - +0.05 to +0.34 (estimate, after repair)
     - not read
     - +15.0 (estimate, after 4,324 to 5,192 buffers)
     - not run
     - not run
     - not read
     - 24
   * - new clock plan (repeaters 100 um apart, BUFx12f trees, balance to the partitions' middle path,
       sample pins padded), before the ECO rounds
     - cavally_pim
     - GDS (flow's final report)
     - -312.4 (flow; the placement's scan-enable chain)
     - -129,273
     - -16.1 (flow)
     - 0
     - 0 after 12 iterations (router)
     - 7,485 (standard cells)
     - 24
   * - first ECO round on the new plan's layout (150 um wire bound, leg routes, clock splits by
       location; no pin balance yet)
     - cavally_pim
     - GDS (flow's final report)
     - -30.8 (flow, cfg to basis)
     - -38
     - -2.0 (flow)
     - not reported (incremental)
     - 0 after 20 iterations (router)
     - 7,649 (standard cells)
     - 24
   * - first ECO round on record 24's layout with the partitions' clock pins padded to the routed
       arrivals (commit 983fa86), signed off
     - cavally_pim
     - GDS, sign-off (timing, layout, LVS, logic)
     - -32.5 (sign-off, cfg to basis)
     - -41.8
     - -4.5 (sign-off, FF, one scan input)
     - not reported (incremental)
     - 0 (router), 0 (deck, 399 of 1,995 windows)
     - 7,258 (sign-off)
     - 25
   * - second ECO round on it
     - cavally_pim
     - detailed routing, stopped
     - +3.5 (repair's estimate)
     - not read
     - not read
     - not reported (incremental)
     - 109 after 20 iterations (router), not converging
     - not read
     - 25
   * - the register file's registers that basis_tx reads moved 0.65 of the way toward it (placement
       trial g, then the base run)
     - cavally_pim
     - global routing, stopped
     - cfg_clk to core_clk +226.0 at placement (record 24's placement: -9.9)
     - -425 (placement)
     - not read
     - 250
     - not run
     - not read
     - 25
   * - configuration and CTRL copies in basis_tx (RTL of commit 57dbac8), before the ECO rounds
     - cavally_pim
     - GDS (flow's final report)
     - -68.4 (flow; the placement's scan-enable chain), core_clk -19.7, cfg_clk to core_clk +55.9
       (probe)
     - -3,064
     - -22.4 (flow)
     - 0
     - 0 after its 16th iteration (router; the record's text says 13, see record 26)
     - 7,505 (standard cells)
     - 25
   * - first ECO round on that base, the top's roots padded too
     - cavally_pim
     - detailed routing, stopped
     - not read
     - not read
     - not read
     - not reported (incremental)
     - 1,776 after 9 iterations (router), all in the east band, not converging
     - not read
     - 26
   * - the same round without the roots' pads
     - cavally_pim
     - detailed routing, stopped
     - not read
     - not read
     - not read
     - not reported (incremental)
     - 5,041 after 1 iteration, then a pin-access restart (33,993 after its 0th iteration)
     - not read
     - 26
   * - east band at 40% density (commit 5bb2296), before the ECO rounds
     - cavally_pim
     - GDS (flow's final report)
     - -89.2 (flow; u_basis_tx/step_taken to u_regs/ctrl_step, core_clk to cfg_clk); -44.8 at global
       route (reset paths into u_rank)
     - -483
     - -43.7 (flow)
     - 0
     - 0 after its 7th iteration (router)
     - 7,546 (standard cells, taps included)
     - 26
   * - first ECO round on it
     - cavally_pim
     - detailed routing, ended with violations
     - +41.9 (repair's estimate, against a 40 ps margin)
     - not read
     - +15.0 (repair's estimate)
     - not reported (incremental)
     - 1,031 from the 5th to the 64th iteration after a pin-access retry (the same again with every
       net's wires destroyed before the retry)
     - not read
     - 26
   * - first ECO round on the 40% base, the router in its own process, a retry's cells moved there
     - cavally_pim
     - GDS (flow's final report)
     - -917.8 (flow; a net of the channel routed around u_part3, 737 ps of wire delay)
     - -19,266
     - met (flow: no hold endpoint failing)
     - not reported (incremental; 38 nets' guides around u_part3)
     - 0 after the 6th iteration of a second process, after a pin-access stop in the first
     - not read
     - 27
   * - the same round started again from its input, no layer adjustment (three attempts), then
       six access points a pin (one attempt)
     - cavally_pim
     - detailed routing, stopped
     - +41.9 (repair's estimate, against a 40 ps margin)
     - not read
     - +15.0 (repair's estimate)
     - not reported (incremental; no net's guides around a partition)
     - a pin-access stop in the 2nd iteration of each attempt (three pins)
     - not read
     - 27
   * - first ECO round on the 40% base, every net routed again (commit 973358b)
     - cavally_pim
     - GDS (flow's final report)
     - -63.6 (flow; u_core_rst_sync/rst_stage2 to u_status/status[15])
     - -2,788
     - met (flow: no hold endpoint failing)
     - 0
     - 0 after the 6th iteration (router)
     - 7,766 (standard cells, taps included)
     - 27
   * - first round on the 40% base, sign-off (``signoff run -D variant=eco1``)
     - cavally_pim
     - sign-off, SIGNOFF FAIL
     - -63.4 (WIDE and DUAL, SS; 113 of 15,948 endpoints)
     - -2,763
     - -1.9 (DUAL, SS; 4 endpoints, rx1_tdata into u_part1); met at FF
     - 0
     - 0 (router); the kit's deck below
     - 7,372 (sign-off's count)
     - 27
   * - second ECO round on it, every net routed again
     - cavally_pim
     - GDS (flow's final report)
     - -21.9 (flow; u_core_rst_sync/rst_stage2 to u_status/u_rounds/value[27])
     - -715
     - 1 endpoint failing (flow)
     - 0
     - 0 after the 7th iteration (router)
     - 7,770 (standard cells, taps included)
     - 27
   * - second round, sign-off (``signoff run``, variant eco)
     - cavally_pim
     - sign-off, SIGNOFF PARTIAL
     - -39.2 (WIDE and DUAL, SS; 79 of 15,948 endpoints, scan_in[32] into the TX FIFO)
     - -731
     - +4.4 (met in every mode and corner)
     - 0
     - 0 (router); the kit's deck 0 (399 of 1,995 windows)
     - 7,375 (sign-off's count)
     - 27
   * - base run on the RTL with the core reset registered in each unit (commit 807d0a8)
     - cavally_pim
     - GDS (flow's final report)
     - -264.2 (flow; u_regs/excite[9] to its core_clk copy in u_basis_tx)
     - -8,103
     - met (flow: no hold endpoint failing)
     - 0
     - 0 after the 7th iteration (router)
     - 7,712 (standard cells, taps included)
     - 28
   * - first ECO round on it, signal nets routed again on the base's global routes, clock wires kept
       (commit e07fe77)
     - cavally_pim
     - GDS (flow's final report)
     - -374.5 (flow; the same path, a new wire buffer in the die's south edge strip)
     - -4,332
     - 5 endpoints failing (flow)
     - 0
     - 0 after the 6th iteration (router)
     - 7,933 (standard cells, taps included)
     - 28
   * - second ECO round with edits 6 to 8 (long links rebuilt as repeater chains)
     - cavally_pim
     - GDS (flow's final report)
     - -103.3 (flow; u_basis_tx/unit_rst_n to u_basis_tx/free_arrived[6])
     - -174
     - 1 endpoint failing (flow)
     - 0
     - 0 after the 11th iteration (router)
     - 7,882 (standard cells, taps included)
     - 28
   * - second round, sign-off (``signoff run``, variant eco)
     - cavally_pim
     - sign-off, SIGNOFF PARTIAL
     - -103.3 (WIDE and DUAL, SS; 21 of 15,958 endpoints)
     - -771
     - +3.7 (met in every mode and corner)
     - 0
     - 0 (router); the kit's deck 0 (399 of 1,995 windows)
     - 7,488 (sign-off's count)
     - 28
   * - partition again on this machine, sign-off (``signoff run``)
     - pim_part
     - sign-off, SIGNOFF PASS
     - +40.9
     - 0
     - +8.9
     - 0
     - 0
     - 6,969 (sign-off's count)
     - 29
   * - base on the RTL of commit ad76d48 (reset and link registers), stopped in the global-route stage
     - cavally_pim
     - global route, repair stopped
     - -1,037.0 (global-route estimate, u_regs/newest_q[13]; a core_clk trunk net routed round the die)
     - -62,476
     - -686.6 at 872 endpoints (estimate), -647.6 when stopped
     - 0
     - not run
     - not read
     - 29
   * - base with the trackers moved apart (first try, the north tracker always west), stopped in the tree step
     - cavally_pim
     - tree step, stopped
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not read
     - 30
   * - base with the trackers moved apart (commit f75e11d)
     - cavally_pim
     - GDS (flow)
     - -199.45 (flow's report; global-route repair from -801.8 to -216.8)
     - -3,318
     - hold repaired at the global-route stage (730 endpoints, 542 buffers); flow count 6 endpoints
     - 0 (18 extra passes)
     - 0 after the 9th iteration
     - 7,669 (standard cells)
     - 30
   * - first ECO round on that base (``make cavally_pim-eco1``, edits 1 to 5)
     - cavally_pim
     - GDS (variant eco1)
     - -293.73 (flow's report; repair's estimate -82.3 with 40 ps margin; u_window/ecc_uncorrectable[2] to u_status across the die)
     - -4,395
     - flow count 0
     - 0 (the round's incremental global route)
     - 0 after the 5th iteration
     - 7,898 (standard cells)
     - 30
   * - first ECO round on that base, sign-off (``signoff run -D variant=eco1``, drc in a run of its own)
     - cavally_pim
     - sign-off, SIGNOFF PARTIAL (open ir, slack, electrical, exceptions)
     - -293.7 at 68 of 16,072 endpoints (SS); recovery -56.0 at 4
     - -4,679
     - +11.7 (met in every mode and corner)
     - 0
     - 0 (the kit's deck, 399 of 1,995 windows)
     - 7,503 (sign-off's count)
     - 30
   * - second ECO round on record 30's first round, edits 6 to 10 (commit cdb4707)
     - cavally_pim
     - detailed routing, stopped in its first pass to start the round with edits 11 to 13
     - +0.7 (repair's estimate; -77.6 after the edits)
     - not read
     - 98 hold buffers
     - 0 (the round's incremental global route)
     - not reached
     - not read
     - 31
   * - second ECO round, edits 12, 13 and 6 to 11 (commit fb5b755)
     - cavally_pim
     - detailed routing, stopped after its 8th iteration
     - 0.0 (repair's estimate, met after the edits)
     - not read
     - 87 hold buffers
     - 0 (the round's incremental global route)
     - 1,057 after the 8th iteration, most at the third burst tracker in the row channel
     - not read
     - 31
   * - second ECO round, the same with staggered chains (commit c15cfdd)
     - cavally_pim
     - detailed routing, stopped in its 43rd iteration at the session's end (no database written)
     - 0.0 (repair's estimate; -34.2 after the edits)
     - not read
     - 87 hold buffers
     - 0 (the round's incremental global route)
     - 1 from the 19th to the 42nd iteration (from 37,133; 1,003 after the 8th, 4 after the 14th), an M2 short at the third burst tracker
     - not read
     - 31
   * - second ECO round again to its end, then its mend (commits 6f00d4c, 5be507e)
     - cavally_pim
     - GDS (flow's final report; not signed off)
     - -101.0 (flow's report, its own constraints, a scan input)
     - -137.4 (the same)
     - not read
     - 0 (the round's incremental global route)
     - 1 after its 30th iteration, 0 after the mend's two nets
     - not read
     - 32
   * - third ECO round on the second's routed wires, edit 14 (commit c21db65)
     - cavally_pim
     - GDS, sign-off
     - -53.1 (2 of 16,072 endpoints)
     - -55.6
     - +15.2 (met in every mode and corner)
     - 0 (the round's incremental global route)
     - 0 after its 21st iteration; the kit's deck 0 (399 of 1,995 windows)
     - not read
     - 32

The clock-tree run used RTL between the first and the restructured version, and was stopped when the
RTL changed. Its repair log shows the sample-domain paths into the RX FIFO failing (-392.9 ps before
repair, -208.9 ps when stopped); the rows of that run are kept because they point at the next work.
