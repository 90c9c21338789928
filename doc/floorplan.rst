Floorplan, power grid and clock structure
=========================================

Cavally-PIM is built in two levels. The partition ``pim_part`` is placed and routed once and placed eight
times in the top level ``cavally_pim``, which holds the window SRAMs, the basis generator, the ranking
unit and the register file. Every size below is computed by the flow scripts from the synthesized netlist
or from the partition's abstract, so a change of the RTL moves the floorplan with it. The figures in
this document are those of the first placed run and are marked where they rest on a placed, not a
routed, partition.

The scripts are in ``flow/`` (one folder per level and ``flow/common`` for the scan and repair steps that
both levels use), the constraints in ``constraints/``, and ``make`` drives the flow of the installed
OpenROAD flow scripts with them.

Partition
---------

Size
~~~~

The core is a rectangle of aspect 1:2 at 52% utilization. Utilization counts the standard cells, the
tap cells and the five register files over the core area. The flow swaps the plain flip-flops for scan
flip-flops before the core is sized, so the scan flops' extra area (0.073 um2 a flop) is part of the
count.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Synthesized cells (Yosys, buffers included)
     - 48,926
   * - Synthesized area, register files included
     - 7,518 um2
   * - Register files (4 x 128x64 at 8.36 x 33.6 um, 1 x 64x64 at 8.36 x 28.0 um)
     - 1,358 um2
   * - Flip-flops swapped to scan flip-flops
     - 7,189
   * - Area at the floorplan, scan flops included
     - 8,070 um2
   * - Core area at 52%
     - 15,505 um2
   * - Core (width x height)
     - 176.1 x 88.0 um
   * - Die, with a 1.08 um margin (four rows) for the pins
     - 178.3 x 90.2 um

The core width follows from the area A as W = sqrt(2 A / 0.52) and the height is W / 2, both rounded to
the row and site grid. The first estimate of 148 x 74 um assumed 4,300 um2 of cells. The synthesized
netlist needs 6,160 um2 of standard cells before scan, so every side is about 19% longer.

Register files
~~~~~~~~~~~~~~

The five register files stand upright in one row at the middle of the outer (north) long edge, with their
top edge one M4 pitch inside the core. Their pins lie on one side edge on M4, so each file faces the
middle of the row. ``u_p_ram0`` and ``u_p_ram1`` are mirrored (MY) with their pins to the east,
``u_w_ram`` and ``u_p_ram2`` and ``u_p_ram3`` stand in R0 with their pins to the west. Each file has a 10 um
pin channel on its pin side, so the row is 5 x (8.36 + 10) = 91.8 um wide and 33.6 um high. The channels
take the hold buffers of the file inputs: 143 inputs of a 128x64 file at about five BUFx2 each need
about 40 um2, and a channel holds 336 um2. The datapath lies along the open south side of the row.
A placement blockage 2 um wide around each file keeps cells out of its edge in global placement as
well as in the rows, and the floorplan check holds it.

The row stands on the outer edge rather than the inner one because the RX stream enters there with half
a sample period of budget (about 1 ns at smp_w) and crosses the 33.6 um row on M5, while the basis bus
and the results on the inner edge run on core_clk, where the top's register tree needs the partition's
port registers close to the pins.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge (placed R0)
     - Ports
   * - Outer (north)
     - ``rx_tdata``, ``rx_tvalid``, ``rx_tready``, ``rx_tuser`` over the whole edge; ``smp_w``, ``smp_d``
       within 3 um of its middle
   * - Inner (south)
     - ``bas_*`` on the west half, ``res_*`` and ``sts_*`` on the east half; ``core_clk``, ``scan_clk``
       within 3 um of its middle
   * - Short (east)
     - ``core_rst_n``, ``smp_rst_n``, ``smp_sel``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``

Horizontal edges carry pins on M5 and vertical edges on M4. The south row of the top is mirrored (MX),
so the outer edge of every partition faces the die edge.

