15: the partition rebuilt from an empty folder at the pinned thread count
=========================================================================

Run: ``make pim_part-final`` with 8 threads (the Makefile's default) on the flow of commit 058834f,
from an empty build folder on a new machine, views by ``make pim_part-abstract
PART_VIEW_SOURCE=6_final`` (one session a corner), then ``signoff run -j 4 signoff/pim_part.toml``.
The partition's RTL and flow are those of run 14, which started from run 12's placed database and
ran at 6 threads. The flow took 129 minutes and the views 4 minutes.

What it gave
------------

Every sign-off figure equals run 14's::

    figures: bench_chain_update_cycles=515 bench_mac_units=1 synth_cells=48921 die_area_um2=16095
    core_area_um2=15505 cell_area_um2=6968.9 wire_length_um=2.725e+05 power_mw=62.502 period_ns=1.0172
    setup_slack_ns=0.040893 hold_slack_ns=0.00893 timed_endpoints=51832 exceptions=31
    excepted_endpoints=858 max_delays_ns=9.0863
    SIGNOFF PASS pim_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The record check compared the run with ``runs/signoff.csv`` (run 14) and passed, so the partition
rebuilds from a clean checkout to the same result, and run 14's own clock figures stand for it. The
crossing list's chain-end names still match.
