Target checks on the final layouts
==================================

``make checks`` ran on 23 December 2026 at about 16:45 UTC on the sign-off
outputs of both final layouts (commit 107be32): the partition's run at
SIGNOFF PASS and the top's whole run of the same afternoon (run record Final
sign-off of both levels). Two jobs, one thread each. Since the first run of
the checks, the time count has one Gray register for each partition, the SRAM
clock buffers are fed by timing, the receive clocks' budgets name their clock
alone, the partition repairs hold with a 5 ps margin and ``mac_tready`` counts
710 ps from the partition's pin. The Gray-bus delay now runs from the bit's
register's clock pin, as the constraints bound it, while the skew and the
spread still compare whole arrivals.

Every target passes but flat setup at the ``mac_tready`` outputs::

    FAIL: flat setup rx_clk1  at SS: worst slack -53.9 ps, TNS -61.0 ps over 2 endpoints, limit +0.0 ps, at mac1_tready
    PASS: flat hold over all paths at FF: worst slack +4.7 ps, limit +0.0 ps, at u_port0/u_beat_reg.beat_data[223]$_DFF_P_/SI
    PASS: core_clk from the top's port at SS: skew 53.4 ps (432.9 to 486.3 ps), limit 100 ps, from u_core.u_export.slot[8].stored[4]$_DFF_P_/CLK
    PASS: tc_gray arrival spread across the partitions' first stages at SS: 63.7 ps at bit 2, limit 250 ps
    PASS: top utilisation 45.2% (top cells and SRAMs over the die less the partitions), limit 46%

.. list-table:: Figures against limits, SS (FF)
   :header-rows: 1

   * - Target
     - Limit
     - First run
     - Final run
   * - Partition utilisation
     - 58%
     - 56.8%
     - 53.5%
   * - Top utilisation
     - 46%
     - 44.7%
     - 45.2%
   * - SLVT share, partition / top / whole design
     - 32%
     - 0.0% / 12.1% / 5.0%
     - 0.1% / 9.0% / 4.1%
   * - ``core_clk`` flat from the top's port, insertion / skew
     - 595 / 100 ps
     - 501.2 / 233.0 ps
     - 486.3 / 53.4 ps (260.9 / 36.0 ps)
   * - ``rx_clkN`` flat from its port, insertion / skew
     - 350 / 80 ps
     - 304.3 / 12.0 ps
     - 319.6 / 16.3 ps at worst
   * - Buffer pointers, delay / skew
     - 800 / 150 ps
     - 439.1 / 21.0 ps (with the clock latency)
     - 239.2 / 11.0 ps
   * - Time count, delay / skew, worst partition
     - 800 / 150 ps
     - 1091.9 / 231.4 ps (with the clock latency)
     - 199.1 / 45.7 ps
   * - Time count arrival spread
     - 250 ps
     - 284.9 ps
     - 63.7 ps (33.5 ps)
   * - Flat setup
     - 0 ps
     - -49.3 ps (scan inputs)
     - -53.9 ps at ``mac1_tready``, ``core_clk`` +4.6 ps
   * - Flat hold
     - 0 ps
     - -3.6 ps
     - +4.7 ps

The ``mac_tready`` misses run from each partition's register through its
output, the top's output buffer and the wire to the die edge. The top's own
timing, which reads the partition's timing view, finds the same outputs within
2.3 ps of their budget (one endpoint at -2.3 ps), so the view is up to about
50 ps optimistic on this path against the flat netlist with the partition's
parasitics. The cause in the view is not found yet, and both misses stand in
the pending list. Not run: setup at FF, the TT corner and the scan mode in the
flat run.
