Final sign-off of both levels
=============================

Both levels of commit 107be32 went through the whole sign-off command, in
both modes at SS, TT and FF, on 23 December 2026: the partition first, then
the top with the partition's run beside it.

Partition
---------

The first run on this layout failed only ``record``, since the layout had
changed. The figures went into ``runs/signoff.csv``, and the second run gave::

    SIGNOFF PASS cnla_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    figures: ... die_area_um2=3814.6 core_area_um2=3552.4 cell_area_um2=1881.4 wire_length_um=54390 power_mw=1.3795 period_ns=0.8889 setup_slack_ns=0.048035 hold_slack_ns=0.004687 ...

Top
---

::

    FAIL  slack        41 of 42 items passed, 526 s
            fail output_setup/func/SS: -0.002333 ns (at least 0), u_port1/mac_tready to mac1_tready; 1 of 687 endpoints miss, by 0.002333 ns in all
    PASS  ir           2 of 2 items passed, 950 s
    PASS  drc          3 of 3 items passed, 1662 s
    PASS  levels       1 of 1 items passed, 0 s
            fail bench_core_cycles_per_event: 2.0002 (at most 2) [open: ...]
    SIGNOFF FAIL cnla_top (not signed off): 27 passed; failed: slack, record; open: goals; not applicable: frozen, antenna, rebuilt, faults

Against the first sign-off of the top, the crossings, rtl, IR drop and DRC
now pass: the static drop is 1.44% (10.1 mV) against the top's 2%, the deck
finds no marker beyond a stock block's, and LVS traces every net to the
partitions' and SRAMs' pins (the kit has no LVS deck). ``record`` failed
because ``runs/signoff.csv`` held no row of the top; the rows are now taken
from this run. The one slack miss is a ``mac_tready`` output of partition 1,
2.3 ps late at SS, and it stands in the pending list with the throughput goal.

.. list-table:: Top figures
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, SS / TT / FF
     - -2.3 / +131.4 / +195.7 ps
   * - hold slack, func, SS / TT / FF
     - +30.5 / +17.4 / +9.8 ps
   * - setup and hold slack, scan, SS
     - +224.7 / +30.5 ps
   * - ``core_clk`` latency and skew at the top's registers
     - 445.7 ps, 34.5 ps
   * - static IR drop
     - 1.44% (10.1 mV)
   * - power in the workload run
     - 96.3 mW, of which 69.3 mW in the SRAMs and partitions
   * - placed cells, wire length
     - 60,209, 1,124,659 um
   * - router violations, deck markers beyond a stock block's
     - 0, 0

The run took 2,427 s on eight jobs.

``make signoff`` was not run in one piece from a clean checkout. Its steps ran
one after another on the same build folder: both levels to GDS, the check of
the bump points, both sign-off runs, ``make checks``, the scan shift and the
four-state run. The bump script was seen to fail on a bad input: asked for
stripes on M7, where the mesh has none, it printed ``bumps: no M7 stripes of
VDD in build/cnla_top/2_power.def`` and exited with 1. ``make views`` then
gathered both levels' hand-off views in ``build/handoff``.
