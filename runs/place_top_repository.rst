Top through placement
=====================

The top was placed from the repository's netlist (``make flow-top``) with the
partition's placed views. The outline follows from the partition's footprint
and the SRAM band: four partitions and three 9.94 um channels need 280.19 um,
the band of 13 columns 265.36 um, so the die is 293.760 um wide. The spine
height that gives 46% for the top's own cells and SRAMs is 166.34 um, so the
die is 282.960 um tall.

The reset inputs of the partitions had been left unconstrained: the partition's
timing view has a check at ``rx_rst_n`` and ``core_rst_n``, and a
``set_max_delay -to`` those pins left them unconstrained for the checker. The
top now bounds each reset from its port (500 ps) with hold dropped, as the
partition does, and the flow's check accepts such an endpoint only where the
bound ends at the pin's own check, listing each one.

.. list-table::
   :header-rows: 1

   * - Figure
     - Global placement
     - After repair
   * - ``core_clk`` worst slack
     - -4.9 ps, 1 endpoint
     - +39.8 ps
   * - Receive clocks, worst slack
     - +229.5 ps
     - +181.4 ps or more
   * - Utilisation of the top's own area
     - 
     - 45.7%
   * - Worst east-west crossing
     - 
     - 31% of tracks at x 140 um (target under 60%)
   * - Global-route overflow
     - 
     - 0

The worst path at global placement runs from ``a5_way`` to
``a6_victim_tag`` in the update pipeline. After repair the worst is a
feed-through output against its 445 ps budget. The floorplan check passed 48
of 48 items.

The top was placed again after the two admission fixes of the slot control
(synthesized 26,661 cells, 7,655 flip-flops, SLVT 8.0%):

.. list-table::
   :header-rows: 1

   * - Figure
     - Global placement
     - After repair
   * - ``core_clk`` worst slack
     - +0.1 ps
     - +51.4 ps
   * - Utilisation of the top's own area
     - 
     - 45.5%
   * - Worst east-west crossing
     - 
     - 32% of tracks at x 160 um
   * - SLVT share of placed cells
     - 
     - 8.4%

The worst path after repair is now the Booth product of the sample count and
the gap into ``a7_sums`` (A6 to A7). The clock trees and routing of the top are
not built yet.