Routing layers and power grid
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Signals route on M2 to M6. The grid has M1 and M2 rails under the cell rows at a 0.54 um pitch, M5
columns 0.12 um wide at a 5.4 um pitch and M6 rows 0.288 um wide at a 5.4 um pitch. The M6 rows are the
block's supply pins, which the top's M7 columns cross. The M5 columns pass over the register files and
meet their M4 supply bars through a macro grid.

Placement
~~~~~~~~~

Global placement is timing and routability driven at a target density of 0.62. After detailed
placement the flow runs a setup repair and legalizes again, so that the clock tree starts from a
placement that meets timing. Cells that placement and repair add are joined to the supplies.

Top level
---------

Size
~~~~

The die follows from the partition's abstract and the plan's margins (``flow/cavally_pim/plan.tcl``).

.. list-table::
   :header-rows: 1

   * - Part
     - Width or height
   * - West region: a 12 um strip for ``tx_ingress`` and the TX pins, four window SRAMs of 20.33 um
       each with a 10 um pin channel, and 12 um more for ``basis_gen``
     - 145.3 um
   * - Four partitions and three 12 um channels
     - 4 x 178.3 + 36 = 749.4 um
   * - East region for ``rank``, ``regs``, ``status`` and the AXI4-Lite pins
     - 48.0 um
   * - Die width
     - 942.7 um
   * - Two 5 um strips, two partitions and the 12 um channel between the rows
     - 10 + 2 x 90.2 + 12 = 202.5 um

The first estimate of 800 x 171 um rested on the partition's first estimate. The window SRAMs (166.6 um) fit inside the
core height of 200.3 um.

Placement of the blocks
~~~~~~~~~~~~~~~~~~~~~~~

``u_part0`` to ``u_part3`` stand in the north row (R0) from west to east, ``u_part4`` to ``u_part7`` in
the south row (MX), each 5 um from its die edge.

The ranking unit, the register file and the status counters stand in the east region, between the
last partition column and the east die edge. In the plan's first form the ranking unit sat at the
middle of the channel between the rows, but its 1,600 um2 of cells (a 32-word table of per-chain
energies with two read multiplexers and eight burst trackers) could not wire themselves inside a
12 um channel, and global routing failed (runs 10 and 11). With the whole unit in the east region
the results of all eight partitions (312 nets) ran along the channel to it, and the channel ran out of
tracks at its east end (run 13). So the eight burst trackers are left out of the region and keep the
places that global placement gives them near their partitions' result pins, and each sends its entry
to the table over 9 wires (a valid and 8 data bits, specification,
Results and ranking). A column's north and south partitions face each other across the channel, so
global placement puts their two trackers on one stretch of it; in column 1 about 1,050 cells on
35 um, where the global router cleared its overflow by sending a core_clk trunk net round the die
(record 29). After the first global placement the tracker of each column that lies further west moves
west and the other east, each by its own width (``tracker_spread.tcl``), and both keep those places
after the second, as the east region's cells keep theirs. The table, its read port and the sweep stand in the east region beside the
register file.
The register file's configuration and CTRL values are read by the round logic of ``basis_tx`` beside
the SRAM window, about 600 um west along the channel, with one core period for the crossing (cfg_clk
to core_clk). With the compare and add of the round logic behind that wire the routed top missed
setup there (records 23 to 25). Moving those registers with their next-state logic toward their
readers met setup at placement but added their write data and read back to the channel, which then
overflowed by 250 at global route (record 25); so the registers stay in the region, and ``basis_tx``
copies the values into core_clk registers of its own, which leaves the crossing as wire alone.
The cells fill a band about 42 um wide and 96 um high at 40% density, centred on the channel between
the rows, which every connection to the partitions passes. At half density (77 um high) the band's
lower half, where the register file, the status counters and the ranking table meet, held every
routing violation that the base run and its ECO round had left after their 5th iterations, and the
ECO round stalled there (record 26). They are moved there after global placement (``flow/cavally_pim/east_region.tcl``) in the order that the placement
gave them, with the channel's direction turned upright. A fence from global placement on would be
the usual way, but global placement diverged with it (GPL-0307) and legalization could not place the
fenced cells at its corners (DPL-0017), so the region holds its cells by their start alone. The channels between partitions and the one between
the rows are 12 um wide, which the floorplan check holds. The four window SRAMs stand upright (MY), pins
to the east, in one row at the middle of the die height in the west region, each inside a 2 um
placement blockage.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - West
     - ``tx_*``
   * - North
     - ``rx0_*`` to ``rx3_*``, each over its partition; ``core_clk``, ``cfg_clk``, ``smp_w``, ``smp_d``
       within 4 um of the mouth of the channel between ``u_part1`` and ``u_part2``
   * - South
     - ``rx4_*`` to ``rx7_*``, each below its partition
   * - East
     - ``s_axil_*``, ``irq``, ``scan_*``, ``test_mode``, the resets and ``smp_sel``

