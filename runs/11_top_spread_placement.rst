11: the top placed at a lower density
======================================

Run: ``make cavally_pim-cts`` and ``make cavally_pim-final`` (stopped in global routing), 8 threads,
partition views of run 07, on the flow of commit 617995e: ``PLACE_DENSITY`` 0.35 instead of 0.60,
and of the sample mux only the clock-path cells (the legs' clock gates and the output gate) moved to
the sample clock pins, where run 10 had moved all 201 of its cells there.

Idea
----

Run 10's global routing failed around the centre, where the channel between the rows held 220 to
260 um2 of cells in each 50 um stretch. A lower density was meant to spread that logic along the
channels and leave the channel its tracks.

What it gave
------------

- Placement spread as meant: 100 to 160 um2 of cells in each 50 um stretch of the channel, 1,180 um2
  in the vertical channels (900 in run 10), the west region about the same (2,665 um2).
- The tree step again met its margins: 29 padding buffers (core_clk registers 576.7 ps, the
  partitions' registers 573.9 ps, cfg_clk registers 573.5 ps, sample registers 645.9 ps, slow corner,
  placement parasitics), setup +1.8 ps after repair, 3,914 hold buffers to +15.0 ps.
- Global routing was worse: at the fifth extra iteration the report lists 20,000 congested gcells
  with a total overflow of 31,048 (run 10: 15,919 and 18,600). The run was stopped there.

Diagnosis
---------

91% of that overflow lies on gcells with no capacity, over the partitions ``u_part2`` and ``u_part6``
(x = 525 to 700 um, y = 50 to 150 um): 1,797 nets cross them, each over about 40 gcells, most of them
nets of ``u_rank`` (its trackers), of repair and hold buffers, of ``u_regs`` and of the basis tree's
column 2. The ranking unit holds about 1,600 um2 of cells (10,193 instances), spread along the
channel from x = 250 to 750 um and into the vertical channels. The channel is 12 um wide, and over a
partition the top has only M7, which runs north-south, so the unit's own wiring cannot fit into the
channel, and the router sends it across the partitions, where no track exists.

In the synthesized netlist the ranking module holds 6,566 cells of its own, 1,319 of them flip-flops,
most of them its per-chain energy table (``chain_energy``, 32 words of 32 bits) with its read
multiplexer, and eight trackers of 114 flip-flops each.

Spreading the cells makes the unit's nets longer and does not add tracks. The placement density
returns to 0.60. The ranking unit needs a place of its own with room for its wiring (or less logic);
that is a floorplan or RTL decision, left open.
