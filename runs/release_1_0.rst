Release 1.0
===========

Release 1.0 is commit e1b3d48. The run below decided it. It started from a
fresh clone of that commit with an empty ``build/`` and ran::

    make signoff SIGNOFF_RUN_ARGS=--release SIGNOFF_JOBS=11 THREADS=4

in one piece. It synthesized both levels, built each to GDS with its ECO
stage, checked the committed bump feed points against the final mesh, ran the
sign-off command with the release bars on the partition and then on the top,
and then the project's own checks, the hand-off views and their checks, the
scan shift, the four-state run and the long scrub runs. The release bars
compare the run's main figures with ``runs/signoff.csv``, which the whole runs
of the same layouts had written (run record Port registers aimed in the top's
clock tree). The layouts came out as those runs had them.

Sign-off
--------

``cnla_port``::

    PASS  mutants      2 of 2 items passed, 518 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... setup_slack_ns=0.043633 hold_slack_ns=0.008263 ...
    SIGNOFF PASS cnla_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

``cnla_top``::

    PASS  slack        42 of 42 items passed, 336 s
    PASS  mutants      2 of 2 items passed, 1318 s
            note: survivor 92 (control): rtl/top/top_scrub_step.sv:206 ...
            note: survivor 108 (control): rtl/top/top_scrub_step.sv:318 ...
    PASS  clocks       10 of 10 items passed, 2586 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... setup_slack_ns=0.003054 hold_slack_ns=0.002835 ...
    SIGNOFF PASS cnla_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's draw catches 30 of 30 mutants and 18 of 20 in control logic. The two
survivors are those that the verification plan, section Coverage and mutants,
lists with their reasons.

Project checks
--------------

Every project check passed but two, which stand in ``signoff/pending``::

    FAIL: top utilisation 44.9% (top cells and SRAMs over the die less the
      partitions), target 46% within 1 point
    FAIL: flat scan hold scan_clk at FF: worst slack -4.8 ps, TNS -6.7 ps over
      4 endpoints, limit +0.0 ps, at u_core.u_arbiter.a1_event[57]$_DFF_P_/D

Flat timing of both levels passed in functional mode at SS, TT and FF (64
checks each), and in scan mode at SS and TT. The partition's views agreed with
flat timing within the 6 ps tolerance at every partition pin. Insertion and
skew of every clock, the time count's Gray bus and its arrival spread (38.9 ps
at SS), the SLVT share (4.5% of 152,991 cells) and the partition's utilisation
(57.9%) passed. The scan shift passed 4 of 4
chains of the routed partition and 36 of 36 of the routed top, and the
four-state run watched 563 probes over 3,599 core cycles with no unknown. The
hand-off views were written and their checks passed (24 for the partition, 27
for the top). The long scrub runs passed: ``scrub`` (TB9 to TB13,
216 s of CPU time) and ``backpressure`` (cases A and B of SC1 and TB5, 398 s).
The run ended as it must with two project checks open::

    signoff: a sign-off run or a project check failed

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cnla_port``
     - ``cnla_top``
   * - Setup slack, worst of all modes and corners
     - +43.6 ps
     - +3.1 ps
   * - Hold slack, worst of all modes and corners
     - +8.3 ps
     - +2.8 ps
   * - Die
     - 60.912 x 58.32 um, 3,552.4 um²
     - 293.76 x 293.76 um, 86,294.9 um²
   * - Cells synthesized / placed
     - 7,666 / 10,133
     - 28,904 / 56,645
   * - Power on the workload
     - 1.31 mW
     - 93.8 mW (SRAMs estimated)
   * - Static IR drop
     - 0.15%
     - 1.33%

Not run or not judged here: netlist simulation with cell delays (sign-off's
netlist simulation has none), the DRC deck on 6 of the partition's 42 windows
(the deck ran on 36), and the chip-level scan-mode timing across the
partitions' boundary beyond the project's flat timing.
