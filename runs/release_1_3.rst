Release 1.3
===========

Release 1.3 is commit 2439d5b. Its partition is release 1.2's final
partition with the service-tag change made as a metal-only ECO, and its top
is release 1.2's top with the changed partition in its eight places (run
record Service-tag ECO of the partition). The run below decided it. It
started from a fresh clone of 2439d5b with an empty ``build/`` and ran::

    make signoff SIGNOFF_RUN_ARGS=--release SIGNOFF_JOBS=8 THREADS=4

in one piece, in 3 hours 30 minutes (10:00 to 13:30 UTC). It synthesized both levels
of release 1.2, built each to GDS with its ECO stage, then applied the
service-tag patches to a copy, resynthesized the patched partition, made the
change on release 1.2's final partition database, wrote its views and the
top's merged GDS, and compared the two partition GDS files layer by layer.
It checked the committed bump feed points against the final mesh, ran the
sign-off command with the release bars on ``cnla_port``, ``cnla_top``,
``cnla_port_service_tag`` and ``cnla_top_service_tag``, one after the other,
and then the project's checks of both releases, the hand-off views of both
and their checks, the scan shifts, the four-state runs, the long scrub runs
and the proof of the patched netlist.

An earlier start of the same command, from a clone outside the project's
usual folder, was stopped during the top's sign-off, because the sign-off
could not find the locked limits from there and reported the lock check as
not applicable. Its partition run had passed every other check. The run
here compared the lock in each of the four configurations.

Sign-off
--------

Every configuration gave SIGNOFF PASS, and each ``record`` check found the
run's figures equal to the rows of ``runs/signoff.csv``, which the run left
unchanged::

    SIGNOFF PASS cnla_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS cnla_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS cnla_port_service_tag: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS cnla_top_service_tag: 31 passed; not applicable: antenna, rebuilt, faults

``cnla_port_service_tag``::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       9 of 9 items passed, 42 s
    PASS  slack        36 of 36 items passed, 47 s
    PASS  equiv        5 of 5 items passed, 48 s
    PASS  rtl          5 of 5 items passed, 302 s
    PASS  bench        16 of 16 items passed, 750 s
    PASS  drc          3 of 3 items passed, 782 s
    PASS  gatesim      22 of 22 items passed, 841 s
    PASS  mutants      2 of 2 items passed, 930 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... synth_cells=7688 die_area_um2=3552.4 cell_area_um2=1902.3 wire_length_um=52780
      power_mw=1.2987 period_ns=0.8889 setup_slack_ns=0.04323 hold_slack_ns=0.00865 timed_endpoints=16148

``cnla_top_service_tag``::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 226 s
    PASS  frozen       7 of 7 items passed, 264 s
    PASS  slack        42 of 42 items passed, 549 s
    PASS  bench        24 of 24 items passed, 899 s
    PASS  power        11 of 11 items passed, 1067 s
            note: each cnla_port counts with the 1.299 mW of its own run
    PASS  ir           2 of 2 items passed, 1294 s
    PASS  drc          3 of 3 items passed, 2023 s
    PASS  mutants      2 of 2 items passed, 2176 s
    PASS  clocks       10 of 10 items passed, 2808 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... synth_cells=28904 die_area_um2=85026 cell_area_um2=7627.8 wire_length_um=8.2822e+05
      power_mw=93.953 period_ns=0.8889 setup_slack_ns=0.009937 ...

Release 1.2's two runs gave the figures of its own release run (run record
Release 1.2): partition setup +43.2 ps and hold +8.7 ps, top setup +9.9 ps
and hold +10.0 ps, 93.9 mW. The top's draw of both releases catches 30 of 30
mutants and 18 of 20 in control logic, with the survivors 92 and 108 that
the verification plan, section Coverage and mutants, gives reasons for. The
partition's draw caught every mutant in both releases.

The bench of each service-tag configuration ran the service-tag test and the
deskew run with a service-tagged packet on the patched RTL and on the
synthesized and final netlists (three random start states and one of all
ones), beside release 1.2's runs, and every run passed. The deskew figure
that each configuration records is 2 counts, against the limit of 3.

Project checks
--------------

Every project check passed on both releases' layouts. Release 1.3's own,
where the two FAIL lines are those that ``make checks-spares-eco-fail``
expects from the spare check on a used list that lacks one spare, and the
proof of the patched netlist against the patched RTL (``make
equiv-patch-eco``) passed as well::

