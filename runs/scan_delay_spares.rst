Scan-mode hold into the partitions with the spares
==================================================

The first whole runs with spares and decap cells (layouts of commit 386e5bb) gave SIGNOFF
PASS at both levels, but flat timing of both levels missed scan-mode hold at
every corner, always into a partition from a top input or a top register::

    FAIL: flat scan hold over all paths at SS: worst slack -50.7 ps, limit +0.0 ps, at u_port1/u_eb_read.head[0]$_DFF_P_/SI
    FAIL: flat scan hold over all paths at TT: worst slack -27.6 ps, limit +0.0 ps, at u_port1/u_eb_read.head[0]$_DFF_P_/SI
    FAIL: flat scan hold over all paths at FF: worst slack -22.6 ps, limit +0.0 ps, at u_port6/u_beat_reg.beat_data[136]$_DFF_P_/D

The worst path runs from ``scan_in[7]`` with its minimum of 0 to the first
flip-flop of a partition chain. The input delay counts from the top
registers' mean ``scan_clk`` arrival, 444.3 ps at SS, where release 1.1 had
497.8 ps, and the partition's flip-flop takes ``scan_clk`` at 608.8 ps. With
the spares in place the tree builder reached the top's registers about 55 ps
earlier at SS (``core_clk`` insertion 509.4 ps against 565.3 ps), while the
partitions' ``scan_clk`` pins kept the two delay cells that release 1.1 had
tuned against the later tree. The sign-off command times the top through the
partitions' functional views, which have no ``scan_clk`` arcs, so only flat
timing shows these paths.

A probe of the flat timing through the partition pins gave the margins on
both sides of the boundary:

.. list-table::
   :header-rows: 1

   * - Hold in scan mode, worst
     - Two delay cells, SS
     - Two delay cells, FF
     - One delay cell, SS
     - One delay cell, FF
   * - into the partitions (``scan_in``, MAC inputs, ``evt_pop``)
     - -50.7 ps
     - -22.6 ps
     - +37.7 ps
     - +23.3 ps
   * - out of the partitions (``evt_data``, ``evt_valid`` into the arbiter)
     - +197.6 ps
     - +77.4 ps
     - +119.1 ps
     - +39.1 ps

The second delay cell, which the ECO stage added after the repair rounds,
was dropped (commit cd57b43). The layout up to the rounds is unchanged, and
the top's sign-off slack stayed at +9.9 ps setup and +10.0 ps hold. ``make
checks`` then passed flat timing in both modes at SS, TT and FF on the new
layout.
