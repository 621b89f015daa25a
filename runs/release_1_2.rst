Release 1.2
===========

Release 1.2 is commit 89c28af. It adds spare islands and decap cells to both
levels of release 1.1 and keeps their function, outline and pins. The run
below decided it. It started from a fresh clone of 89c28af with an empty
``build/`` and ran::

    make signoff SIGNOFF_RUN_ARGS=--release SIGNOFF_JOBS=8 THREADS=4

in one piece, in 1 hour 55 minutes (02:41 to 04:37 UTC). It synthesized both levels,
built each to GDS with its ECO stage, checked the committed bump feed points
against the final mesh, ran the sign-off command with the release bars on the
partition and then on the top, and then the project's own checks (the spare
check among them), the hand-off views and their checks, the scan shift, the
four-state run and the long scrub runs. The final DEF of each level came out
byte for byte as in the runs before it from the same files, whose main
figures ``runs/signoff.csv`` holds.

Those whole runs were made on the way to this commit. The partition's whole
sign-off run with ``--record`` passed on its final layout. The top's passed on
the layout with two ``scan_clk`` delay cells at each partition pin, after
which flat timing missed scan-mode hold into the partitions (run record
Scan-mode hold into the partitions with the spares). Its final layout, with
one delay cell, was checked with the sign-off's slack, placement, routing and
power checks (``--record``) and every project check before the release run,
which is the first whole sign-off run of the top's final layout.

Sign-off
--------

``cnla_port``::

    PASS  record       17 of 17 items passed, 0 s
    figures: ... die_area_um2=3552.4 core_area_um2=3299.5 cell_area_um2=1902.3 wire_length_um=52289
      power_mw=1.2928 period_ns=0.8889 setup_slack_ns=0.04323 hold_slack_ns=0.00865 ...
    SIGNOFF PASS cnla_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

``cnla_top``::

    PASS  slack        42 of 42 items passed, 370 s
    PASS  drc          3 of 3 items passed, 2123 s
    PASS  mutants      2 of 2 items passed, 2327 s
            note: survivor 92 (control): rtl/top/top_scrub_step.sv:206 ...
            note: survivor 108 (control): rtl/top/top_scrub_step.sv:318 ...
    PASS  clocks       10 of 10 items passed, 2505 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    setup/func/SS | 0.009937 ns (at least 0), u_core.way[7].u_entry.u_macro/rd_out[107] to u_core.u_update.a4_row_sums[20]$_DFF_P_/D
    hold/scan/FF  | 0.010035 ns (at least 0), u_core.u_update.a6_n[3]$_DFF_P_/QN to u_core.u_update.a6_n[5]$_DFF_P_/SI
    port_skew/func/SS/core_clk | 0.021407 ns (at most 0.044445); 0 of 1172 port registers over
    drop/VDD | 1.4686 % (at most 2)
    drop/VSS | 1.5811 % (at most 2)
    figures: ... die_area_um2=85026 core_area_um2=83771 cell_area_um2=7627.8 wire_length_um=8.2822e+05
      power_mw=93.905 setup_slack_ns=0.009937 hold_slack_ns=0.010035 ...
    SIGNOFF PASS cnla_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's draw catches 30 of 30 mutants and 18 of 20 in control logic. The two
survivors are those that the verification plan, section Coverage and mutants,
lists with their reasons. The partition's static drop is 0.12% on VDD and
0.10% on VSS.

The deskew test ran in the sign-off's bench on the RTL and in its netlist
simulation on the synthesized and the final netlists of each level, each with
three random start states and one of all ones, 18 runs with the bench's seed
2 (eight sets of receive clocks each). Every run gave stamps at most 2 counts
apart, against the limit of 3. The RTL is unchanged since release 1.1, whose
``make sim-deskew`` over seeds 1 to 20 gave 2 counts at most, and that target
was not run again.

Project checks
--------------

