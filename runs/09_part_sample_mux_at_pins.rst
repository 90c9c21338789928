09: the partition rebuilt with its sample mux at the sample clock pins
=======================================================================

Run: ``make pim_part-final`` with 4 threads in a separate build folder, on the flow of this commit
with one change: before the tree, the partition's sample mux and sample test mux moved to the
sample clock pins at the outer edge and its core_clk test mux to the core_clk pin (as the top does).
Views written from ``6_final`` with its extracted parasitics, one session a corner; ``signoff run``
with 4 threads on the result.

Why
---

In run 07 the sample mux stood 137 um and the sample test mux 89 um from the sample clock pins
(read from the final database), and smp_w insertion read 307.9 ps against the 300 ps target.

What it gave
------------

- The flow closed at +28.85 ps setup (``6_finish.rpt``) with no routing violation.
- The slow view's internal insertion (``max_clock_tree_path``, rise) fell from 265.2 to 194.8 ps for
  smp_w and from 258.7 to 195.0 ps for smp_d; core_clk rose from 214.4 to 228.8 ps.
- ``signoff run`` failed two checks; lock, placement, grid, size, structure, design, lvs, equiv,
  parasitics, electrical, slack, corners, crossings, power, routing, coverage, macros, bench,
  exceptions, constrained, sdc, rtl and gatesim passed::

      FAIL  ir           0 of 2 items passed, 617 s
              fail drop/VDD: 1.313 % (at most 1), 9.19 mV at clkbuf_leaf_83_clk (74.088, 85.59)
              fail drop/VSS: 1.0794 % (at most 1), 7.56 mV at clkbuf_leaf_83_clk (74.088, 85.86)
      FAIL  clocks       18 of 21 items passed, 688 s
              fail slew/WIDE/TT: 93.858 ps (at most 60), u_rls_seq/gen_file[12].acc_im[11]$_DFFE_PP_/CLK; 19 of 7239 pins over

Diagnosis
---------

The drop peaks at a leaf buffer of the sample tree 4.6 um below the outer edge, next to the
sample clock pins (86.2, 90.2), where the moved muxes and the first buffers of the sample tree now
crowd together; in run 07 the drop was 0.68%. The slew miss on 19 register clock pins of one
register-file bank was not analysed.

Decision
--------

The change was taken back: the partition stays at run 07, whose views the top reads, and the smp_w
insertion target stays pending. Spreading the first sample buffers, or straps over the pin corner,
are the next attempt.

Correction
----------

Run 12 rebuilt the partition without the mux move and failed both checks identically, at the same
buffer. The cause is a register-file clock pin hung on a leaf buffer behind another file (run 12),
not the moved muxes, so the decision above rested on a wrong diagnosis.
