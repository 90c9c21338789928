29: Reset and link registers beside their loads, and a clock trunk sent round the die
=====================================================================================

Record 28's second round missed setup on four kinds of long path. This record changes the RTL for
three of them, adds ECO edits for the rest, and starts the top's base run again on the new RTL on a
new machine. That base run was stopped in its global-route stage: the global router sent one trunk
net of the core_clk plan round the die, and the stage's repair worked against the skew that this
made. No layout of the new RTL was finished, so no sign-off or flat figure of it exists. The tools'
own lines are in ``29_excerpts.txt``.

The RTL change
--------------

Record 28's worst endpoints were ``u_basis_tx``'s reset register to ``free_arrived[6]`` by partition
6 (-103.3 ps), a ``scan_in`` port's bound (-81.0 ps), ``u_window/newest`` into ``u_regs``'s read data
(cfg_clk, -58.0 ps), a status output of ``u_part4`` into ``u_status`` (-42.3 ps) and ``u_rank``'s
reset register to a burst tracker (-40.5 ps). Commit ad76d48:

- each partition's credit-return register and last basis bus stage in ``basis_tx``, and each burst
  tracker in ``rank``, takes the reset from a register of its own (``reset_stage``, its own
  hierarchy, so that synthesis keeps the copies apart), on the same edge as the unit's;
- each partition's three status outputs pass a link register in ``u_status``, which ECO edit 6 now
  moves to the middle of the route (below); their events count one core cycle later;
- ``u_regs`` reads TX_INDEX from a cfg_clk copy of the window's index, so that the wire across the
  die and the 64-way read multiplexer are timed in separate cycles.

The top's bench (19 items), coverage (3) and mutants (2 items, the partition's four known survivors)
pass on it (``signoff run --only lock,design,bench,coverage,mutants``), and so do the unit benches and
the four-state reset simulation. The specification's Resets section and the interface's TX_INDEX row
say so.

ECO edits for the second round
------------------------------

Edit 6 now moves each link register to the middle of the route from the partition's pin to its
arrival register and rebuilds both sides as repeater chains. Edit 9 rebuilds each ``scan_in`` net
behind its input buffer. Edit 10 moves a lockup latch whose clock net drives clock buffers and no
register to the nearest leaf below (record 28's ``scan_lockup_0_0`` on the c0 sample region's root).
The ECO stage legalizes the cells that an edit moves (``eco_moved_cells``) and routes again the nets
whose pins an edit changes (``eco_changed_nets``). Round two also reads
``constraints/cavally_pim/eco_shift.sdc``: a hold uncertainty of 50 ps at the partitions' core_clk
pins, which replaces the clock's 10 ps there, so that its repair leaves 40 ps of functional hold slack
on every path into a partition for the lag in SHIFT that the partitions' views do not show (record
28's flat SHIFT hold, -16.8 ps at FF). A probe of the timer with the top's synthesized netlist and the
partition's fast view showed the pin uncertainty replacing the clock's: ``u_part2/bas_data[63]``
went from +56.02 to +26.02 ps.

Edits 6, 9 and 10 were tried on the new base's database after the tree (``4_cts.odb``, no routing,
no repair): 24 link registers moved onto routes of 135 to 744 um, 151 repeaters on the status
outputs, 165 repeaters on the 36 scan inputs (up to 998.4 um for ``scan_in[32]``), no lockup latch
on a root net in that database. Each moved link register's scan output also feeds the next flop of
its chain, which stays where the stitcher put it, so the edit gives those scan connections repeater
chains of their own. The edits have not run in an ECO round.

The base run on the new RTL
---------------------------

