Partition through placement
===========================

The partition was floorplanned from its synthesized area (``make flow-port``):
1,406 um² of cells plus 228 um² for the scan swap, 10% for the tree and
repair, at 58%, gives a core of 3,100 um² and a die of 60.048 by 56.160 um. The
MAC stream is on the north edge and the core-side pins on the south edge. The
flip-flops were swapped to scan flip-flops after the floorplan and stitched
into four chains by location after global placement (967 flip-flops in each
receive chain, 230 in the core chain).

.. list-table::
   :header-rows: 1

   * - Figure
     - Global placement
     - After repair
   * - ``core_clk`` worst slack
     - +145.0 ps
     - +170.0 ps
   * - ``rx_clk`` worst slack
     - +248.0 ps
     - +243.5 ps
   * - Utilisation
     - 
     - 54.1%
   * - Global-route use
     - 
     - 16.6%, no overflow

The worst ``core_clk`` path is the buffer head register to ``evt_data``, the
output budget. The worst ``rx_clk`` path is the Gray to binary conversion of
the time count. The floorplan check passed 23 of 23 items. Nothing failed.
