Model check of the rules as built
=================================

The two Murphi models (``make model``) now follow the rules as the top's RTL
implements them. The messages model keeps one set of the flow table with exact
ages beside it, and now also admits slots as the slot control does, with the
export FIFO, the side queue of scrub evictions and drop totals, and histogram
read-out packets. The pipeline model runs the stages cycle by cycle at the
RTL's timing and compares every write-back with a reference that applies the
events in grant order. Every run stays under the 300 s limit that
``make model`` now enforces, on two threads pinned to two cores of a busy
machine.

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
     - States
     - Time
   * - ``join_one_way``
     - 2 flows, 1 way, every message, read-out of both kinds, FIFO of 2
     - 157,646
     - 3 s
   * - ``join_readout``
     - 3 flows, 2 ways, no samples, scrub, read-out of both kinds, FIFO of 3
     - 2,855,106
     - 62 s
   * - ``join_two_ways``
     - 3 flows, 2 ways, data, notifications, scrub
     - 482,466
     - 27 s
   * - ``pipeline_notification``
     - 3 flows, 2 ways, CE marks, notifications, scrub
     - 807,100
     - 71 s
   * - ``pipeline_placement``
     - 3 flows, 2 ways, tracked data with stamps one step late, scrub
     - 1,202,564
     - 114 s
   * - ``pipeline_regression``
     - 2 flows, 1 way, CE, data, notifications, configuration
     - 1,280,086
     - 128 s

A drop read-out queues one side record in the messages model and a scrub at
most one per way, so the FIFO of ``join_one_way`` and ``join_readout`` holds
exactly one scrub's evictions and one drop read-out, as the 16 entries do for
8 ways and 8 ports.

Changes to the models
---------------------

* CE and notification times expire after one step of the messages model
  (2^20 counts). Every CE or notification time that an event reads must be
  younger than 13 steps (13/16 of the count). Because a due scrub holds off
  events until it is admitted, an event reads a last time at most 11 steps
  old and a CE or notification time at most 12 steps old in every run, so
  the bound holds and leaves its margin of one step below the negative limit.
* The victim is the oldest way aged against the event's own stamp, a negative
  age counting as 0 and the lowest way winning a tie. The messages model
  checks the choice against the exact ages and checks that a flow newer than
  the stamp is never evicted while a flow older than the stamp is held.
* The pipeline model applies the cut of event k-1 in the A6 of event k, the
  cycle of k-1's A8, to a hit that came from k-1's write. A notification that
  finds its pending time cleared there starts a new regression. The slope test
  reads ``CUT_THRESHOLD`` in A6 and carries its decision to A8, and a
  configuration event writes the register at the end of its A5. Every stage
  now follows the RTL, and none had to be kept to hold down the state space.
* In ``pipeline_placement`` a stamp may lag the count by one step, so the A4
  overlay and the victim choice see stamps out of order.
* A waiting scrub holds off other slots only while it can still be admitted,
  that is, unless a histogram packet is open and the last scrub's evictions
  are still queued. Inside an open packet a read-out slot needs room for its
  own record only, and the queued side records are left out of its sum.

Findings
--------

The runs found one case in which the RTL's rule falls short of the property
that motivated it. A way whose last time equals the event's stamp has age 0,
and so does a way whose last time is newer than the stamp. The lower way wins
the tie, so the most recent flow is evicted while an older flow is held. This
needs another flow of the set last seen in exactly the stamp's cycle, and it
costs the evicted flow its pending CE and notification times. The runs check
the property against flows older than the stamp, and the patch
``victim-tie-at-stamp`` keeps the counterexample, which ``join_two_ways``
finds within four events. Counting a negative age below 0 in the way compare
would close the case.

The earlier scrub rule, in which a waiting scrub held off every other slot,
deadlocks in ``join_one_way`` within a trace of 20 rules. A read-out packet is
opened and stalled by the export stream, a scrub queues an eviction that
cannot enter the open packet, and the next scrub then waits for that eviction
while holding off the read-out slots that would close the packet.

