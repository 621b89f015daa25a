Model check of the scrub step
=============================

Both Murphi models now carry the scrub step of the specification, section
Scrubber and modular time, in its text after findings SC1 to SC7 of the design
review, and they were run before its RTL. ``make model`` passes all eleven
runs, and ``make model-faults`` finds a counterexample for each of the 29
patches. No run finds a counterexample on the specified design. The figures
below come from ``make model MODEL_BUILD=build/model_scrub`` and
``make model-faults MODEL_BUILD=build/model_scrub``, on two threads each, on a
shared machine. The model runs were timed beside a fault run, and the fault
run alone.

::

   model: pipeline_scrub_step passed in 40 s: 616262 states, 4201680 rules fired in 40s.
   model: join_readout passed in 118 s: 5619952 states, 35545272 rules fired in 118s.
   model: 11 passed, 0 failed
   model: fault invalidation-at-r4 caught in 0 s by 'stored entry differs from the reference': 8680 states, 12870 rules fired in 0s.
   model: 29 passed, 0 failed

Changes to the models
---------------------

* The pipeline model has a scrub step. It is admitted in an even cycle in which
  the slot in A8 writes another way, reads one way in the odd cycle, and at
  R + 2 lays the writes of the slots in A9, A7 and A5 over the registered word
  before its idle test. Its invalidation enters the A4 overlay of later events
  below the writes of slots granted from its admission cycle on, and above
  the older ones. It is written in the first odd cycle from R + 8 in which no
  event writes its way, dropped when an event writes its entry, and held for
  the A4 after. After 64 odd cycles of waiting, scaled to one or two, the step
  takes a scrub slot or its invalidation takes an empty slot. The side queue
  holds the step's one eviction, and a step is ready once it has gone.
* Events of other sets write a physical way and nothing else, so they keep a
  step from its way without dropping its invalidation.
* A step may become owed in any even cycle in which none runs. The run
  ``pipeline_scrub_backpressure`` holds a queued eviction for any time and
  checks with a liveness property that every owed step can end. The other
  scrub runs write it in the next even cycle and check the bounds of section
  Waits and fallback.
* The reference applies a step behind the last slot granted before its
  admission cycle and compares its idle test and eviction record.
* The message model checks the ways of its set one step at a time in rank
  order, each once the eviction of the step before has been written. Scrub
  slots need no room, the first bin of a packet waits for a queued eviction,
  and the count runs on for one step at most while an eviction waits. Events
  and read-out slots are no longer held off while a step is owed.
* The former scrubber's slot rule is gone from both models, so
  ``pipeline_notification`` and ``pipeline_placement`` now run without a
  scrubber, and the five ``pipeline_scrub`` runs take it over.

.. list-table:: Runs before and after
   :header-rows: 1

   * - Run
     - Before (former scrubber)
     - After
   * - ``join_one_way``
     - 157,646 states, 3 s
     - 222,851 states, 3 s
   * - ``join_readout``
     - 2,855,106 states, 62 s
     - 5,619,952 states, 118 s
   * - ``join_two_ways``
     - 482,466 states, 27 s
     - 1,403,345 states, 89 s
   * - ``pipeline_notification``
     - 807,100 states, 71 s
     - 482,429 states, 34 s (no scrubber)
   * - ``pipeline_placement``
     - 1,202,564 states, 114 s
     - 685,920 states, 54 s (no scrubber)
   * - ``pipeline_regression``
     - 1,280,086 states, 128 s
     - 1,280,086 states, 99 s
   * - ``pipeline_scrub_step``
     - new
     - 616,262 states, 40 s
   * - ``pipeline_scrub_stamps``
     - new
     - 555,656 states, 61 s
   * - ``pipeline_scrub_one_way``
     - new
     - 48,215 states, 4 s
   * - ``pipeline_scrub_fallback``
     - new
     - 139,448 states, 9 s
   * - ``pipeline_scrub_backpressure``
     - new
     - 134,812 states, 34 s

Findings
--------

The first version of the models followed the text of the step before the
review, with a step that needed room for its record and the slot beside it.
Its ten runs passed as well (``pipeline_scrub_step`` with 616,263 states,
``join_readout`` with 4,615,956). The specification then changed
with findings SC1 to SC7, and the models were brought to the new text before
the runs above.

Without the former hold-off, the message model's check that no CE or CNP time
is read at 13/16 of the count failed in all three message runs. In the trace
of ``join_one_way`` a flow gets a CE mark, a data event one step later keeps
it, and the flow is 8 steps old at the next check, so it stays. Four steps on,
its next check is owed, and a data event granted before it reads the CE time
13 steps old. The former scrubber held that event off while its slot was due.
In the RTL, without a slip, the event reads under 13/16, because a round is
16,384 cycles under 2^22, but a step of the model is 2^20 counts and cannot show that margin. The
check now asks that no time is read past 7/8 of the count, as negative, with
the count running on for one step while an eviction waits. That is the bound
of section Backpressure and catch-up in whole steps. ``join_two_ways`` reads a
notification time 14 steps old, and none older.

The read-out room inside an open packet still leaves out the queued side
records. With the step's one eviction, a read-out slot that counted them would
need 14 entries at most at the design's sizes, so the 16 entries no longer
need the rule to avoid a deadlock. The patch ``readout-counts-side-queue``
still deadlocks, but only because the FIFO of ``join_one_way`` has two
entries.

The former patch ``fifo-below-side-queue`` no longer gives a counterexample,
because a step holds nothing off and needs no room, and it was removed. The patches
``scrub-held-off`` and ``scrub-holds-readout`` were brought to the new rules:
the first lets the count run on for two steps, twice the receiver's limit, and
the second lets an owed step hold off events and read-out slots.
``scrub-held-off`` and ``expiry-two-steps`` now run on ``join_two_ways``,
because in a set of one way the entry that is checked late always came in
after the step before had evicted the way.