Routing layers and power grid
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Signals route on M2 to M7. Between the partitions the top repeats the partition's rails, M5 columns
and M6 rows. M7 columns 0.544 um wide at a 10.8 um pitch run over the whole die, are the top's supply
pins and meet the partitions' M6 straps through a macro grid. The M6 to M7 vias use a cut pitch of
0.34 by 0.08 um, because the grid generator's default spacing breaks the via spacing rule of the kit.

Clock structure
---------------

Each level has one glitch-free sample clock mux (``u_smp_clk_mux``) with a leg per sample clock, and a
test mux per clock root (``u_core_clk_mux``, ``u_smp_test_mux``, and ``u_cfg_clk_mux`` at the top) that
selects ``scan_clk`` in test mode. The partition's core_clk and scan_clk pins sit at the middle of its
inner edge and its sample clock pins at the middle of its outer edge, so each partition's trees start
from the middle of a long edge. At the top the clock pins enter at the middle of the north edge of the
partition span, at the mouth of the channel between ``u_part1`` and ``u_part2``.

The partition's trees are built by the flow's stock tree builder with SLVT x12, x8 and x4 buffers and
the M5 wire estimate (19 ohm/um, where the platform assumes 51 for clock wires). Before the tree the clock paths of the partition's sample mux (its legs' clock gates and
its output gate) and its sample test mux stand 1.5 um inside the sample clock pins, and its core_clk
test mux inside the core_clk pin (``flow/pim_part/pre_cts.tcl``). Where the placer put them, the
sample mux stood 137 um from its pins (run 07). The register files' and the
window SRAMs' clock pins leave their net before the tree and are hung afterwards on the nearest leaf
net of the register tree whose driver has no other macro between it and the pin
(``flow/common/pre_cts.tcl``, ``sram_clocks.tcl``), so that no separate macro
tree clocks them early. The constraints are then read again, because the port budgets count from the
mean clock arrival at the registers, and timing is repaired against them. The top reads the
partition's abstract and timing views written from the partition's final database with its extracted
parasitics, one session a corner, from ``common.sdc`` and ``views.sdc``, which set no driving cell.

The top builds the plan's trees by script before the stock builder runs
(``flow/cavally_pim/clock_plan.tcl``):

- The clock pins enter at the north mouth of the channel between ``u_part1`` and ``u_part2``. core_clk,
  cfg_clk and the output of the top's sample mux, which stands at the sample clock pins, run down that
  channel to the centre C between the two partition rows, where the three test muxes stand. scan_clk
  comes from its east pin along the channel between the rows to C.
- The partitions' core_clk pins take their clock from the top's core_clk test mux (RTL). From C an
  H-tree with equal wire and the same buffers reaches them: two branch points in the channel between
  the rows, then one point a column, which drives the north and the south partition's pin. A twin
  H-tree carries scan_clk to their scan_clk pins.
