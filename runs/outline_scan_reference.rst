Outline at 46% and the scan clock at the top
============================================

Release 1.0 left two of the project's checks open: the top's utilisation at
44.9% against 46% within a point, and flat scan-mode hold at FF at -4.8 ps.
These runs closed both. Each rebuilt the top from the release's synthesized
netlists at four threads, and each was judged by sign-off's slack check
(``signoff run --only slack``) and the project's checks on its output. The
partition's layout and views stayed byte for byte those of release 1.0.

Flat scan-mode hold at FF
-------------------------

The aim of the port registers had moved the top's registers about 55 ps later
in scan mode, and the partitions' event outputs reached the arbiter too soon.
A second delay cell on each partition's ``scan_clk`` pin fixed this at the
clock tree stage before, but moved every later stage and cost 3.9 ps of
functional setup. The cell now goes in at the ECO stage, after the timing
rounds, and only its nets are routed again. ``scan_clk`` reaches no
functional register, so functional timing stayed as it was to the tenth of a
picosecond::

    before: FAIL: flat scan hold scan_clk at FF: worst slack -4.8 ps, TNS -6.7 ps over 4 endpoints
    after:  PASS: flat scan hold scan_clk at FF: worst slack +6.4 ps, TNS 0.0 ps over 0 endpoints

Sign-off's slack check on this layout gave +3.1 ps of setup and +2.8 ps of
hold, as on release 1.0 (commit 1d15707).

Outline
-------

The release outline was sized with a growth of 54% over synthesis, and the
routed top grew 46.3%. The outline that 46.3% gives, 293.76 x 289.44 um, had
missed sign-off by 4.5 ps of setup on ``evt_valid`` into the arbiter and by
18.6 ps of scan-mode hold at ``mac5_tready`` (run record Port registers aimed
in the clock tree). Both misses had a cause in the layout's own timing:

- Sign-off's extraction reads the long ``core_clk`` branches to the
  partitions slower than the router's, and ``evt_valid`` into
  ``a1_event[43]`` had 6.7 ps in the flow against 3.1 ps in sign-off. The
  launch clock at ``u_port4/core_clk`` arrived at 380.5 ps in the flow and
  387.5 ps in sign-off.
- For an output's minimum, the router's timing takes the late clock arrival
  at the reference register, and sign-off the early one. At SS they were
  691.5 and 604.1 ps apart on one register, so the flow read ``mac5_tready``
  77 ps short in scan mode while sign-off passed it by 2.8 ps. This figure
  also undid the ECO's rounds when they were given a setup margin.

The layout constraints now ask 80 ps less of the scan-mode minimum on
``mac_tready`` and the partitions' scan outputs, and the top's ECO keeps 6 ps
of setup in hand. With the outline of 289.44 um (run B), sign-off's setup
passed at +9.7 ps, and scan-mode hold failed::

    fail output_hold/scan/SS: -0.020336 ns (at least 0), u_port6/mac_tready to
      mac6_tready; 8 of 687 endpoints miss, by 0.1584 ns in all

Now the flow read the miss too (-38.2 ps at SS), but its hold repair could
not mend it: ``mac_tready`` had 27.6 ps of functional setup at SS, and the
path already held 140 ps of hold pads. The scan-mode minimum counts from the
mean ``scan_clk`` arrival at the top's registers, and the top's registers take
``scan_clk`` through the core clock mux. The tree builder had balanced the
mux's scan input with the partitions' ``scan_clk`` pins at the far ends of
the rows, so the mux saw ``scan_clk`` 212.8 ps after the port at SS and
every top register about 150 ps later than it needed to. On the smaller
outline the core tree grew by a level, and the reference moved 40 ps later
again.

A run at 293.76 x 291.60 um (a growth of 50%) stopped at global routing with
an overflow of 1 on M6 over the SRAM band at (150.5, 108.3) um. It was not
carried further.

