Victim tie at the stamp, and the scrubber held off
==================================================

Cause
-----

The way compare counted a negative age as 0. A way last seen exactly at an
event's stamp also reads 0, so when every way of a full set was at or after
the stamp, all ages tied and way 0 was the victim. With the newest flow in a
lower way than a flow last seen at the stamp, the newest flow was evicted with
its pending CE mark and CNP. The message model run ``join_two_ways`` finds
this within three events once its victim property is asked of flows last seen
at the stamp as well.

Fix
---

Each age now carries a flag bit above it, 1 when the age is not negative. A
negative age is held as 0 with its flag at 0, so it ranks below every age that
is not negative, and all negative ages still tie. ``top_way_compare`` and the
ages of the writes ahead in ``top_update`` form the flag from the compare with
the negative limit that already chose the 0, and ``top_way_choice`` compares
ages one bit wider. The log-depth compare keeps its five levels at 25 bits
(four at the bench's 15), and A4 gains 11 flip-flops, one for each row age and
each age of a write ahead. The interface of ``top_update`` is unchanged.
Synthesis and timing were not rerun for this change.

The message model's way age and its reference now rank a negative age below
0, the victim property asks that no flow newer than the stamp is evicted while
a flow last seen at or before the stamp is held, and the pipeline model uses
the same way age. The patch ``victim-tie-at-stamp`` puts back the age of 0 for
a negative difference. The unit bench's reference model takes the same rule.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Former rule
     - Fixed rule
   * - ``join_two_ways``, property asked at the stamp
     - counterexample, 52 states
     - passed, 482,466 states, 19 s
   * - ``make model``
     - 6 passed (property asked before the stamp only)
     - 6 passed
   * - ``make model-faults``
     - 14 caught (``victim-tie-at-stamp`` from a copy of the former model)
     - 14 caught, ``victim-tie-at-stamp`` at 52 states
   * - Update-pipeline bench, 24-bit count, Verilator
     - 2,377 passed, 146 failed
     - 2,522 passed, 0 failed
   * - Update-pipeline bench, 14-bit count, Verilator
     - 8,400 passed, 381 failed
     - 8,780 passed, 0 failed

The former rule was simulated from copies of the three files as they were
before the change, with the new bench. The case M6 fails at both widths::

    FAIL: M6: the flow last seen at the stamp is evicted
    FAIL: M6: the newest flow in the lower way stays
    FAIL: M6: the newest flow keeps its CE mark and pending CNP
    FAIL: M6: the new flow takes way 7
    FAIL: M6: a CNP of the newest flow joins its CE mark

The other failures of that run follow from the same eviction, because the
records, histogram updates and SRAM words then differ from the reference
model. The former model with the property asked at the stamp stops with::

    Assertion failed: ...join_two_ways.m:435.11-436.76: evicted a flow newer than the stamp while an older one is held

``make unit-top`` passes with the change in both simulators. ``make sim``
passes all nine runs, and the sign-off's lock, design, bench and mutants steps
pass, with 30 of 30 mutants caught over all modules and 19 of 20 in control
logic. The one survivor is the known flush term of the partition's filter
write.

Scrubber held off
-----------------

The case TB5 runs at the 14-bit count, where 1,024 cycles stand for the
0.93 ms limit and a round of the scrubber takes 4,096 cycles. The bench holds
the scrubber off by not granting its slot, as a scrub waiting for room in the
export FIFO is held. The figures come from the Verilator run and are the same
in the four-state simulator.

.. list-table::
   :header-rows: 1

   * - Hold
     - Round slip
     - CE age read
     - Last-time age read
     - Outcome
   * - 1 × 1,024
     - 1,024
     - 14,333
     - 13,309
     - mark expired, exact gap, no join
   * - 2 × 512
     - 1,024
     - 14,333
     - 13,309
     - mark expired, exact gap, no join
   * - 1 × 1,280
     - 1,280
     - 14,589
     - 13,565
     - mark read as negative and kept, joined as 16 counts

The negative limit is 14,336 counts, so the holds within the limit bring the
read to 3 counts below it. Past the limit, a CNP 16,400 counts after the mark
joins with a latency of 16, which is the failure that the limit prevents.

To see the case fail, a copy of the bench that judged every hold as within the
limit was run at the 14-bit count::

    FAIL: TB5 one hold past the limit: the CE mark was read within the negative limit
    FAIL: TB5 one hold past the limit: the expired CE mark is cleared
    FAIL: TB5 one hold past the limit: no join to the expired CE mark
    top_update bench: 8777 passed, 3 failed

Not covered
-----------

The interface and the top-level testbench's reference model still state the
former victim rule. The nine runs pass, but a full set with every way at or
after a stamp, one way exactly at it and a newer flow in a lower way would
differ from the reference there.
The testbench case TB5 is not written, and the widened compare has not been
through synthesis or timing.
