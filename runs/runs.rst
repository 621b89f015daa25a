Runs
====

Each row is a run that decided something. Slack is the worst setup slack of
``core_clk`` at SS with 5% derates and uncertainty, in ps; TNS sums the failing
endpoints. Hold is the worst hold slack at FF, where the stage has a clock
tree. Overflow is global-route overflow, DRC the router's violations, or the
sign-off deck's markers where the row says so. Area is standard-cell area without fill. A dash
means that the stage does not give the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um²)
   * - ``synth_first``
     - both
     - synthesis
     - met (estimate)
     - -
     - -
     - -
     - -
     - 1,406 / 21,887
   * - ``synth_sram_controls``
     - top
     - synthesis
     - -205.2 to -41.3 (ideal clocks)
     - -17,488 to -4,496
     - -
     - -
     - -
     - 22,049
   * - ``place_port_first``
     - partition
     - placement
     - +170.0
     - 0
     - -
     - 0
     - -
     - 1,634 (with scan)
   * - ``place_top_second_repair``
     - top
     - placement
     - -45.0 to +50.1
     - -
     - -
     - 0
     - -
     - -
   * - ``place_top_repository``
     - top
     - placement
     - +39.8, then +51.4
     - 0
     - -
     - 0
     - -
     - 4,719 (with scan)
   * - ``early_signoff_first``
     - both
     - placement
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``route_port_time_count``
     - partition
     - GDS
     - +14.5 to +107.7
     - 0
     - -72.9 to +5.4
     - 0
     - 0
     - 1,767
   * - ``signoff_port_first``
     - partition
     - sign-off
     - +115.5
     - 0
     - -48.0 (scan mode, SS)
     - 0
     - 0
     - 1,750
   * - ``route_port_scan_hold``
     - partition
     - sign-off (PASS)
     - +137.4
     - 0
     - +4.4
     - 0
     - 0
     - 1,786
   * - ``bench_first``
     - top
     - RTL simulation
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``models_first``
     - update rules
     - model check
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``models_rtl_rules``
     - update rules
     - model check
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``m6_victim_tie``
     - top
     - unit benches
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``scan_shift_first``
     - both
     - netlist simulation
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``route_top_first``
     - both
     - GDS
     - +16.0 (top)
     - 0
     - +0.2 (top)
     - 0
     - 0
     - 53,852 (top, with partitions and SRAMs)
   * - ``checks_first``
     - both
     - target checks
     - -49.3 flat (rx_clk7)
     - -139.6
     - -3.6 flat
     - -
     - -
     - -
   * - ``signoff_top_first``
     - top
     - sign-off (FAIL)
     - met
     - 0
     - met
     - 0
     - 294 (deck, M6.W.2)
     - -
   * - ``signoff_final``
     - both
     - sign-off (partition PASS, top FAIL on one slack item and record)
     - -2.3 (top, mac1_tready); +48.0 (partition)
     - -2.3
     - +9.8 (top), +4.7 (partition)
     - 0
     - 0
     - 7,797 (top cells); 1,881 (partition)
   * - ``checks_final``
     - both
     - target checks
     - -53.9 flat (mac1_tready)
     - -132.9
     - +4.7 flat
     - -
     - -
     - -
   * - ``view_timing_first``
     - both
     - target checks (views against flat timing)
     - -53.9 flat, -49.1 with the new view (mac1_tready)
     - -132.9 flat
     - +4.7 flat; -48.0 flat in scan mode
     - -
     - -
     - -
   * - ``models_scrub``
     - update rules
     - model check
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``layout_outline_mac_edge``
     - both
     - GDS, ECO stage included (final layouts of the closure)
     - +8.4 (top, flow, scan_out[27]); +32.0 (partition)
     - 0
     - +8.1 (top), +9.1 (partition)
     - 0
     - 0
     - 7,775 (top cells, taps included); 1,911 (partition)
   * - ``port_skew_aim``
     - top
     - GDS, ECO stage included, whole sign-off
     - +3.1 (sign-off)
     - 0
     - +2.8 (sign-off)
     - 0
     - 0
     - 7,413 (top cells, sign-off)
   * - ``release_1_0``
     - both
     - fresh clone to GDS, sign-off with the release bars, project checks
     - +3.1 (top), +43.6 (partition), sign-off
     - 0
     - +2.8 (top), +8.3 (partition), sign-off
     - 0
     - 0
     - 7,413 (top cells); 1,893 (partition), sign-off
   * - ``outline_scan_reference`` (run A)
     - top
     - GDS, ECO stage with the second scan delay cell, sign-off slack check
     - +3.1 (sign-off)
     - 0
     - +2.8 (sign-off)
     - 0
     - 0
     - 7,713 (top cells, project check)
   * - ``outline_scan_reference`` (run B)
     - top
     - GDS at 289.44 um, sign-off slack check
     - +9.7 (sign-off)
     - 0
     - -20.3 (sign-off, scan mode at SS, mac6_tready)
     - 0
     - 0
     - -
   * - ``outline_scan_reference`` (291.60 um)
     - top
     - global route
     - -
     - -
     - -
     - 1
     - -
     - -
   * - ``outline_scan_reference`` (run C)
     - top
     - GDS at 289.44 um, sign-off slack check, project checks
     - +9.7 (sign-off)
     - 0
     - +7.7 (sign-off)
     - 0
     - 0
     - 7,868 (top cells, project check)
   * - ``outline_scan_reference`` (whole runs)
     - both
     - whole sign-off run of each level on commit 3a04fce, with ``--record``
     - +9.7 (top), +43.6 (partition), sign-off
     - 0
     - +7.7 (top), +8.3 (partition), sign-off
     - 0
     - 0
     - 7,572 (top cells); 1,893 (partition), sign-off
   * - ``release_1_1``
     - both
     - fresh clone of commit bd9db30 to GDS, sign-off with the release bars, project checks
     - +9.7 (top), +43.6 (partition), sign-off
     - 0
     - +7.7 (top), +8.3 (partition), sign-off
     - 0
     - 0
     - 7,572 (top cells); 1,893 (partition), sign-off
   * - ``decap_rounds`` (decaps before routing)
     - partition
     - GDS, ECO stage with its repair rounds undone
     - +17.6 (router)
     - 0
     - +5.5 (router)
     - 0
     - 0
     - -
   * - ``decap_rounds`` (decaps after the rounds)
     - partition
     - GDS, ECO stage with its rounds kept
     - +17.6 (router)
     - 0
     - +9.1 (router)
     - 0
     - 0
     - 1,920.5 (router, with spares)
   * - ``scan_delay_spares`` (whole runs, two delay cells)
     - both
     - whole sign-off run of each level on the layouts of commit 386e5bb, with ``--record``, project checks
     - +9.9 (top), +43.2 (partition), sign-off
     - 0
     - +10.0 (top), +8.7 (partition), sign-off; flat scan hold -50.7 at SS (failed)
     - 0
     - 0
     - 7,629 (top cells); 1,902 (partition), sign-off
   * - ``scan_delay_spares`` (one delay cell)
     - top
     - GDS, sign-off slack, placement, routing and power with ``--record``, project checks
     - +9.9 (sign-off)
     - 0
     - +10.0 (sign-off); flat scan hold +8.6 at FF
     - 0
     - 0
     - 7,628 (top cells, sign-off)
   * - ``release_1_2``
     - both
     - fresh clone of commit 89c28af to GDS, sign-off with the release bars, project checks
     - +9.9 (top), +43.2 (partition), sign-off
     - 0
     - +10.0 (top), +8.7 (partition), sign-off
     - 0
     - 0
     - 7,628 (top cells); 1,902 (partition), sign-off
   * - ``eco_service_tag_bench``
     - both
     - RTL simulation of the service-tag bench on the patched RTL and on release 1.2's, sign-off bench, mutants and coverage
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``service_tag_eco``
     - partition
     - metal-only ECO on release 1.2's final layout to GDS, layer comparison, sign-off of both ECO configurations
     - +43.2 (partition), sign-off; tag-test registers +495.8 to +352.6, flow
     - 0
     - +8.7 (partition), sign-off
     - -
     - 0
     - 1,902 (partition), no cell added or removed
   * - ``release_1_3``
     - both
     - fresh clone of commit 2439d5b: both releases to GDS, sign-off of all four configurations with the release bars, project checks of both
     - +9.9 (top), +43.2 (partition), sign-off, both releases
     - 0
     - +10.0 (top), +8.7 (partition), sign-off, both releases
     - 0
     - 0
     - 7,628 (top cells); 1,902 (partition), sign-off
   * - ``power_recovery_before``
     - both
     - measurement of release 1.3's sign-off power (TT, workload) by group, class of cell, SRAM access and cause; no layout run
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``power_recovery_layout``
     - both
     - release 1.4's main line to the tree stage (top) and to GDS (partition), three trials of the SRAM clock gates and two of the chain order
     - -36.1 (top, tree stage, after repair)
     - -110.1
     - +8.4 (top, tree stage)
     - -
     - -
     - 54,233 (top with partitions' footprints, tree stage); 1,893 (partition, final)
   * - ``drop_count_stall``
     - both
     - the 20-bit drop count from the RTL to GDS at both levels, the partition's die held, whole sign-off runs of all three configurations and the project's checks
     - +11.9 (top), +46.2 (partition), sign-off
     - 0
     - +9.9 (top), +8.7 (partition), sign-off
     - -
     - 0
     - 7,562 (top cells); 1,915 (partition), sign-off
   * - ``locked_drop_count``
     - both
     - RTL simulation: lock and bench checks of all three configurations, the four-state run, the long-stall run and the top's mutants with the locked testbench's 20-bit drop count
     - -
     - -
     - -
     - -
     - -
     - -

Each run has a record of its own in this folder, under the run's name.