Every project check passed::

    PASS: partition utilisation 58.2% (standard cells over the core of 3299.5 um2), target 58% within 1 point
    PASS: top utilisation 46.3% (top cells and SRAMs over the die less the partitions), target 46% within 1 point
    PASS: whole design SLVT 4.1% (6438) of 155634 cells (...), limit 32%
    PASS: flat func setup over all paths at SS: worst slack +9.9 ps, limit +0.0 ps, at u_core.u_update.a4_row_sums[20]$_DFF_P_/D
    PASS: flat func hold over all paths at FF: worst slack +8.6 ps, limit +0.0 ps, at u_port0/u_eb_array.g_entry[7].stored[105]$_DFF_P_/SI
    PASS: flat scan hold over all paths at FF: worst slack +8.6 ps, limit +0.0 ps, at u_port2/u_eb_array.g_entry[7].stored[105]$_DFF_P_/SI
    PASS: core_clk from the top's port at SS: insertion 509.4 ps over 9843 sinks, limit 595 ps, ...
    PASS: core_clk from the top's port at SS: skew 45.9 ps (463.5 to 509.4 ps), limit 100 ps, ...
    PASS: tc_gray arrival spread across the partitions' first stages at SS: 49.6 ps at bit 2, limit 250 ps
    PASS: the farthest row point lies 15.96 um from the centre of the nearest island (island 4), at (1.080, 57.240) um; bound 20 um over 208 rows in the core
    PASS: the farthest row point lies 28.89 um from the centre of the nearest island (island 18), at (1.080, 161.325) um; bound 30 um over 4197 rows in the spine
    spares: 9 passed, 0 failed
    spares: 9 passed, 0 failed
    checks: every target check passed
    SCAN PASS: 4 of 4 chains
    SCAN PASS: 36 of 36 chains
    xcheck: 563 probes (6861 bits) watched over 3599 core cycles, 1349083 samples, 0 unknown
    check_views: cnla_port: 24 passed, 0 failed
    check_views: cnla_top: 27 passed, 0 failed
    views-check: the views of both levels agree
    test=scrub,seed=21                  BENCH PASS   256.341 s
    test=backpressure,seed=22           BENCH PASS   397.408 s
    signoff: both levels and every project check passed

Flat timing of both levels passed in functional and scan mode at SS, TT and
FF, and the partition's views agreed with flat timing within the 6 ps
tolerance at every partition pin at each corner. Every receive clock's
insertion from the top's port was at most 253.0 ps with 13.4 ps of skew, and
the time count's Gray bus reached each partition within 193.8 ps with at most
43.9 ps of bit skew, at SS. The placed count by sign-off is 10,189 cells in
the partition and 58,960 of the top's own, 140,472 in all. The hand-off views
hold each level's spare list.

Spares and decap cells
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cnla_port``
     - ``cnla_top``
   * - Islands, spare cells
     - 8, 104 (1.02% of 10,189 placed)
     - 45, 585 (0.99% of 58,960 placed)
   * - Farthest row point from an island's centre
     - 15.96 um at (1.080, 57.240), limit 20 um
     - 28.89 um at (1.080, 161.325), limit 30 um
   * - Spare inputs tied, outputs connected, spares moved
     - 200 of 200, 0 of 88, 0 of 104
     - 1,125 of 1,125, 0 of 495, 0 of 585
   * - Decap cells, capacitance, row area
     - 2,121, 6.9 pF, 387 um²
     - 21,691, 88.0 pF, 4,772 um²
   * - Decap cells by size (x10, x6, x4, x2, x1)
     - 609, 385, 395, 424, 308
     - 10,479, 2,651, 3,152, 3,230, 2,179

``make checks-spares-fail`` ran on the partition's final files before the
release run: the check passed on the files as built and failed, with its own
FAIL line, on a spare moved one site, a spare left PLACED, an island taken
out, an input left open, an output joined to a design net and an island moved
into the MAC strip.

Cells by class
--------------

``make cell-growth`` counts each level's cells from synthesis through every
stage DEF. Placed excludes the decap cells and the fillers, and "taps aside"
is sign-off's count. The top grew from 28,904 synthesized cells to 58,960
placed. Timing repair at placement gives the largest share, 20,111 buffers,
rebuilt gates and tie cells. Most of them were already in place after the
timing-driven global placement, which added 35.6% of cell area for timing
and for the slew, load and fanout limits. The repairs after it inserted 4,137
buffers and removed 2,814. The clock tree stage then adds 3,026 port buffers,
one on every port, 931 clock tree cells and 4,888 hold pads, and the ECO
stage's repair rounds 2,600 more hold pads. The spares add 585.

``cnla_top``:

