Partition routed: hold on the time count
========================================

The partition was taken through clock trees, routing and GDS (``make
gds-port``). Setup met, but 24 endpoints missed hold at FF, all of them the
first synchronizer stages of the time count:

::

   Timing: routed, rx_clk   hold  at FF worst slack   -72.9 ps, 24 failing endpoints,
           to u_time_sync.u_tc_sync.sync_q1[9]$_DFF_P_/D

``tc_gray`` had an input delay on ``rx_clk`` without a reference pin, so its hold
check counted the whole receive tree (about 130 ps at FF), and the 250 ps left
under the 800 ps Gray-bus bound gave hold repair no room. The bus is sampled at
any phase of ``rx_clk``, so it is now timed as an asynchronous input: a 250 ps
bound from the pin and no hold check, like the resets. A synchronizer's first
stage is as well served by a value taken one edge early.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Setup at SS, ``core_clk`` / ``rx_clk``
     - +14.5 / +1.0 ps
     - +107.7 / +207.5 ps
   * - Hold at FF, ``core_clk`` / ``rx_clk``
     - +3.2 / -72.9 ps
     - +7.7 / +5.4 ps
   * - Insertion at SS, ``core_clk`` / ``rx_clk``
     - 173.9 / 239.8 ps
     - 173.9 / 238.6 ps
   * - Skew at SS, ``core_clk`` / ``rx_clk``
     - 10.0 / 13.8 ps
     - 4.7 / 14.0 ps
   * - Cells, area, utilisation
     - 9,499, 57.5%
     - 9,215, 1,767 um², 56.5%
   * - Overflow, router violations
     - 0, 0
     - 0, 0

No signal wire lies above M5. The antenna check found nothing, but the kit's
technology LEF has no antenna rules, so it cannot fail here. Not run yet: the
DRC and LVS decks and a whole sign-off run. A sign-off run of ``slack``,
``electrical`` and ``clocks`` on the earlier database failed on the time-count
hold above, on 271 hold misses in scan mode (MAC inputs with a minimum delay
of 0, and the core tree arriving about 70 ps before the receive tree on
``scan_clk``) and on 60 inputs without a buffer. Inputs are now buffered at the
tree stage; scan-mode hold is still open.