- smp_w and smp_d run from their pins down to C and split there into a matched pair of H-trees: up
  and down the mouth channel to the 5 um strips, along each strip to two branch points and on to the
  partitions' outer-edge pins. The two trees have the same buffers at the same points.
- Repeaters stand at most 100 um apart (BUFx12f, SLVT; 60 um up to record 23, where a stage took
  about 28 ps for 48 um). Each test mux drives one BUFx16f beside it, which drives the trunks. The
  mux alone drove them at a 182 ps slew (run 16). The stock builder's trees use BUFx12f alone
  (record 24: with BUFx8 and BUFx4f it drove ten leaf buffers from one BUFx8 at 72 ps of slew).
- The top's own registers of each clock (core_clk, cfg_clk and the sample clock behind the test mux)
  hang on one root buffer a region, at the end of a trunk from C at the centroid of the region's
  registers. The regions are the west region, each partition column out to the middle of the
  channels beside it, and the east region. With one root at C for every register between the
  partitions, the builder's leaves spanned two columns and the top's core_clk registers skewed by
  116 ps at global route (run 16). The stock builder then makes only the trees below
  these roots (``clock_plan.tcl`` passes their names as ``-clk_nets``), so that it buffers none of the
  plan's nets again. One tree from C across the die reached 721 ps at its far registers (run 10).
  A root of its own for each far group is also needed because the builder moves a root that drives a
  tree to the middle of its loads, clones it for a far group and leaves the clone without a tree.
- After the tree ``flow/cavally_pim/clock_balance.tcl`` pads roots with buffers until the trees meet
  (slow corner, placement parasitics): every core_clk root and the partitions' core_clk pins until
  each group reaches the latest of them (a partition's registers count the middle of the view's
  shortest and longest internal path behind the pin; the longest, up to record 23, left the
  partitions' span below the top's mean), each cfg_clk root to core_clk, which it is timed with, the
  sample roots to the latest of them, the partitions' smp_w and smp_d pins until their registers meet
  the top's sample registers (at most 390 ps at the pins, within the top's 400 ps share), and in test
  mode the top's sample registers to its core_clk registers, by a buffer on the sample test mux's own
  scan_clk input, and the partitions' scan_clk pins to their core_clk pins. Up to record 23 the shift
  balance padded the sample roots, which delayed the sample registers in the functional modes too.
- Record 24: on the routed layout the trees that the estimate balanced to a few ps came apart (the
  partitions' core_clk pins 285.6 to 322.3 ps by column, the smp_w and smp_d pins of one partition
  up to 30 ps apart, the top's core_clk roots' means 463.7 to 526.9 ps); the estimate takes every
  clock wire at M5's resistance, while the router uses any of M4 to M7: the core_clk H-tree's west
  branch runs on M6 and its east twin on M4. Flat timing still meets the
  skews across the block there. The ECO edits pad the partitions' clock pins against the routed
  arrivals: each core_clk pin and each smp_w and smp_d pin gets a BUFx4f for each whole 16 ps step
  that it lies before the latest of its group.
- Record 26: in a partition scan_clk passes two buffers and the test mux's other leg before its tree,
  80.3 ps more than core_clk at the slow corner (flat timing of record 25's layout), so the tree
  step's shift balance, which meets the partitions' scan_clk pins to their core_clk pins, left their
  registers 204.6 ps after the top's in SHIFT against 97.0 ps in WIDE (flat SHIFT hold -46.6 ps at
  FF). The ECO edits (record 27) take the pads of the partitions' scan_clk root out and pad the top's
  own three scan_clk loads at C (the core_clk and cfg_clk test muxes and the sample test mux's
  buffer) until the partitions' registers lag the top's by as much in SHIFT as in WIDE.

Scan
----

