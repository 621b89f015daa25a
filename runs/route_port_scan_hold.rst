Partition routed: hold in scan mode
===================================

The first whole sign-off of the partition failed hold in scan mode only:

::

   fail hold/scan/SS: -0.048025 ns, mac_tdata[223] to u_beat_reg.beat_data[223]$_DFF_P_/D;
        269 of 9515 endpoints miss

The layout flow repaired hold in functional mode alone. In scan mode the MAC
inputs have a minimum delay of 0 instead of 60 ps, and both clock trees hang on
``scan_clk``, where the receive tree arrives about 70 ps after the core tree, so
receive registers that feed core registers become hold paths that functional
mode does not time. Once the trees stand, the layout constraints now free
``test_mode`` and add ``scan_clk`` with the scan mode's port budgets, so the
tree stage's hold repair sees those paths. The repair may use HB4xp67 delay
cells and pads only the endpoints that miss; without that limit it padded 945
endpoints and took utilisation to 59%.

.. list-table::
   :header-rows: 1

   * - Figure (flow, final)
     - Before
     - After
   * - Setup at SS, ``core_clk`` / ``rx_clk``
     - +107.7 / +207.5 ps
     - +111.2 / +213.8 ps
   * - Hold at FF, ``core_clk`` / ``rx_clk``
     - +7.7 / +5.4 ps
     - +7.0 / +5.4 ps
   * - Hold at FF, ``scan_clk``
     - not timed
     - +2.3 ps
   * - Hold buffers added (tree and route stages)
     - 164
     - 535
   * - Cells, area, utilisation
     - 9,215, 1,767 um², 56.5%
     - 9,586, 1,804 um², 57.7%

Sign-off's slack check on the rebuilt layout passed all 37 items (scan-mode
hold +28.6 ps at SS and +4.4 ps at FF). The margins are thin: utilisation is
0.3 points under its 58% target and hold at FF is +4.4 ps in both modes.
The whole sign-off run that followed gave:

::

   PASS  slack        ...
   PASS  record       17 of 17 items passed
   SIGNOFF PASS cnla_port: 27 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, goals, faults

Its figures are in ``runs/signoff.csv``: setup slack +137.4 ps, hold slack
+4.4 ps, power 1.19 mW, static drop 0.11% (0.80 mV) on VSS, clock latency
241 ps and skew 67 ps across both trees.