Run C takes the outline of 289.44 um and feeds the mux's scan input from the
root buffer of the ``scan_clk`` tree, and the leaf buffer that fed it is
removed. The partitions' pins keep their tree and both delay cells, so their
registers now see ``scan_clk`` later than the top's, and every path across the
boundary in scan mode gains hold from the partition to the top.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Run A (ECO delay cell)
     - Run B (289.44 um)
     - Run C (289.44 um, mux at the root)
   * - Die
     - 293.76 x 293.76 um, 86,295 um²
     - same
     - 293.76 x 289.44 um, 85,026 um²
     - 293.76 x 289.44 um, 85,026 um²
   * - Top utilisation (project check)
     - 44.9%
     - 44.9%
     - not run
     - 46.2%
   * - Sign-off setup / hold
     - +3.1 / +2.8 ps
     - +3.1 / +2.8 ps
     - +9.7 / -20.3 ps
     - +9.7 / +7.7 ps
   * - Flat scan hold at SS / TT / FF
     - +30.4 / +16.5 / -4.8 ps
     - +30.4 / +16.5 / +6.4 ps
     - not run
     - +19.2 / +14.9 / +7.7 ps
   * - Flat functional setup at SS
     - +2.4 ps
     - +2.4 ps
     - not run
     - +9.0 ps
   * - ``scan_clk`` at the mux's scan input, SS (flow)
     - 212.8 ps
     - 212.8 ps
     - not taken
     - 72.1 ps
   * - ``scan_clk`` at the partitions' pins, SS (flow)
     - 296.6 to 356.1 ps (hand-off, sign-off's extraction)
     - 372.0 to 439.8 ps
     - not taken
     - 366.4 to 416.7 ps
   * - ``scan_clk`` mean at the top's registers, SS (flow)
     - 650.9 ps
     - 650.9 ps
     - not taken
     - 535.2 ps
   * - Top cells (project check)
     - not taken
     - 66,927, 7,713.1 um²
     - not taken
     - 69,026, 7,868.4 um²

The project's checks on run C passed in full: flat timing in both modes at SS,
TT and FF, the views against flat timing, the partition's clocks and Gray
buses, the SLVT share (9.4% at the top, 4.2% over the whole design) and both
utilisations (57.9% and 46.2%). The layouts of run C are those of commit
3a04fce.

Whole sign-off runs
-------------------

On commit 3a04fce a whole sign-off run of each level with ``--record``, from a
clean checkout beside the build of run C, renewed ``runs/signoff.csv``::

    PASS  slack        42 of 42 items passed, 649 s
    PASS  clocks       10 of 10 items passed, 3312 s
    port_skew/func/SS/core_clk | 0.027488 ns (at most 0.044445); 0 of 1171 port registers over
    drop/VDD | 1.4276 % (at most 2)
    drop/VSS | 1.5884 % (at most 2)
    figures: ... die_area_um2=85026 core_area_um2=83771 cell_area_um2=7572.3 ...
      setup_slack_ns=0.009721 hold_slack_ns=0.007666
    SIGNOFF PASS cnla_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's cell area rose 2.2% over release 1.0's recorded figure, more than
the 2% that the record check allows, so a release run needed the new record.
The partition's run gave its figures of release 1.0 again, so its rows of the
file did not change::

    figures: ... die_area_um2=3552.4 core_area_um2=3299.5 cell_area_um2=1892.6 ...
      setup_slack_ns=0.043633 hold_slack_ns=0.008263
    SIGNOFF PASS cnla_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Other checks and what was not run
---------------------------------

On the same layouts the scan shift passed through all 36 chains of the routed
top and the 4 of the partition (``make scan-sim``), and the four-state run saw
no unknown (563 probes over 3,599 core cycles, ``make sim-4state``).
``make views`` wrote the hand-off set of the new layouts, and its checks
passed (24 and 27 checks). The long scrub runs passed (255.9 s and
460.3 s of run time). ``make signoff SIGNOFF_RUN_ARGS=--release`` ran from a fresh clone of commit
204b83e, whose layout files are those of 3a04fce, with an empty ``build/``.
It rebuilt both levels to GDS and gave, with the release bars::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cnla_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS cnla_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

with the figures of the whole runs above (top setup +9.7 ps, hold +7.7 ps).
That run was stopped while its project checks ran. The release run that
followed, from a fresh clone of commit bd9db30, is held in the run record
Release 1.1.