.. list-table::
   :header-rows: 1

   * - Class
     - Synthesis
     - Placement
     - Clock tree
     - ECO and final
     - Growth
   * - Synthesized logic
     - 20,991
     - 20,590
     - 20,344
     - 20,344
     - -647
   * - Flip-flops (scan flip-flops from the floorplan on)
     - 7,873
     - 7,873
     - 7,873
     - 7,873
     - 0
   * - Clock gates
     - 38
     - 38
     - 38
     - 38
     - 0
   * - Tie cells
     - 2
     - 115
     - 115
     - 115
     - +113
   * - Clock tree
     - 0
     - 0
     - 931
     - 931
     - +931
   * - Timing repair
     - 0
     - 20,111
     - 18,397
     - 18,560
     - +18,560
   * - Hold pads
     - 0
     - 0
     - 4,888
     - 7,488
     - +7,488
   * - Port buffers
     - 0
     - 3
     - 3,026
     - 3,026
     - +3,026
   * - Spares
     - 0
     - 585
     - 585
     - 585
     - +585
   * - Placed, taps aside
     - 28,904
     - 49,315
     - 56,197
     - 58,960
     - +30,056
   * - Taps and end caps
     - 0
     - 10,154
     - 10,154
     - 10,154
     - +10,154
   * - Decap cells (not placed cells)
     - 0
     - 0
     - 0
     - 21,691
     - +21,691

``cnla_port``:

.. list-table::
   :header-rows: 1

   * - Class
     - Synthesis
     - Placement
     - Clock tree
     - ECO and final
     - Growth
   * - Synthesized logic
     - 4,419
     - 4,418
     - 4,410
     - 4,410
     - -9
   * - Flip-flops
     - 3,207
     - 3,207
     - 3,207
     - 3,207
     - 0
   * - Clock gates
     - 38
     - 38
     - 38
     - 38
     - 0
   * - Tie cells
     - 2
     - 4
     - 4
     - 4
     - +2
   * - Clock tree
     - 0
     - 0
     - 217
     - 217
     - +217
   * - Timing repair
     - 0
     - 273
     - 266
     - 266
     - +266
   * - Hold pads
     - 0
     - 0
     - 1,434
     - 1,641
     - +1,641
   * - Port buffers
     - 0
     - 4
     - 302
     - 302
     - +302
   * - Spares
     - 0
     - 104
     - 104
     - 104
     - +104
   * - Placed, taps aside
     - 7,666
     - 8,048
     - 9,982
     - 10,189
     - +2,523
   * - Taps and end caps
     - 0
     - 626
     - 626
     - 626
     - +626
   * - Decap cells (not placed cells)
     - 0
     - 0
     - 0
     - 2,121
     - +2,121

Against release 1.1 the top has 7,488 hold pads where it had 5,849, and 18,560
repair cells where it had 20,581. The partition has 52 fewer hold pads and 5
more repair cells. The routed stage of the top missed hold by 2.5 ps and
setup by 21.4 ps on the router's extraction before the ECO stage's rounds,
which then added the hold pads.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Top setup / hold slack
     - +9.7 / +7.7 ps
     - +9.9 / +10.0 ps
   * - Partition setup / hold slack
     - +43.6 / +8.3 ps
     - +43.2 / +8.7 ps
   * - Flat hold at FF, both modes
     - +7.7 ps
     - +8.6 ps
   * - Placed cells, partition / top
     - 10,133 / 58,872
     - 10,189 / 58,960
   * - Utilisation, partition / top
     - 57.9% / 46.2%
     - 58.2% / 46.3%
   * - ``core_clk`` insertion / skew at SS
     - 565.3 / 54.0 ps
     - 509.4 / 45.9 ps
   * - Static IR drop, partition / top
     - 0.15% / 1.59%
     - 0.12% / 1.58%
   * - Power on the workload, top
     - 94.6 mW
     - 93.9 mW (SRAMs estimated)

Not run or not judged here: dynamic drop, on which the decap amount rests
alone; netlist simulation with cell delays; the DRC deck outside the windows
that it drew (36 of the partition's 42 and 174 of the top's 870); and
chip-level scan-mode timing beyond the project's flat timing. The SRAM power,
the IR drop and the paths through the SRAMs rest on the typical-only SRAM view
and are estimates.
