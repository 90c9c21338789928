12: the partition rebuilt on a new machine
==========================================

Run: ``make pim_part-final`` with 6 threads on the flow of commit 0eafc1c, from an empty build
folder, views by ``make pim_part-abstract PART_VIEW_SOURCE=6_final``, then ``signoff run -j 6
signoff/pim_part.toml``. The flow differs from run 07's (be71d7a) in the scan stitching order and the
lockup latches' places (beside the next flop), the flow constraints' false path through the lockup
latches and the register-file clock hanging, which also accepts leaf nets named after a split
register tree.

What it gave
------------

Detailed routing ended with 0 violations (14 at the last iteration but one). Sign-off failed the
same two checks as run 09, at the same places::

    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 1.3143 % (at most 1), 9.2 mV at clkbuf_leaf_83_clk (74.088, 85.59)
            fail drop/VSS: 1.0793 % (at most 1), 7.55 mV at clkbuf_leaf_83_clk (74.088, 85.86)
    FAIL  clocks       18 of 21 items passed
            fail slew/WIDE/TT: 93.978 ps (at most 60), u_rls_seq/gen_file[12].acc_im[11]$_DFFE_PP_/CLK; 19 of 7239 pins over

The other 25 checks passed: setup +25.0 ps at SS (WIDE and DUAL), hold +8.2 ps at FF, SHIFT setup
+1,343.3 ps, 51,061 placed cells, 6,975 um2 of cells (54.3%), 62.6 mW.

Diagnosis
---------

Run 09 had moved the sample muxes to their pins and had blamed them for these two failures. This run
has no such move and fails identically, so the cause lies in the flow changes since run 07. The
database shows it: ``clkbuf_leaf_83_clk`` (BUFx12f) stands at (73.6, 85.6) in the pin channel of
``u_p_ram1``, drives 25 loads from x = 43.3 to 75.1 um, and among them are the clock pins of
``u_p_ram0``, on the far side of ``u_p_ram1``. The register files' clock pins hang on the leaf net whose
driver lies nearest, counted straight, and here the nearest driver stood behind another file. Its wire
runs around that file, which gives the slow clock edges at the 19 flops on the same net, and the
buffer's load sits where the rails in the narrow pin channel are fed only through the stripes above.
The changed scan order moved the placement enough that the tree put a leaf there; run 07's tree
did not.

Fix
---

``flow/common/sram_clocks.tcl`` now takes only leaf drivers with no other macro inside the box
between driver and pin. Run 09's finding on the sample muxes therefore no longer holds, and the
same rebuild moves the sample muxes' clock paths and the test muxes to their pins again (run 14).
