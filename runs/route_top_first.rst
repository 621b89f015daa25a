Top routed to GDS
=================

The top went through its clock tree, routing and GDS merge for the first time,
on the layout scripts ``flow/cnla_top/cts.tcl``, ``route.tcl`` and
``finish.tcl``, at four threads, with the partition's views written from its
routed database. Three runs decided something: the SRAM clock pins on the
tree, the first routing, and the final run after the fixes below. The figures
are the flow's own, at SS for setup and FF for hold, with 5% derates and the
specification's uncertainty.

SRAM clock pins
---------------

The SRAM clock pins leave the net before the tree is built. The first try hung
each one on the leaf net of the tree whose buffer stood nearest. Those buffers
stood up to 88 um away, so the SRAMs saw a clock edge of up to 382 ps and
arrivals from 343 to 625 ps, against 429 to 492 ps at the registers::

    Clocks: clock tree, core_clk at SS: insertion  624.7 ps (mean  440.4), skew 346.5 ps over 7681 registers
    Clocks: clock tree, core_clk slowest edge at a register 382.2 ps, at u_core.way[0].u_entry.u_macro/clk
    Timing: after repair, core_clk setup at SS worst slack   -51.5 ps, total -1043.0 ps, 27 failing endpoints

Each SRAM clock pin now gets a BUFx4f of its own beside it, fed from the net one
level above the leaf that clocks the nearest register. The slowest clock edge
fell to 77 ps, and setup after the tree's repair went to +14.3 ps.

First routing
-------------

Global routing had no overflow, but two faults stopped the run.

* The router left 7 violations on M4 at y 141.36 um, where the two 256x64 SRAMs
  of a column abut. Their pins at the shared edge leave no legal wire between
  them (``Metal Spacing`` and a ``Short`` to VSS at ``u_core.way[4].u_sums``).
  The two SRAMs of a column now stand 2.16 um apart, which is whole rows and
  whole M4 tracks.
* Every MAC input missed hold at FF, by up to 80.7 ps at 266 endpoints a
  partition::

      Timing: global route, rx_clk6  hold  at FF worst slack   -80.7 ps, total -14541.5 ps, 266 failing endpoints, to u_port6/mac_tdata[227]

  The top has no register on a receive clock, so its MAC input delays count
  from the clock at its port, while the partition's registers see about 175 ps
  of clock (the top's buffer and the partition's tree). The partition's own
  run had counted the 60 ps minimum from its registers' mean arrival and
  passed. The partition now times the MAC stream from its ``rx_clk`` pin with
  a 10 ps minimum, which is the top's 60 ps less the top's clock buffer in
  front of the pin. Its hold repair pads each input, which took 800 more
  cells, so the partition's outline now allows 15% for the tree and repair
  and grows from 60.048 × 56.160 um to 61.344 × 58.320 um.

Final run
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - First routing
     - Final run
   * - Router violations
     - 7
     - 0
   * - Global route overflow
     - 0
     - 0
   * - ``core_clk`` setup, SS
     - not recorded (the run stopped at the router's check)
     - +16.0 ps
   * - ``core_clk`` hold, FF, at global route
     - -11.7 ps, 138 endpoints
     - -12.4 ps, 175 endpoints
   * - ``core_clk`` hold, FF, routed and repaired
     - not reached
     - +0.2 ps
   * - ``rx_clkN`` hold at the MAC inputs, FF
     - -80.7 ps at global route
     - +14.5 ps at worst (a scan input)
   * - Top utilization outside the partitions, after the tree
     - 46.2%
     - 45.7%
   * - Partition utilization, routed
     - 57.7%
     - 56.8%

The final figures::

    Timing: final, core_clk setup at SS worst slack    16.0 ps, total 0.0 ps, 0 failing endpoints, to u_core.u_update.a4_row_entry[58]$_DFF_P_/D
    Timing: final, core_clk hold  at FF worst slack     0.2 ps, total 0.0 ps, 0 failing endpoints, to u_core.u_feedthrough.stage1_data[90]$_DFF_P_/D
    Timing: final, rx_clk5  hold  at FF worst slack    14.5 ps, total 0.0 ps, 0 failing endpoints, to u_port5/scan_in[1]
    Routing: 0 violations left after detailed routing
    Routing: no signal or clock wire above M7
    Area: final, 57997 cells, 53851.7 um2, utilisation 64.3%, RVT 72.6%, LVT 15.3%, SLVT 12.1%
    Area: final, utilisation 45.7% outside the partitions

The worst setup path runs from way 7's 256x128 SRAM, whose clock arrives 128
ps after the capturing register's, through the tag compare into stage A4. The
utilization of 64.3% in the ``Area`` line counts the partitions' footprints as
used. The GDS merge keeps the SRAMs as their LEF abstracts, since the kit has
no layout of them, and takes each partition's layout from its GDS.

Not checked here: flat timing across both levels, the DRC deck and the
sign-off run of the top, which have records of their own.