The earlier read-out room, which counted the queued side records inside an
open packet, also deadlocks in ``join_one_way``. A read-out of the histogram
and the drop totals together opens its packet with the drop totals still
queued, a scrub inside the packet adds its eviction, and the read-out slot
then waits for room that only the closed packet can free. The first version of
this model left out the drop totals and did not find this case, which the core
unit bench found first. With the drop totals in, both current rules pass in
every run.

The FIFO has no entry to spare. With one entry less than a scrub's evictions
and a drop read-out, ``join_readout`` deadlocks. The packet opens with the
drop totals queued, and a scrub that falls due never finds its room while it
holds off the read-out slots that would let them leave. The RTL's 16 entries
are exactly 8 evictions and 8 drop totals, so the export FIFO must not be made
smaller, and a wider table or more ports would need a larger FIFO.

With the earlier expiry of 2^21 counts, ``join_one_way`` reads a CE or
notification time 13 steps old. In one trace a CE mark is kept by a data event
2 steps after it, and the flow then idles until the scrub.

Every fault in ``model/faults`` was updated to the new text and is still
caught by ``make model-faults``. New patches cover a register write at A9, an
overlay that ages the event just ahead by its stamp, the expiry of 2^21
counts, the earlier scrub rule, the earlier read-out room, a FIFO one entry
short and the victim tie. A patch may name more than one counterexample when
the same fault shows in several ways. The times below are from one run. The
two threads reach a counterexample by a different path each time, so the
number of states explored before it varies.

.. list-table::
   :header-rows: 1

   * - Patch
     - Run
     - Caught by
     - Time
   * - ``cnp-fixup-as-written``
     - ``pipeline_regression``
     - stored entry differs
     - 63 s
   * - ``cut-before-cnp``
     - ``join_one_way``
     - rate-cut record differs
     - 0 s
   * - ``expiry-two-steps``
     - ``join_one_way``
     - time read at 13/16
     - 4 s
   * - ``fifo-below-side-queue``
     - ``join_readout``
     - deadlock
     - 1 s
   * - ``no-fixup``
     - ``pipeline_regression``
     - rate-cut record differs
     - 66 s
   * - ``no-retired-overlay``
     - ``pipeline_placement``
     - hit or way differs
     - 1 s
   * - ``overlay-event-time``
     - ``pipeline_placement``
     - hit or way differs
     - 0 s
   * - ``readout-counts-side-queue``
     - ``join_one_way``
     - deadlock
     - 4 s
   * - ``registers-at-a1``
     - ``pipeline_regression``
     - rate-cut record differs
     - 15 s
   * - ``registers-at-a9``
     - ``pipeline_regression``
     - rate-cut record differs
     - 30 s
   * - ``scrub-held-off``
     - ``join_one_way``
     - entry older than 3/4 of the count
     - 1 s
   * - ``scrub-holds-readout``
     - ``join_one_way``
     - deadlock
     - 3 s
   * - ``victim-by-stamp``
     - ``join_two_ways``
     - victim differs from the oldest flow
     - 0 s
   * - ``victim-tie-at-stamp``
     - ``join_two_ways``
     - flow newer than the stamp evicted
     - 0 s

What the models leave out
-------------------------

The models hold one set with at most three flows in two ways, and leave out
the hash, the partitions and their buffers, and the arbiter's port order. The
sample count and gaps are scaled down, so saturation at 255 samples and 65,535
counts appears only in scaled form. The messages model applies each slot at
once, so it has no records in flight and no read-out bins still in the
pipeline when the last bin is granted. The few cycles after that grant, in
which the RTL lets events pass a waiting scrub, are therefore not modelled. It
also leaves out the histogram contents and the drop totals' values. The
pipeline model writes only ``CUT_THRESHOLD`` among the registers, and it
treats read-out slots like empty slots and lets the scrub in whenever it is
due. Time in the messages model moves in steps of 2^20 counts, so an age bound
that the hardware meets with a strict inequality is checked one step coarser.