The patch ``scrub-slot-zero-word`` confirms finding SC5. A scrub slot that
writes its zero word whatever its idle test erases a flow without an eviction
record.

Fault patches
-------------

.. list-table::
   :header-rows: 1

   * - Patch
     - Run
     - Caught by
     - Time
   * - ``invalidation-at-r4``
     - ``pipeline_scrub_step``
     - stored entry differs (a CNP at R + 6 puts the evicted flow back)
     - 0 s
   * - ``no-invalidation-drop``
     - ``pipeline_scrub_step``
     - stored entry differs (the new flow in the way is erased)
     - 2 s
   * - ``invalidation-not-overlaid``
     - ``pipeline_scrub_step``
     - hit or way differs
     - 2 s
   * - ``step-without-overlay``
     - ``pipeline_scrub_step``
     - step's idle test differs
     - 1 s
   * - ``no-invalidation-hold``
     - ``pipeline_scrub_step``
     - hit or way differs
     - 27 s
   * - ``invalidation-below-earlier-writes``
     - ``pipeline_scrub_step``
     - hit or way differs
     - 3 s
   * - ``invalidation-above-later-writes``
     - ``pipeline_scrub_step``
     - hit or way differs
     - 8 s
   * - ``read-beside-own-way``
     - ``pipeline_scrub_step``
     - step's idle test differs
     - 2 s
   * - ``scrub-slot-zero-word``
     - ``pipeline_scrub_step``
     - stored entry differs
     - 8 s
   * - ``idle-test-negative-age``
     - ``pipeline_scrub_stamps``
     - step's idle test differs
     - 17 s
   * - ``drop-on-other-set``
     - ``pipeline_scrub_fallback``
     - stored entry differs
     - 2 s
   * - ``no-empty-slot``
     - ``pipeline_scrub_fallback``
     - step ran past its bound
     - 10 s
   * - ``no-scrub-slot``
     - ``pipeline_scrub_fallback``
     - step took its time later than its bound
     - 1 s
   * - ``ready-beside-eviction``
     - ``pipeline_scrub_backpressure``
     - two evictions in the side queue
     - 7 s
   * - ``step-before-record``
     - ``join_two_ways``
     - two eviction records queued
     - 9 s
   * - ``eviction-waits-for-readout``
     - ``join_one_way``
     - deadlock
     - 2 s
   * - ``scrub-holds-readout``
     - ``join_one_way``
     - deadlock
     - 2 s
   * - ``scrub-held-off``
     - ``join_two_ways``
     - CNP time read past 7/8
     - 47 s
   * - ``expiry-two-steps``
     - ``join_two_ways``
     - CNP time read past 7/8
     - 82 s
   * - ``readout-counts-side-queue``
     - ``join_one_way``
     - deadlock
     - 3 s

The other nine patches, of the event rules, were caught as before
(``cnp-fixup-as-written`` in 28 s, ``no-fixup`` in 38 s, ``registers-at-a9``
in 26 s, ``registers-at-a1`` in 11 s, the rest within a second). Each patch tells in its text what its
counterexample shows. The counterexample of ``idle-test-negative-age`` needs
an entry whose age reads as negative in the run's count of four steps, which
in the RTL only an entry past the wrap bound can have, so it gives no
testbench case.

The script was seen to fail on bad input. In the first complete fault run, the
patches ``expiry-two-steps`` and ``scrub-held-off`` still ran on
``join_one_way`` and reported MISSED with status 0, ``no-scrub-slot`` named an
older message and reported MISSED with status 1, and ``make model-faults``
ended with an error. Twice ``cnp-fixup-as-written``, the first patch, reported
MISSED with status 99, which the script gives when the verifier cannot be
built. The command that cleared the build folder had been put in the
background together with the run, so it removed that patch's folder after the
run had made it. With the folder cleared first, the patch is caught.

Testbench cases
---------------

The specification, section Model of the update rules, lists the cases. The
counterexamples above map onto them as follows.

* TB9: ``invalidation-at-r4`` (the CNP granted right before the admission
  cycle), ``step-without-overlay``.
* TB10: ``invalidation-not-overlaid``, ``no-invalidation-hold``,
  ``no-invalidation-drop``, ``invalidation-below-earlier-writes``,
  ``invalidation-above-later-writes``.
* TB11: ``step-before-record``, ``ready-beside-eviction``,
  ``eviction-waits-for-readout``, ``scrub-holds-readout``,
  ``readout-counts-side-queue``.
* TB13: ``no-scrub-slot``, ``no-empty-slot``, ``drop-on-other-set``,
  ``scrub-slot-zero-word``.
* TB14: ``read-beside-own-way``.
* TB5: ``scrub-held-off``, ``expiry-two-steps``.
* TB15 comes from ``pipeline_scrub_one_way``, in which every step checks the
  way of the step before.

What was not checked
--------------------

Neither model has a core reset, so a reset in the middle of a step is left to
TB12. Steps of other sets, the rotation r(S), the hash and the step timer's
2,040 cycles are left out. The pipeline model has no export FIFO, histograms
or drop totals, so the room of cases A and B of finding SC1 and an eviction
held by an open packet are not in it. The message model applies each slot at
once, so it cannot show a fixed priority starving a record, such as
histogram read-outs back to back against the first-bin rule. The catch-up of
section Backpressure and catch-up over many sets, the count of owed steps and
its 516 are not modelled. The message model takes the receiver's limit as one
step of slip.