The flow's own script (``flow/common/scan.tcl``) swaps every DFFHQN flip-flop that ``scan_clk`` reaches
through a test mux for the SDFH scan flip-flop of the same size and flavour, keeping its name. Flops with
an asynchronous reset (the reset synchronizers) and the 39 flops of the sample mux legs, which keep their
own clocks in test, stay plain. After the first global placement the same script stitches the scan flops
by location into four chains a level: the sample tree's flops first, then the core tree's, then at the
top the cfg_clk tree's, each group in 5 um rows taken west to east and back, cut into four equal
chains. A DLLx1 lockup latch on the earlier flop's clock sits beside the next flop where a chain passes
from one tree to the next; in this order each change of tree is one that the functional constraints
bound. No chain ends on the first
stage of a synchronizer. The partition has 7,189 scan flops in four chains of 1,797 or 1,798 and one
lockup latch. The top's own chains run from ``scan_in[35:32]`` to ``scan_out[35:32]``.

At the top ``scan_en`` reaches 6,935 pins (6,927 scan flops and the eight partitions). The flow's
repair buffers it as a chain of about 50 BUFx24 that visits the pins in turn (5.7 ns at SS, record 19),
so the ECO stage (``flow/cavally_pim/eco_edit.tcl``) replaces that chain with a tree built by recursive
bisection: leaf buffers of at most 32 pins, then levels of at most four, each buffer at the centroid of
what it drives (340 buffers in four levels, record 20). The nets above the leaves span up to the die's
length (the root net runs 880 um from the port's buffer on the east edge to the farthest top buffer),
so each buffer farther than 80 um from its driver gets a chain of BUFx12f repeaters of its own at equal
steps (36 repeaters, record 22); record 21 left the root net to the repair, which spaced its buffers
for wires that it saw without parasitics. A chain takes, of three routes (x then y, y then x, and
along the channel between the partition rows), the one with the fewest repeaters over a hard macro
(record 23), so the root net's chains run along the channel rather than through the bottom row of
partitions, where the legalizer had moved record 22's repeaters to the die's south edge.

The same stage splits a clock net of the tree builder's whose register clock pins see more than 60 ps
of slew at the slow corner: the half of its sinks farther from its buffer moves to a copy of the
buffer fed from the same net (three nets on run 19's database, record 23).

The second ECO round rebuilds the long links between units in the same way as the scan-enable tree's
upper nets: the partitions' status outputs into ``u_status``, the nets from ``u_regs`` into the
configuration copies in ``u_basis_tx``, and the nets from ``u_window`` into ``u_regs`` and
``u_status``. Their wire buffers are removed and each load farther than 80 um from its driver gets a
chain of BUFx12f repeaters (1,033 repeaters on 144 nets, record 28). The repair's own buffers on those
links stood up to about 200 um apart, and one was legalized into the die's south edge strip off the
partition that its straight route crossed (655.8 ps of slew, record 28).

Each ECO round takes every signal net's wires off before its incremental global route, which then
keeps the base's global routes of the nets that the round leaves alone, and the router routes every
signal net again from scratch. Clock nets keep their wires unless the round changes them, so the
pads that the edits set against routed clock arrivals stay valid.

Constraints
-----------

Each level has ``common.sdc`` (clocks, uncertainty, derates and crossings), ``boundary.sdc`` (drive
and load at the ports) and one file per mode: ``wide.sdc``, ``dual.sdc``, ``shift.sdc``, and
``impl.sdc`` for the flow. A mode reads ``common.sdc``, ``boundary.sdc`` and its mode file in this
order. The partition's timing views for the top are written from ``common.sdc`` and ``views.sdc``
(the functional modes with both sample clocks) without ``boundary.sdc``, because a timing model counts
the driving cell into every arc. The flow times every clock at once (``impl.sdc``), with
``scan_clk`` physically exclusive of the functional clocks that it replaces behind the test muxes, so
one run repairs functional and shift paths together. It times the stream ports against smp_w alone,
whose budget leaves less time inside the level than the smp_d budget does.

WIDE and DUAL stop the other sample clock at the mux. Each leg registers the synchronized select into
its clock gate's enable, and static timing passes no constant through a register, so the case analysis
is set on the enable pin of the unused leg's ICG, found by query.

.. list-table::
   :header-rows: 1

   * - Ports (partition)
     - Clock
     - Outside, max
     - Outside, min
   * - ``rx_tdata``, ``rx_tvalid``, ``rx_tuser`` in, ``rx_tready`` out
     - smp_w (WIDE), smp_d (DUAL)
     - 55% of the sample period (the top's 50% and the strip to the die edge)
     - 60 ps in, -60 ps out
   * - ``bas_*`` in
     - core_clk
     - 60% (610 ps) for the top's register tree and the channel
     - 5% (51 ps)
   * - ``res_*``, ``sts_*`` out
     - core_clk
     - 60% (610 ps)
     - 0
   * - every other port in SHIFT
     - scan_clk
     - 4,000 ps
     - 0

Crossings between the sample clocks and core_clk are bounded to one core period, and the hand-over
between the two mux legs to one smp_w period, each by ``set_max_delay -ignore_clock_latency`` with a
false hold path. The resets and ``smp_sel`` are asynchronous inputs with the same bound.

Results
-------

The partition was run through the clock tree. Its figures rest on placement parasitics and on the
register files' typical view, so they are estimates until the routed run.

.. list-table::
   :header-rows: 1

   * - Partition, SS setup and FF hold
     - Placed, ideal clocks
     - After the tree, propagated clocks
   * - core_clk setup (WIDE and DUAL)
     - +108.8 ps
     - +102.4 ps
   * - smp_w setup (WIDE)
     - +247.5 ps
     - +328.3 ps
   * - smp_d setup (DUAL)
     - +532.3 ps
     - +615.3 ps
   * - scan_clk setup (SHIFT)
     - +1,307.9 ps
     - +1,307.8 ps
   * - worst hold, every mode
     - -8.6 ps (register file inputs, before hold repair)
     - +13.4 ps

At placement the partition has 47,217 standard cells, 18.7% of them SLVT, and a utilization of 51.8%.
A global route of the placed partition uses 23.5% of the routing resources (M2 40.2%, M3 36.2%) with no
overflow. The stock tree gives core_clk an insertion of about 317 ps at the flops and 250 ps at the
register files' clock pins, against the partition's share of 270 ps and 60 ps of skew, so the tree
is not yet built to its targets.

The partition was then routed to GDS and signed off (run 07): SIGNOFF PASS with setup +55.8 ps at SS,
hold +10.1 ps at FF, 0.68% IR drop, no DRC marker and 51,235 placed cells at 54.3% utilization. Its
own clock figures at SS are 238.3 ps of core_clk insertion, 59.9 ps of skew and 307.9 ps of smp_w
insertion behind the mux (300 ps target), with the two legs 10.5 ps apart. The register files'
macro grid carries M5 stripes at 1.08 um, without which the 64x64 file saw 1.42% of drop (run 05).

.. list-table::
   :header-rows: 1

   * - Top, placed (estimate: ideal top clocks, partition views after its tree)
     - WIDE
     - DUAL
   * - core_clk setup, SS
     - +78.4 ps
     - +78.4 ps
   * - cfg_clk setup, SS
     - -3.3 ps (AXI4-Lite read data in ``regs``)
     - -3.3 ps
   * - sample clock setup, SS
     - +70.2 ps (smp_w)
     - +70.2 ps (smp_d)
   * - worst hold, FF (before the tree)
     - -22.6 ps
     - -22.6 ps

These figures are from the first top placement. With the read address registered before the read
multiplexer (interface, Registers) and the partition's final views, the top placed at +74.1 ps on
core_clk and +92.6 ps on cfg_clk (run 06).

The top holds 53,626 instances, and its four scan chains hold its 6,526 scan flops. Its utilization is
81% of the core, because the partitions count. The partition's views are written for the functional
modes, so the top sees no scan arc inside a partition; in SHIFT the top bounds its wires to and from the
partitions (constraints), and the partition's own SHIFT mode times its side.
