Release 1.1
===========

Release 1.1 is commit bd9db30. It carries the layouts of commit 3a04fce,
which closed the two checks that release 1.0 left open (run record Outline at
46% and the scan clock at the top). The run below decided it. It started from
a fresh clone of bd9db30 with an empty ``build/`` and ran::

    make signoff SIGNOFF_RUN_ARGS=--release SIGNOFF_JOBS=8 THREADS=4

in one piece, in 2 hours (17:17 to 19:18 UTC). It synthesized both levels, built
each to GDS with its ECO stage, checked the committed bump feed points against
the final mesh, ran the sign-off command with the release bars on the
partition and then on the top, and then the project's own checks, the
hand-off views and their checks, the scan shift, the four-state run and the
long scrub runs. The release bars compare the run's main figures with
``runs/signoff.csv``, which the whole runs of commit 3a04fce had written. The
final DEF of each level came out byte for byte as in those runs.

An earlier run of the same command, from a fresh clone of commit 204b83e with
the same layout files, gave SIGNOFF PASS at both levels with the release bars
but was stopped while its project checks ran, so it decided nothing.

Sign-off
--------

``cnla_port``::

    PASS  mutants      2 of 2 items passed, 890 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... die_area_um2=3552.4 core_area_um2=3299.5 cell_area_um2=1892.6 ...
      power_mw=1.3055 period_ns=0.8889 setup_slack_ns=0.043633 hold_slack_ns=0.008263
    SIGNOFF PASS cnla_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

``cnla_top``::

    PASS  slack        42 of 42 items passed, 423 s
    PASS  mutants      2 of 2 items passed, 2167 s
            note: survivor 92 (control): rtl/top/top_scrub_step.sv:206 ...
            note: survivor 108 (control): rtl/top/top_scrub_step.sv:318 ...
    PASS  clocks       10 of 10 items passed, 2988 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    setup/func/SS | 0.009721 ns (at least 0), u_port4/evt_valid to u_core.u_arbiter.a1_event[21]$_DFF_P_/D
    hold/scan/FF  | 0.007666 ns (at least 0), ...stage1_data[398]$_DFF_P_/QN to ...stage1_data[288]$_DFF_P_/SI
    port_skew/func/SS/core_clk | 0.027488 ns (at most 0.044445); 0 of 1171 port registers over
    drop/VDD | 1.4276 % (at most 2)
    drop/VSS | 1.5884 % (at most 2)
    figures: ... die_area_um2=85026 core_area_um2=83771 cell_area_um2=7572.3 ...
      power_mw=94.636 setup_slack_ns=0.009721 hold_slack_ns=0.007666
    SIGNOFF PASS cnla_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's draw catches 30 of 30 mutants and 18 of 20 in control logic. The two
survivors are those that the verification plan, section Coverage and mutants,
lists with their reasons.

The deskew test ran in the sign-off's bench on the RTL and in its netlist
simulation on the synthesized and the routed netlists of the top, each with
three random start states and one of all ones. Each of those nine runs drives
eight sets of receive clocks (one at -100 and +100 ppm on alternate ports, the
others at random offsets within 100 ppm) with five packets each, at random
phase. The partition's sign-off ran the same nine runs with its own netlists. The
worst stamp difference over all 18 runs was 2 counts, against the limit of 3.
All of these runs use the bench's seed 2, which draws the clock offsets and
phases. ``make sim-deskew`` then ran the deskew test on the RTL with seeds 1
to 20 from the same commit, and each gave 2 counts at most (160 clock sets of
five packets).

Project checks
--------------

Every project check passed::

    PASS: partition utilisation 57.9% (standard cells over the core of 3299.5 um2), target 58% within 1 point
    PASS: top utilisation 46.2% (top cells and SRAMs over the die less the partitions), target 46% within 1 point
    PASS: whole design SLVT 4.2% (6494) of 155098 cells (...), limit 32%
    PASS: flat func setup over all paths at SS: worst slack +9.0 ps, limit +0.0 ps, at u_core.u_arbiter.a1_event[21]$_DFF_P_/D
    PASS: flat func hold over all paths at FF: worst slack +7.7 ps, limit +0.0 ps, at u_core.u_feedthrough.stage1_data[288]$_DFF_P_/SI
    PASS: flat scan hold over all paths at FF: worst slack +7.7 ps, limit +0.0 ps, at u_core.u_feedthrough.stage1_data[288]$_DFF_P_/SI
    PASS: core_clk from the top's port at SS: insertion 565.3 ps over 9843 sinks, limit 595 ps, ...
    PASS: core_clk from the top's port at SS: skew 54.0 ps (511.3 to 565.3 ps), limit 100 ps, ...
    PASS: tc_gray arrival spread across the partitions' first stages at SS: 52.8 ps at bit 14, limit 250 ps
    checks: every target check passed
    SCAN PASS: 4 of 4 chains
    SCAN PASS: 36 of 36 chains
    xcheck: 563 probes (6861 bits) watched over 3599 core cycles, 1349083 samples, 0 unknown
    check_views: cnla_port: 24 passed, 0 failed
    check_views: cnla_top: 27 passed, 0 failed
    views-check: the views of both levels agree
    test=scrub,seed=21                  BENCH PASS   265.086 s
    test=backpressure,seed=22           BENCH PASS   416.373 s
    signoff: both levels and every project check passed

Flat timing of both levels passed in functional mode at SS, TT and FF (64
checks each) and in scan mode at SS, TT and FF (5 each). The partition's views
agreed with flat timing within the 6 ps tolerance at every partition pin at
each corner. Every receive clock's insertion from the top's port was at most
254.3 ps with 13.7 ps of skew, and the time count's Gray bus reached each
partition within 189.0 ps with at most 53.7 ps of bit skew, at SS. The
partitions' origins in the final DEF leave channels of 9.936 um between them.
The placed count by sign-off is 10,133 cells in the partition and 58,872 of
the top's own, 139,936 in all.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cnla_port``
     - ``cnla_top``
   * - Setup slack, worst of all modes and corners
     - +43.6 ps
     - +9.7 ps
   * - Hold slack, worst of all modes and corners
     - +8.3 ps
     - +7.7 ps
   * - Die
     - 60.912 x 58.32 um, 3,552.4 um²
     - 293.76 x 289.44 um, 85,026 um²
   * - Utilisation (project check)
     - 57.9%
     - 46.2%
   * - Cells synthesized / placed
     - 7,666 / 10,133
     - 28,904 / 58,872
   * - Power on the workload
     - 1.31 mW
     - 94.6 mW (SRAMs estimated)
   * - Static IR drop
     - 0.15%
     - 1.59%

Release 1.0 against 1.1, for the top:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Setup / hold slack
     - +3.1 / +2.8 ps
     - +9.7 / +7.7 ps
   * - Die
     - 86,294.9 um²
     - 85,026 um²
   * - Utilisation
     - 44.9% (failed)
     - 46.2%
   * - Flat scan-mode hold at FF
     - -4.8 ps (failed)
     - +7.7 ps
   * - Static IR drop
     - 1.33%
     - 1.59%

Not run or not judged here: netlist simulation with cell delays (sign-off's
netlist simulation has none), the DRC deck outside the windows that it drew
(36 of the partition's 42 and 174 of the top's 870), and chip-level scan-mode
timing across the partitions' boundary beyond the project's flat timing. The
SRAM power, the IR drop and the paths through the SRAMs rest on the
typical-only SRAM view and are estimates.
