Drop count under a long stall, and the top's retimed registers
==============================================================

The partition's drop count was 16 bits and saturated at 65,535. The interface
lets ``exp_tready`` stay low for up to 2^20 ``core_clk`` cycles, in which a
busy port drops up to 366,629 events (specification, section Drop count), so
a legal stall could leave a port's drop total short with nothing to show it.
The count is now 20 bits, carried in event bits [79:64] and [107:104], from
the write side through the buffer entries to the top's drop-total adder
(commit 43c1320). The top's configuration listed the whole histogram as
retimed, which took its SRAM controls and records out of the register-by-
register comparison with the RTL. The entry now names the eleven registers
that synthesis re-encodes, and ``make signoff`` proves the synthesized top
equal to the RTL. Both levels were then laid out again and signed off in one
working build, at 4 threads for the flow.

Tests before and after
----------------------

Each new test was run on the RTL of commit 8d8ddf5 (16-bit count) in a copy
of the tree with only ``rtl/`` taken from that commit, and on 43c1320:

=================================== ============================== ==============
Test                                RTL of 8d8ddf5                 RTL of 43c1320
=================================== ============================== ==============
partition unit bench, 65,635 drops  carried 65,535, FAIL           65,635, pass
partition unit bench, 1,048,676     carried 65,535, FAIL           1,048,575, pass
top core bench, wide counts         port 3 total 66,738 against    1,180,850, pass
                                    1,180,850, FAIL
``make sim-drop-stall``, port 3     event and total 65,535, FAIL   65,635, pass
=================================== ============================== ==============

The long-stall run held ``exp_tready`` low for 190,347 cycles::

   drop stall: drop total of port 3 is 65635
   drop stall: PASS, 30 checks, port 3 carried and totalled 65635 drops

The locked bench's reference model still counts drops in 16 bits, so the
long-stall run has its own export receiver, and the locked four-state
probes on the write side's count watch its lower 16 bits (row
``xcheck-drops`` of ``signoff/pending``).

Retimed registers
-----------------

Sign-off's ``rtl`` check ran on the placed top with no ``[[retimed]]`` entry
and then with the narrowed one, each from a configuration written for the
trial (``--only rtl``)::

   FAIL  rtl  5 of 6 items passed
     fail registers: 11 of 8072 registers' next states differ from the RTL:
       u_core.u_histogram.hist_enable[0], u_core.u_histogram.hist_enable[1],
       u_core.u_histogram.readout_id[3], ... and 6 more
   PASS  rtl  7 of 7 items passed
     note: not a full proof: 93 of 28778 compare points rest on 20000 random cycles

The eleven are ``readout_id`` of A2 to A7, ``a9_id``, ``hist_enable[1:0]``
and ``hist_write[1:0]`` of ``top_histogram``. A trial that also listed
``readout_id[8]`` stopped, since that name matches no register of the RTL,
and one that left out ``u_readout.a1_readout_id``, which the earlier entry
named, passed as well. The 93 points that rest on random runs lie in the
update pipeline and the export slots, outside the entry. ``make equiv-top``
proved the synthesized top, partitions included, equal to the RTL in about
10 s (``tools/logs/equiv_top.txt`` holds the verdict lines).

Layout
------

The first layout derived the partition's die from its synthesized area,
1,435.0 um² with 233.8 um² for the scan swap, which gave 62.208 × 58.320 um
(3,628 um²), over the goal of 3,580 um². Its sign-off read 1.3946 mW on the
workload against the goal of 1.312 mW. The flow now holds release 1.2's
60.912 × 58.320 um:

=============================== ================ ================
Partition                       62.208 um wide   60.912 um wide
=============================== ================ ================
die                             3,628 um²        3,552 um²
utilization                     58.0%            58.6%
workload power                  1.3946 mW        1.2679 mW
setup / hold (sign-off)         +47.4 / +8.2 ps  +46.2 / +8.7 ps
decap placed                    9.4 pF           9.0 pF
=============================== ================ ================

