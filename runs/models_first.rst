First model check of the update rules
=====================================

Two Murphi models (``make model``) check the flow-table rules: one of the
per-flow messages and one of the update pipeline cycle by cycle, each against
a reference that applies the events in grant order. They run in five mixes,
each under five minutes on two threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
     - States
     - Time
   * - ``join_one_way``
     - 2 flows, 1 way, every message
     - 28,630
     - 2 s
   * - ``join_two_ways``
     - 3 flows, 2 ways, data, notifications, scrub
     - 489,761
     - 37 s
   * - ``pipeline_notification``
     - 3 flows, 2 ways, CE marks, notifications, scrub
     - 807,100
     - 69 s
   * - ``pipeline_placement``
     - 3 flows, 2 ways, tracked data, scrub
     - 180,702
     - 10 s
   * - ``pipeline_regression``
     - 2 flows, 1 way, CE, data, notifications, configuration
     - 1,284,398
     - 116 s

The first runs found five faults in the rules as first written. Each now has a
patch in ``model/faults`` that ``make model-faults`` shows failing.

* A notification granted right behind a data event that cuts kept the old
  notification time and sums. The pipeline now applies the older event's cut
  to the newer one in A6, the same cycle in which the cut is decided.
* A configuration write at A1 reached events granted before it. The top
  registers now take effect in grant order.
* The victim's age against a late stamp made the newest flow look oldest. A
  negative age now counts as 0.
* A data event stamped before the pending notification could cut with a
  latency of about 2^24. A cut now needs a notification age that is not
  negative.
* A scrub can be held off by export backpressure while the count runs on. The
  expiry of CE and notification times was lowered to 2^20 counts, which leaves
  0.93 ms of margin, and the specification limits a stop of ``exp_tready`` to
  that time.

The models leave out the hash, the histograms, the FIFO's admission and the
partitions, and hold one set with at most three flows.