PASS: partition utilisation 58.2% (standard cells over the core of 3299.5 um2), target 58% within 1 point
    PASS: top utilisation 46.3% (top cells and SRAMs over the die less the partitions), target 46% within 1 point
    PASS: flat func setup over all paths at SS: worst slack +9.9 ps, limit +0.0 ps, at u_core.u_update.a4_row_sums[20]$_DFF_P_/D
    PASS: flat func hold over all paths at FF: worst slack +8.6 ps, limit +0.0 ps, at u_port2/u_eb_array.g_entry[7].stored[105]$_DFF_P_/SI
    PASS: flat scan hold over all paths at FF: worst slack +8.6 ps, limit +0.0 ps, at u_port5/u_eb_array.g_entry[7].stored[105]$_DFF_P_/SI
    PASS: core_clk from the top's port at SS: insertion 509.4 ps over 9843 sinks, limit 595 ps, ...
    PASS: core_clk from the top's port at SS: skew 45.9 ps (463.5 to 509.4 ps), limit 100 ps, ...
    PASS: tc_gray arrival spread across the partitions' first stages at SS: 49.6 ps at bit 2, limit 250 ps
    PASS: each of the 13 used spares is connected as the used list says: 0 of 50 pins not, 0 listed spares not in the place list
    spares: 10 passed, 0 failed
    spares: 9 passed, 0 failed
    checks: every target check passed
    checks-spares-eco-fail: the used list without spare_6_nand2
    FAIL: every input of the spare gates, flops and clock gates is tied to its island's tie cell: 2 of 165 inputs not
    FAIL: no spare output drives a net: 1 of 76 outputs connected
    SCAN PASS: 4 of 4 chains
    SCAN PASS: 36 of 36 chains
    xcheck: 563 probes (6861 bits) watched over 3599 core cycles, 1349083 samples, 0 unknown
    check_views: cnla_port: 24 passed, 0 failed
    check_views: cnla_top: 27 passed, 0 failed
    views-check-eco: release 1.3's views of both levels agree

Release 1.2's checks gave the figures of its release run again: flat
functional setup +9.9 ps at SS and hold +8.6 ps at FF in both modes,
``core_clk`` 509.4 ps of insertion and 45.9 ps of skew, ``tc_gray`` spread
49.6 ps, spare checks 9 and 9 passed, 4 of 4 and 36 of 36 chains shifted,
563 probes with 0 unknown, views 24 and 27 passed, and both long scrub runs
passed.

The change
----------

The ECO's stages gave the figures of its run record: the tag test's one root ``_05192_``, 13 spare cells
used (the NAND2, OAI22, NOR2 and AOI22 of islands 4, 5 and 6, and island 5's
INVx4), 30 nets rerouted, and no cell added, removed or moved::

    compare: M2                 20/0      54592 ->    54806 shapes,    221 added,     17 removed, changed
    compare: V1                 21/0     423088 ->   423101 shapes,     36 added,     23 removed, changed
    compare: V2                 25/0      51755 ->    52160 shapes,    423 added,     18 removed, changed
    compare: M3                 30/0      27229 ->    27433 shapes,    208 added,      4 removed, changed
    compare: 4 of 30 layers changed: M2 V1 V2 M3

The 52 tag-test registers, by the flow's own extraction, before and after:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Worst setup slack at SS
     - +495.8 ps
     - +352.6 ps (``u_parser.source_fold[27]``)
   * - Worst hold slack at FF
     - +53.0 ps
     - +53.0 ps (``u_parser.destination_fold[28]``)
   * - Partition setup / hold, sign-off
     - +43.2 / +8.7 ps
     - +43.2 / +8.7 ps
   * - Top setup / hold, sign-off
     - +9.9 / +10.0 ps
     - +9.9 / +10.0 ps
   * - Partition wire length, sign-off
     - 52,289 um
     - 52,780 um
   * - Partition / top power, sign-off
     - 1.2928 / 93.9 mW
     - 1.2987 / 93.95 mW (SRAMs estimated)

Top views after the release run
-------------------------------

The release run's hand-off of 1.3 took the top's Liberty views from release
1.2, on the reading that the change leaves the top's arcs as they were. A
comparison of each table of those views with views written around the
changed partition's, on the release run's build, showed otherwise: the
setup and hold arcs of ``macN_tdata`` at the top's ports follow the
partition's own, since the top's view adds its wires to them.

.. list-table::
   :header-rows: 1

   * - Corner
     - Tables that move by more than 0.5 ps
     - Setup, most tightened
     - Hold, most tightened / eased
   * - SS
     - 910 (486 arcs of 248 ports)
     - +9.13 ps (``mac5_tdata[227]``)
     - +0.23 / -8.31 ps
   * - TT
     - 480 (280 arcs of 152 ports)
     - +6.05 ps
     - +0.16 / -5.46 ps
   * - FF
     - 328 (176 arcs of 88 ports)
     - +4.32 ps
     - +0.14 / -3.95 ps

Every such port is a ``macN_tdata`` bit. The clock-tree arcs move by
0.14 ps at most, so the top's clock latencies stand. The partition's views,
the sign-off runs and the flat timing do not use the top's Liberty, so the
sign-off verdicts stand. ``make views`` now writes the top's Liberty views
around the changed partition, one corner a session, into release 1.3's
hand-off folder. Run on the release run's build, it redid only those three
views and the folder, and ``make views-check-eco`` passed (24 and 27 checks).
The release run's folder of commit 2439d5b should not be handed on with its
top Liberty files.

Not run or not judged here: dynamic drop; netlist simulation with cell
delays; the DRC deck outside the windows that it drew (36 of the partition's
42 and 174 of the top's 870); ``make sim-deskew`` over 20 seeds, which last
ran on release 1.1's RTL. The SRAM power, the IR drop and the paths through
the SRAMs rest on the typical-only SRAM view and are estimates.