Half of each free gap holds 9.1 pF at the held die, and the flow places
9.0 pF against the 94.2 pF that the rising edge with every gate open asks
for. The top's tree stage asks for 157.3 pF, which the flow places within
30 um of the points.

Sign-off
--------

Whole runs of the three configurations, one after the other, with
``--record``::

   SIGNOFF PASS cnla_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cnla_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
   SIGNOFF PASS cnla_top_ir: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=============================== ============ ============
Figure                          cnla_port    cnla_top
=============================== ============ ============
setup slack at SS               +46.2 ps     +11.9 ps
hold slack                      +8.7 ps      +9.9 ps
workload power                  1.2679 mW    63.119 mW
wire length                     57,661 um    861,540 um
synthesized cells               7,820        28,880
mutants, all / control          30/30, 20/20 29/30, 18/20
=============================== ============ ============

The top's static drop was 1.24% on VDD and 1.60% on VSS with the SRAMs'
own view, and ``cnla_top_ir``, with 1.5 mW added to every SRAM (90.119 mW),
read 1.35% and 1.61% (limit 2%). The partition dropped 0.14% and 0.11%.

The top's new survivor, mutant 29, inverts port 5's drop-total update. The
core bench and the long-stall run catch it (verification plan, section
Coverage and mutants).

``make checks`` passed on these layouts but for the partition's views at
three pins: at SS ``evt_pop`` setup, ``mac_tvalid`` setup and ``mac_tready``
hold read 6.8, 6.7 and 6.9 ps less slack with the view than flat, and at FF
``mac_tready`` hold 7.8 ps less, against a tolerance of 6 ps. TT passed, and
no pin was more optimistic with the view than 2.4 ps (row ``checks-view``).
Utilization came to 58.6% and 46.1%, ``core_clk`` insertion to 560.0 ps and
its skew over both levels, SRAM pins counted, to 74.2 ps at SS. By the flat
check's latencies the SRAM clock pins came 19.0 ps ahead of the top
registers' mean at SS (485.8 to 523.1 ps against 525.6 ps) and 12.4 ps at
FF. The scan shift passed on 36 of 36 and 4 of 4 chains, the four-state run
watched 563 probes with none unknown, and ``make views`` passed on both
levels.

Release flow from a fresh clone
-------------------------------

A fresh clone of commit c03be45, with an empty ``build/``, then ran::

    make signoff SIGNOFF_RUN_ARGS=--release SIGNOFF_JOBS=11 THREADS=4

It synthesized both levels, built each to GDS, whose final DEFs and the top's
GDS came out byte for byte as in the working build, checked the bump feed
points, and ran the three configurations with the release bars. Each
``record`` check matched ``runs/signoff.csv``::

   SIGNOFF PASS cnla_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS cnla_top: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS cnla_top_ir: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Then it proved the synthesized top equal to its RTL (``make equiv-top``,
EQUIVALENT, verdict lines in ``tools/logs/equiv_top.txt``) and ran the
project's checks. Every check passed but the four items of the partition's
views against flat timing given above, the same four as in the working build::

   FAIL: evt_pop setup at SS, view against flat: worst difference -6.8 ps over 8 pins at u_port7/evt_pop (view 204.5, flat 211.3 ps), tolerance 6.0 ps
   FAIL: mac_tready hold at FF, view against flat: worst difference -7.8 ps over 8 pins at u_port5/mac_tready (view 194.0, flat 201.8 ps), tolerance 6.0 ps

The scan shift passed on 4 of 4 and 36 of 36 chains, the four-state run
watched 563 probes with none unknown, the long-stall run carried and
totalled 65,635 drops, the hand-off views of both levels and their checks
passed, and the long scrub runs passed (``scrub`` in 197 s and
``backpressure`` in 358 s of CPU time). The run took 2 hours 31 minutes
(05:53 to 08:24 UTC) and ended with make's error status, from the views'
comparison alone::

   signoff: a sign-off run or a project check failed