Run: ``make NUM_CORES=8 cavally_pim-final`` on commit ad76d48 (after the partition's run, views and
sign-off on this machine: SIGNOFF PASS, 28 checks, setup +40.9 ps, hold +8.9 ps, the same figures as
before). Synthesis to the tree went as before (the tree step's repair ended at +1.2 ps). The global
route ended with no overflow (13.63% of the resource, after the extra passes that remove overflow),
and the stage's repair then found 2,351 setup endpoints from -1,037.0 ps and 872 hold endpoints from
-686.6 ps; after 64 minutes in the stage its hold repair stood at -647.6 ps and was stopped by hand.

A probe of the database after the tree, globally routed and estimated as the stage does, found the
cause in the clock: the net from ``clk_trunk_core_clock_regs_c1_1_buf`` to the next trunk buffer, 85
um west in the channel between the partition rows, carried 94.6 fF (15.1 fF by the placement
estimate), and the next buffer took 399.8 ps at FF. Its global route (``write_guides``) leaves the
channel, runs down to the die's south edge strip, about 178 um east along it on M2 and back up, so
every register of the c1 region's tree came about 400 ps late. The hold misses of the stage (for
example -401.9 ps at FF from ``u_tx_ingress/next_index_reg[14]`` in c0 to ``beat_index_reg[14]`` in
c1) and its setup misses follow from it.

A first fix set the clock nets' layers to M4 to M7 before the global route (the platform's
``MIN_CLK_ROUTING_LAYER``; the flow sources the platform's layer settings only at the floorplan).
It changed nothing: the same demand to the unit and the same repair figures to the picosecond. It was
taken out again (commit 7e23e83). A probe that disconnected and connected the trunk's load again
inside an incremental global route after the full one left the net at the same 84.0 fF of wire. The
guides of the full route show why the router leaves the channel: between the two buffers (x 344 to
429 um, y 96 to 104 um) 1,186 horizontal guide segments longer than 3 um cross it on M2, M4 and M6,
most of them ``u_rank``'s nets (106), ``u_basis_tx``'s (51), the partitions' result energies (42) and
the basis bus bits 33 to 38 (128). The base from the tree onward was run on this machine with the
stamp of the level's inputs set by hand, since the hook read only by the global-route stage was the
one change; the stamp is no longer needed now that the hook is gone.

Checks changed, and where they ran
----------------------------------

Flat timing now times hold at the slow corner as well as at the fast one, in every mode, and a bad
input that slows one core_clk leaf in the slow extraction alone must fail with the slow corner's
hold message at one of that leaf's registers. ``own-checks`` runs the mode-switch simulation on both
levels' final netlists, and ``check-fails-layout`` runs its bad cases and those of the hand-off
views. ``views-write`` and ``views-check`` write and check the hand-off views of both levels.

Run on this machine's partition: the mode-switch simulation of its final netlist (PASS, 80 runs at
zero and unit delay, 720 switches), its six bad cases (each fails), the partition's views (the three
mode SDCs written out of the timer and timed again in a fresh session to the same figures; WIDE at
SS core_clk 12,717 endpoints at +40.89 ps) and the views' nine bad inputs (each fails). The flat
timing changes ran on a small test design only: at the slow corner both checks print, and the bad
input failed with hold -1,182.2 ps at the slowed leaf's register. On the real partition the bad
input's generator picked ``clknet_leaf_68_clk`` (25 registers), and a slow extraction scaled 30 times
on it put worst hold at -266 ps.

Not run, and next
-----------------

No top layout of the new RTL exists, so flat timing (either corner), the top's mode-switch simulation,
the top's views, its scan shift, its sign-off and the 'tool:' rows could not run on it; the layouts of
record 28, on the RTL before commit ad76d48, are not on this machine. The flat hold at the slow corner
of any delivered top layout has therefore still not been measured. The next work: keep the clock
trunk nets in the channel at the global route (for example by routing them before the other nets,
by capacity kept free for them in the channel, or by fewer of the basis bus's and the ranking unit's
wires along it, each checked by the trunk's guide), then the base, both ECO
rounds with edits 6 to 10, sign-off, flat timing at both corners, and the views.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - record 28, base (flow)
     - record 29, base at the global-route stage's repair
   * - setup, flow's estimate
     - -264.2 ps after routing
     - -1,037.0 ps at 2,351 endpoints (global-route estimate)
   * - hold, flow's estimate
     - not given in record 28
     - -686.6 ps at 872 endpoints (global-route estimate)
   * - c1 trunk stage at FF
     - not probed
     - 399.8 ps (48.1 ps before it)
