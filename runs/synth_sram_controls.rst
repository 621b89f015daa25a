Registered SRAM controls at the top
===================================

The flow-table SRAMs took their address, enable and write data from a
combinational select of the sweep, A2 and A9 values, which then crossed about
220 um of the spine to 16 macros. The ideal-clock report of the top gave:

::

   u_core.u_update: way_address -> way[*].u_entry.u_macro/addr_in   slack -325.9 ps

The next cycle's controls are now worked out one cycle early and held in
registers, one copy for the west half of the band (ways 0 to 3) and one for the
east half. The histogram SRAMs' controls are registered in the same way. The
cycle in which each SRAM sees its controls did not change, and the unit bench
checks every SRAM pin cycle by cycle against the model.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Ideal-clock worst slack, top
     - -205.2 ps
     - -41.3 ps
   * - Ideal-clock total negative slack
     - -17,488 ps
     - -4,496 ps
   * - SRAM address pins
     - -325.9 ps
     - +437 ps
   * - Cells, flip-flops
     - 25,608, 7,252
     - 26,498, 7,655

The rest of the ideal-clock misses lie in the slope test (A6 to A8), the bin
shifters and the A4 way choice. Synthesis with the clock 30 ps shorter still
met every register path in its layout estimate.
