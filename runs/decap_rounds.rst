Decap cells and the routed repair rounds
========================================

The first partition run with spares and decap cells (commit f8c4bb0) placed
6.9 pF of decap cells in the route stage, after the clock tree and before
global routing. It routed clean, but the ECO stage's repair rounds changed
nothing, and hold at FF stayed below the partition's 9 ps margin::

    Timing: before the ECO, rx_clk   hold  at FF worst slack     5.5 ps, ... to u_parser.stamp[4]$_DFF_P_/SI
    Timing: after the ECO, rx_clk   hold  at FF worst slack     5.5 ps, ...

The router's log (excerpt in ``tools/logs/decap_rounds.txt``) shows that the
first round inserted 203 hold buffers, then could not fill a gap of 21 sites
at (42.88, 3.24) um and undid the round.

The gap at (42.88, 3.24) um held the decap cell ``decap_118`` (DECAPx10).
The cause is inferred, not read from the router's documentation: a round
appears to lay the rows' spacer cells again around its new buffers with the
spacer masters that it finds in the design. Those were only the decap cells,
whose widths are all an even number of sites (4 to 22), so the odd gap of 21
sites that a hold buffer left could not be filled. The same error came with
the decap cells fixed in place, with the one-site filler freed from the list
of cells not to use, and with a fill command of the flow's own handed to the
rounds. Release 1.1 had no spacer cell before the ECO stage, and its rounds
were kept.

The decap cells are now placed in the ECO stage, after the repair rounds and
before the stage's last routing pass, then the fillers as before (commit
6a3d7de). The route stage is again as in release 1.1.

.. list-table::
   :header-rows: 1

   * - Partition, ECO stage
     - Decaps before routing
     - Decaps after the rounds
   * - Repair rounds
     - the first undone
     - two kept
   * - Hold at FF, ``rx_clk``
     - +5.5 ps
     - +9.1 ps
   * - Setup at SS, ``core_clk``
     - +17.6 ps
     - +17.6 ps
   * - Decap cells
     - 2,119, 6.9 pF
     - 2,121, 6.9 pF
   * - Router violations after the stage
     - 0
     - 0

The decap cells laid after the rounds left no router violation at either
level, so the last routing pass had nothing to mend.
