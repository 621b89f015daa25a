=================
Verification plan
=================

The CNLA is verified against the interface document by a self-checking
testbench at the top level with its reference model, unit benches for each
level, two Murphi models of the update rules, and the checks of the
``signoff`` command on the RTL and the netlists. This document is the plan. It
reports no result, and results are kept in the run records.

Parts of the plan are not built yet, and the sections below say which.
Coverage joins the sign-off runs at RTL freeze, and mutants join from the first
landing whose testbench passes. Until a check passes, it stands in
``tb/pending`` or ``signoff/pending`` with its figure.


Reference model
---------------

The reference model is a SystemVerilog package of the testbench, written from
the interface document. It has two halves.

* The port half takes frames as the MAC sends them and predicts each event:
  classification, filter match, flow key, drop count and the partition's
  register writes.
* The top half takes events in grant order and applies the rules of the
  interface, section Flow table, one event at a time. It predicts the table,
  both histograms, the drop totals and each record.

Because the order of grants among ports and the sampling edge of each stamp
depend on the clock crossings, the testbench never looks inside the design for
them. The scoreboard keeps every alignment of stamps to clock edges that the
records seen so far allow, each with its own copy of the model, and drops
those that a record contradicts. It learns the grant order among ports from
the records. Events of frames that end close to a reset are optional, as the
interface allows. A configuration frame around a core reset is judged exactly
instead, by the rule of the interface, section Resets, from the receive and
core clock edges around the reset, so the model's filter takes exactly the
writes that the partition keeps. Only a clock edge within 2 ps of the change
that it samples would leave such a frame open, and the testbench then reports
a bench error. Drop totals are compared in port order, and their place among
other records is free.

The model also runs the scrub step of the specification, section Scrubber and
modular time. It applies step n at its start, 2,040 (n + 1) cycles after the
sweep, to rank n mod 8 of set n / 8 mod 256, and evicts the way if it is idle
at that time. The evictions of steps are expected in step order, with a time
between the start and the start plus the slip that the test allows (16 cycles
unless a test waits for a fallback or a stall). A test that puts events of a
set around that set's step places the step after a given frame, and the step
then follows exactly the events granted before it. A step that finds an idle
way with an event of its set near it that no test placed, or an entry within a
few counts of the idle limit, is a bench error, because its outcome would then
depend on a grant that the testbench cannot see. A step's eviction that could
have been transferred long before a core reset and was not is missed. Where a
buffer drops events, the scoreboard learns the grant order of that port from
its joins, cuts and evictions, and a drop-total read-out issued while another
may still run can be ignored as a whole, as the interface allows. The export
monitor holds every test to the receiver's limit of 2^20 low cycles within
2^22.


Top-level testbench
-------------------

The testbench ``cnla_tb`` instantiates ``cnla_top`` with the project's SRAM
models and drives eight MAC streams on eight receive clocks, each at a random
phase and a random offset within ±100 ppm. It is written from the interface
document, independently of the RTL. It runs in Verilator, which is what the
sign-off command runs it in, and each run takes a test name and a seed.
``make sim`` runs the ones that the sign-off command runs, and ``make
sim-scrub`` the two full-count runs of the scrubber. Besides the records, it
checks that ``exp_tdata`` and ``exp_tlast`` hold while ``exp_tvalid`` is 1 and
``exp_tready`` is 0, that ``macN_tready`` is 0 in reset, and that the drops
each port reports match the events that it formed and could not write.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Run
     - Stimulus
     - Checks
   * - workload
     - sustained mixed traffic on all eight ports with keys spread over all
       sets: tracked connections with CNPs on their own port and on another,
       CE marks, untracked frames and filler, after an opening burst held
       behind a read-out, slightly faster than the top takes it
     - all records, cycles per event between the first and last records of
       the loaded window (about 16,640 cycles, more than eight steps), with
       every slot that takes no event counted, and no read-out in the window
       (``bench_core_cycles_per_event``), activity for the power analysis
   * - throughput
     - the other two saturated forms of the specification, section
       Throughput: 32 keys in four sets on all eight ports with a drop-total
       read-out halfway, and keys alone in sets 0x00 and 0x09 on ports 0 and
       1 at the rate of the top, both in physical way 0, each window one
       period of eight steps, then a step of way 0 blocked by the same two
       keys while a histogram read-out starts
     - no slot without an event for the four sets, the eight totals inside
       that window, and for the one way exactly one slot without an event for
       each step of way 0 in the window, placed from the join spacing within
       16 cycles of that step's start plus 128, and none for the other steps.
       The blocked step's scrub slot 128 cycles after its start, ahead of
       the read-out's bins
   * - deskew
     - one CNP into all eight ports at one instant, 5 times under each of 8
       sets of receive phases and offsets, one of them at -100 and +100 ppm
       on alternate ports, each set after its own power-up
     - largest stamp difference over the 40 packets
       (``bench_deskew_counts``, at most 3 counts, 2 expected)
   * - resets
     - each receive reset and the core reset alone in mid-traffic, the core
       reset with every port in mid-frame and filter writes inside it, a
       frame in the first receive cycle after each reset, ``core_rst_n``
       falling in each receive cycle from two before to four after the last
       beat of a filter write
     - what each reset clears and keeps, the first joins after a core reset,
       which of the swept filter writes are kept (through the key of a
       probe's join, against the model and the expected pattern 0000111)
   * - reset_min
     - power-up from a random state, each reset at its minimum length alone
       and together, and in each cycle of an event crossing
     - tables empty after power-up, records and drops after each reset
   * - overflow
     - ``exp_tready`` held low while every port sends back-to-back
       notifications, a receive reset between rounds, random stalls under
       traffic and read-out
     - no record lost, drops and totals against the events sent, totals kept
       over a receive reset
   * - config
     - filter entries, priority and enable, a filter write right before a
       frame, addresses that neither level decodes, the cut registers,
       histogram shifts and read-outs, header and length cases, configuration
       frames at the edges of the rules
     - events, keys, ``tracked``, cuts and their n, histogram packets and
       clearing, totals
   * - review
     - the review cases: one port at its peak rate, two new flows and a stale
       hit in a full set, forwarding from one, two and three events back,
       victims by age, a burst of one flow after its notification, a way
       rewritten with a tag that shares no bits, a steady slow flow then a long
       gap
     - records and final state against the model
   * - cases
     - CE and tracked on one frame, an older stamp granted after a newer one, a
       notification older than the mark, queue pairs between two hosts
     - no sample, no join and no cut where the age is negative, keys
   * - scan
     - functional clocks stopped and ``scan_clk`` selected, resets in test
       mode
     - every domain runs on ``scan_clk``, the resets are held released
   * - scrub
     - the full-count cases of the scrub step, TB9 to TB15, in the
       scrubber's third round
     - as in section Cases from the model check
   * - backpressure
     - cases A and B of review finding SC1 in the third round, and TB5 with
       one stretch of 2^20 low cycles in the fourth
     - as in section Cases from the scrubber review

The testbench's four-state run (``make sim-4state``) is described under
Resets.

An entry is idle only 2^23 counts after its last event, and the testbench
cannot shorten the count, since it overrides no parameter. The runs scrub and
backpressure therefore make the entries of their cases at start-up and wait
until the scrubber's third round reaches them, 8.4 million cycles, and
backpressure goes on to the fourth round for TB5 (15 million cycles). The
receive clocks stand still through the stretches without traffic, which cuts
the run time to about 5 and 8 minutes. The two runs are far outside the
sign-off command's budget of 40 seconds for all the bench's runs, so they are
not in its list, and ``make sim-scrub`` runs them instead. Each case is timed
from the eviction of the first step of the third round, which has nothing near
it. That eviction gives the record edge of a step's start, and the cases
queue their events behind a histogram read-out so that they are granted in
the planned slots around a step. The joins that fill the slots before and after
the planned events prove each slot from their record edges. TB15 is timed from
the last bin of a read-out instead, because its steps run late.

Cases from the model check
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each counterexample of the Murphi models becomes a directed case. The
specification, section Model of the update rules, lists the cases TB1 to TB15
that the testbench must carry. TB9 to TB15 come from the design of the scrub
step. Each case checks exact records against the reference model, and the unit
bench case beside it checks the same rule inside the pipeline.

.. list-table::
   :header-rows: 1
   :widths: 8 36 56

   * - Case
     - Testbench run
     - Unit bench case
   * - TB1
     - cases
     - update pipeline, case R2 (a CNP and a sample right behind the cutting
       event)
   * - TB2
     - cases
     - core bench, random phase (threshold writes in mid-traffic)
   * - TB3
     - cases
     - update pipeline, case of the newest way (both forms)
   * - TB4
     - cases
     - update pipeline, out-of-order case (samples before the pending CNP)
   * - TB5
     - backpressure (one stretch of 2^20 low cycles, see Cases from the
       scrubber review)
     - none
   * - TB6
     - cases (A, B, B, A in one set), and review (A, B, C, A)
     - update pipeline, case R3 (A and B in one set, C in another)
   * - TB7
     - cases, and review (a burst of one flow after its notification)
     - update pipeline, case R2 (exactly one cut for the burst)
   * - TB8
     - cases (one set filled on one port, the newer flow and the flow seen at
       the stamp stamped alike on two others)
     - update pipeline at both count widths, case M6
   * - TB9
     - scrub (each form with its event in slot c - 6, c - 4 and c - 2, the
       idle flow's notification behind the step)
     - update pipeline at the reduced width, the three slots before the
       admission writing the scrubbed set
   * - TB10
     - scrub (the notification in slots c to c + 10, and a new flow in slot
       c in an otherwise full set)
     - update pipeline at the reduced width, a hit in each slot from the
       admission to two cycles after the write, and steps 71 and 72 back to
       back on physical way 0 after a stall (finding SC6)
   * - TB11
     - scrub (an open packet with queued totals, four steps in a row with the
       FIFO nearly full, and a step inside the first of two packets)
     - core bench at the full count, idle ways against a nearly full FIFO,
       queued drop totals and open packets, read-outs back to back
   * - TB12
     - scrub (one reset, two cycles after the read of a step that finds its
       way idle)
     - core bench at the full count, a core reset in each cycle of a step on
       an idle way
   * - TB13
     - scrub (both forms)
     - update pipeline at the reduced width, both forms, a refreshing data
       event in the slot before the scrub slot (finding SC5), and 63 blocked
       odd cycles, a free one and one more blocked, with no slot taken
       (finding SC7)
   * - TB14
     - scrub (the idle flow's own event in slot c - 8: marked data that
       refreshes it, and in another set a notification that keeps its idle
       last time)
     - update pipeline at both widths, both forms, each checking that the
       step reads its way three cycles after its start, and in the
       notification form that the eviction carries the count of the cycle
       two after the start
   * - TB15
     - scrub (steps 4167 and 4168, rank 7 of set 8 and rank 0 of set 9, back
       to back in physical way 0, with notifications of both flows around the
       first invalidation's write, and three set-9 events that pass the
       overlay while that invalidation is pending)
     - update pipeline at both widths, case SC6 (the same pair of ranks back
       to back after a stall of the side queue)

TB14 sends the idle flow's own event so that it is granted in slot c - 8. Its
write-back then falls in the odd cycle after the start, in which the step
would read. In set 26 the event is marked data. The step must not evict the
refreshed flow, and a notification sent after it must join the mark. In set
28 the event is a notification, which keeps the idle last time. The step must
then evict the flow with the time of cycle c + 2, and its record must leave two
edges later than that of a step admitted at its start. Only the second form
shows the later read, because a refreshed flow gives no record.

The update-pipeline unit bench carries both forms of TB14 at both count
widths, on rank 0 of an empty set, with the flow's event granted in cycle
c - 8. There the read itself is visible. The case watches the SRAM pins and
checks that the step reads its way alone first at c + 3. In the data form the
flow must stay in its way without a record, and a CNP granted at c + 2 must
join the new mark. In the CNP form the step must evict the flow with the count
of cycle c + 2 and leave its way invalid.

TB15 runs steps 4167 and 4168 of the third round, which check the same ranks
as steps 71 and 72 of the specification two rounds later. Set 8 is also the
calibration's set, so six more flows follow the calibration flow on port 7 at
start-up, the calibration still finds its flow at rank 0, and the case's flow
takes rank 7. A histogram read-out starts before step 4166, and
``exp_tready`` is held low until step 4168 has started, about 4,400 cycles.
The packet stays open, step 4166's eviction waits behind it, and both steps
are owed. Slots are counted from the packet's last bin. Joins of flows in
physical way 0 fill slots 1 to 5 and keep step 4167 from reading until it is
admitted in slot 10. Its invalidation is written nine cycles later (cycle W),
and step 4168 must be admitted at W + 1, within the hold. The set-8 flow's
notification in slot 13 reads the old row at W - 1 and must miss through the
hold. The set-9 flow's notifications in slots 14 and 15 fall on either side of
step 4168's admission, and the second one's write drops that step's
invalidation. The case checks that step 4166's eviction follows the last bin,
that every join leaves at its planned record edge, that each entry is evicted
once, step 4167 with the time of slot 10 and step 4168 ten cycles later, and
that a probe of each flow finds it allocated again (one rate cut each).

Slots 10 to 12 carry events of set 9, whose A4 falls at R + 3, R + 5 and
R + 7 of step 4167, while its invalidation of physical way 0 is pending. Two
new flows of set 9 send marked data in slots 10 and 11. They must take ranks 1
and 2, since rank 0 (also physical way 0) still holds the idle set-9 flow, and
their writes at W and W + 2 then fall on other ways, which keeps the timing of
both steps. The idle flow's notification in slot 12 must hit rank 0 and keep
its idle last time. Its write at W + 4 is the A9 write that step 4168 takes
into its overlay. The case checks that a notification of each new flow, sent
after the probes, joins its mark, and that set 9 gives exactly one eviction,
which is step 4168's record of the idle flow.

The checks of both cases were seen to fail on copies of the RTL under
``build/``, each with one rule of the scrub step changed, in the run scrub of
the bench with the set-9 events of TB15. The first two changes were also run
in the update-pipeline unit bench at both count widths.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Change
     - Result
   * - admission ignores the way that the slot in A8 writes
     - TB14 fails in both forms. In set 26 the step gives an eviction, and
       the notification after it joins nothing. In set 28 the step gives
       no eviction, and the probe gives no rate cut. TB15 and TB13 busy
       before the read fail as well. In TB15 neither step gives an eviction,
       so its set-9 check fails too. The RTL's own assertion that a step's
       access never meets an event write of its way stops the run in TB15
       first, so it was removed from this copy. In the unit bench TB14 fails
       at both widths: no read of the way alone comes at c + 3, and in the
       notification form the step gives no eviction. At the full width TB14
       is the first case to fail, and TB13 busy before the read, SC5 and SC7
       follow. At the reduced width most cases fail before it.
   * - the pending invalidation matches the row of every set, not only its
       own
     - TB15 fails. Step 4168 gives no eviction, because the new flow of slot
       10 took rank 0 of set 9 over the idle flow without a record. The
       set-9 probe cuts 8 counts later than the model expects (11,258 against
       11,250), and TB13 busy after the read fails as well. Every other case
       passes. In the unit bench TB13 busy after the read fails at both
       widths, where the busy flow's events meet the pending invalidation
       in their way, and the words written and the records that follow
       differ from the model.
   * - a step is admitted only once the hold of the invalidation before it
       has ended
     - TB15 fails with step 4168 admitted 14 cycles after step 4167 (12 on
       the bench before the set-9 events, whose write of way 0 at W + 4
       keeps the late admission back by one more slot), and the set-9 probe
       cuts at the latency of the probe's own notification (340 counts
       instead of 5,410). Every other case passes.
   * - no hold, so that the invalidation leaves the overlay when it is written
     - TB15 fails. The probe of the set-8 flow gives no rate cut, so its
       notification in slot 13 found the evicted entry. TB10 fails in slot
       c + 6 as well. The set-9 check of TB15 passes, because its events
       meet the invalidation only while it is pending.

The run scrub took 256 s of CPU time in Verilator with both cases and 233 s
without them, measured side by side on the same machine while it carried
other jobs, and another run of that bench took 248 s. With the set-9 events of
TB15 it took 294 s and 271 s in two runs, each with builds of the bench
running beside it on the same machine. The figures spread with the load. On
commit 4c68267, with no other job of the project running, ``make sim-scrub`` passed
both runs: ``scrub`` in 267.0 s and ``backpressure`` in 456.0 s.

The two cases leave these gaps:

* With the admission rule changed, the step reads the way beside the event's
  write and gets an unknown word from the SRAM model, in the testbench and in
  the unit bench alike. Both catch that, but neither shows the fault that the
  model's patch describes, a read of the word from before the refresh.
* TB15 assumes that step 4166's eviction is written within a few cycles after
  the packet closes, so that step 4167 is ready by slot 10. The specification
  implies this without giving the cycle, and the case has 3 slots of margin.
  A slower design would fail TB15 on timing, not on a bench error.
* Only one event has its A4 in the hold of step 4167's invalidation (at
  W + 1), and in TB15 that is the set-8 notification. An event of another set
  meets that invalidation only while it is pending.
* The testbench cannot read the table, so TB15 infers the ranks of the new
  set-9 flows from step 4168's eviction and from their joins. A fault that
  put a new flow in another free rank of set 9 would pass.
* Both cases run with one seed at the top level.

Cases from the scrubber review
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The review of the amended scrubber adds these cases. They run at the full
24-bit count and the start interval of 2,040 cycles, because they check the
figures of the specification, section Scrubber and modular time.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Case
     - Stimulus
     - Check
   * - SC1 case A
     - full table, evicting CE data on ports 0 and 1, ``exp_tready`` low in
       every even cycle for 2^21 cycles
     - every step admitted at its start (or after the ways it waits for), its
       eviction written to the FIFO within three cycles of its decision, no
       record lost
   * - SC1 case B
     - drop-total READOUTs on port 0, evicting data on port 1, ``exp_tready``
       low in cycles 0, 2 and 6 mod 8 for 2,796,200 cycles, entered after a
       stall of 26 cycles so that the FIFO runs nearly full
     - as case A, evictions ahead of the queued drop totals
   * - SC2 stretches (TB5)
     - one stretch of 2^20 low cycles across a start, two of 2^20 - 1 with
       2^22 cycles between their starts, and 516 of 2,030 cycles, one every
       4,080, each with an entry 2^23 counts old at its last check and a CE
       time 2^20 older
     - owed steps caught up, no step later than the specification's bound,
       the entry evicted at the next check, every age exact
   * - SC3 workload
     - the three saturated forms of the testbench runs workload and
       throughput
     - cycles per event against the specification's figures, fallback slots
       counted

The testbench run backpressure carries cases A and B of SC1 over the eight
steps of one set each, the least time that shows every step admitted at its
start while events wait in every slot, in place of 2^21 and 2,796,200 cycles.
Each of its steps must take its time within 16 cycles of its start and its
eviction must leave behind no more than a full FIFO of records, 17, that were
written before its decision. The ports send at their peak, so their buffers
drop events, and the scoreboard follows them as above. Of the stretches of SC2
it carries the first, 2^20 - 64 low cycles from before a step that finds its
way idle with the FIFO full. It checks that this step takes its time at its
start and its eviction leaves at the first room, that the steps that start in
the stretch check late but within 1,048,704 cycles of their starts, that a step
after the catch-up runs at its start, and that an owed flow whose CE time is
about 14.6 million counts old is read as expired. The other two stretches are
left to the core bench, because each stretch holds a step back only behind a
waiting eviction and a full FIFO, which at the top would need traffic through
millions of cycles.


Resets
------

Each reset is tested in the following ways.

* Alone in mid-traffic, for each receive reset and for the core reset, with
  checks of what the interface says it clears and keeps.
* With ``core_rst_n`` pulsed in mid-frame on each port, checking the first
  joined latency after it.
* With an access in the first cycle after the reset ends: a transfer offered
  in the first receive cycle after each reset rises, and an event waiting when
  the SRAM sweep ends.
* At the minimum length (8 receive cycles, 16 core cycles), alone and
  together, from a random start state, and with the assertion placed in each
  cycle of an event's transfer between the clocks.
* With ``core_rst_n`` falling in each receive cycle from two cycles before to
  four after the last transfer of a configuration frame on port 0. The filter
  entry that the frame enables is probed after the reset.

Four-state reset run
~~~~~~~~~~~~~~~~~~~~

A short run of the testbench in the four-state simulator (``make sim-4state``,
test ``xcheck``) starts with every register unknown and all inputs known. It
applies all resets together at their minimum length, then a receive reset and
the core reset alone in mid-traffic, and reads out both histograms and the drop
totals at the end.

The simulator takes the ``else`` branch of an ``if`` whose condition is
unknown, so an unknown register can stay hidden behind an ``if`` and never
reach an output. The run therefore binds a checker (``tb/cnla_xcheck.sv``)
into the RTL modules. Each of its probes watches one control register, or a
small group of them, at the register's output and at its input, and requires
every bit to be known at each rising edge from the first edge after its
domain's reset ends. The input is the register's next-state value, written in
the checker as a conditional expression, which keeps an unknown condition
unknown. A qualified probe checks its signal only while the qualifier is 1 (or
unknown), and the qualifier is watched itself. The checker is compiled into
this run alone, because the sign-off bench may not reach inside the design.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Module
     - Watched at output and next state
   * - ``cnla_top``
     - core reset synchronizer, ``exp_tvalid``, ``exp_tlast`` while valid,
       both feed-through valid stages
   * - ``cnla_port``
     - both reset synchronizers, both flush synchronizers, both pointer
       synchronizers, ``mac_tready``
   * - ``port_beat_reg``
     - ``beat_valid``, last and error flags of a valid beat, the beat load
   * - ``port_parser``
     - beat position, discard, frame end, the field load enables, and the
       header check, UDP port, opcode and length flags at the frame end
   * - ``port_classify``, ``port_event``
     - ``class_valid``, ``event_valid``, the filter write, and the type and
       filter match of a valid class or event
   * - ``port_filter``
     - write strobes and entry enables, and the address and QPN registers at
       their outputs
   * - ``eb_write``, ``eb_read``
     - reset delays, indexes, wrap bits and Gray pointers, drop count, head and
       next valid, load and pop enables, the type of each held event
   * - ``top_time_count``
     - time count, its eight Gray copies, slot parity
   * - ``top_slot_control``
     - SRAM sweep, admission weights and records in flight, the four grants
   * - ``top_arbiter``, ``top_core``
     - round-robin pointer, pops, granted valid, port and type, scrub slot,
       read-out admission
   * - ``top_registers``
     - write selects and their delay, ``CUT_THRESHOLD``, ``CUT_MIN_SAMPLES``,
       ``HIST_SHIFT``, ``READOUT`` decode
   * - ``top_readout``, ``top_histogram``
     - read-out sequencer and stages, histogram SRAM enables and writes, the
       SRAM address while enabled
   * - ``top_side_queue``, ``top_drop_totals``
     - eviction mask and lowest way, drop-total walk, queued count, side
       writes, total update strobes
   * - ``top_export``
     - FIFO pointers and count, write and load, ``exp_tvalid``, ``exp_tlast``
   * - ``top_update``
     - scrub timer, request and set, slot kind of every stage, retired write,
       stage load enables, flow-table SRAM enables and writes, their address
       while enabled, way choice, hit source and forwarding, record and
       histogram strobes with their bin

Data payload is left out: event keys, times and drop counts, record words,
the partitions' synchronized time count and stamps, elastic buffer entries,
SRAM write and read data, histogram counts, drop totals, regression sums and
slope rows, the scrub time, eviction tags and the feed-through data. The filter
addresses and QPNs are watched at their outputs only, because their inputs are
the frame's value field, loaded under a watched strobe.

The parser's three transport-header load enables index a table by the frame's
format, which is unknown until the first beat after a receive reset loads it.
Every format gives 0 in that beat, so the unknown there comes from the index
alone, and the checker leaves that beat out for these three enables. Without
this exclusion the run fails in all eight partitions in the first frame after
power-up (``u_portN.u_parser`` load enables ``11xxx`` at 285 ns). A reset of
``format`` would let the exclusion go.

The run prints the number of probes at the end of each core reset (563 probes,
6,925 bits, as built), progress every 1,000 core cycles, and the totals when it
ends. It passes only when the bench passes and the last line reports samples
and no unknown.

It was made to fail on copies of the RTL under ``build/``, each with one reset
removed.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Reset removed
     - Without the checker
     - With the checker
   * - filter entry enable (``port_filter``)
     - passes, since the unknown enable is only ever ANDed with a compare that
       fails
     - fails at the first edge after each receive reset (``q_enable`` and
       ``d_enable`` unknown from 12.96 ns)
   * - beat position (``port_parser``)
     - fails through the watchdog, 8 records missing
     - fails at the first edge after each receive reset (``q_position``)
   * - export record count (``top_export``)
     - fails through the arbiter's one-grant assertion
     - fails at the first edge after the core reset (``q_fifo``, ``d_fifo``,
       ``d_valid``)

A lost reset that the register's own logic clears during reset is not found.
With the reset branch of ``exp_tvalid`` removed, both runs pass, because the
register is loaded with 0 during reset while ``exp_tready`` is high.

Netlist runs
~~~~~~~~~~~~

The sign-off command runs the testbench on the synthesized and the final
netlists of each level, from three random start states and from all ones.
None has been run yet.


Unit benches
------------

The partition's unit bench drives one ``cnla_port`` at a fixed ratio of the
receive and core clocks and at the depth set for the build (16 by default). It
covers configuration frames, IPv4, IPv6 and VLAN data, CNPs, errored, short
and malformed frames, a full buffer with its drop count (``EB_DEPTH`` + 2 events
held), a core reset in mid-frame, a receive reset that clears the filter, and a
configuration frame that applies to the next frame. It reads the drop count of
every event from both parts of the field, [107:104] and [79:64]. Two runs hold
the buffer full for longer: 65,635 events are dropped between two written
events and the next one must carry 65,635, and 1,048,676 are dropped and the
count must stop at 1,048,575. The second sends over a million frames and takes
most of the bench's 80 s or so. Other depths and random clock ratios are
planned.

The top has two unit benches, both run in Verilator and in the four-state
simulator (``make unit-top``).

* The update-pipeline bench drives ``top_update`` directly, once at the full
  24-bit count with the real start interval and once at a 19-bit count with a
  step every 62 cycles, so that a flow can idle across a wrap and the scrub
  steps visit each set in a short run. Its limits scale with the width. It
  checks every SRAM pin in every cycle, each record and the final table
  against its model, with the cases R1, R2, R3, R8, R9, out-of-order stamps,
  expiry at the limit, the newest way, a tie at the stamp (M6), the scrub
  step's cases TB9, TB10, TB13 and TB14, steps 71 and 72 back to back
  (finding SC6), and random traffic.
* The core bench drives ``top_core`` with eight event queues and checks the
  sweep, throughput with eight loaded ports, joins under export backpressure,
  rate cuts, each kind of read-out with events offered behind it, random
  traffic with register writes under random backpressure, wide drop counts,
  scrub steps through five sets, TB11, TB12 and cases A and B of SC1 at the
  full count. In the wide drop counts, port 3's events carry 65,635,
  1,048,575 and 65,536 (lower half 0) and its total must read their sum, and
  4,097 events of type 2'b11 at 1,048,575 each must leave port 6's total at
  all ones. No unit
  bench carries the stretches of SC2 or a scrub slot and an empty slot
  granted with the FIFO full (finding SC7).


Drop count under a long stall
-----------------------------

``make sim-drop-stall`` runs one directed case at the top, outside the locked
bench, because the project cannot add a run to the locked files. The bench's
own runs drop far fewer events (20 a port in the stalled round of
``overflow``). The case takes the locked bench's frame builder, clock sources
and MAC drivers unchanged, with its own export receiver. The port under test is
3 (``DROP_STALL_PORT`` picks another).

After the start-up sweep the port writes ``READOUT`` = 1 with ``exp_tready``
held at 0, so the notification packet fills the export FIFO and the grants
stop. 400 cycles later it receives 65,653 minimum-length CE-marked IPv4 data
frames, each with its own key, the first 20 after 30 idle cycles each and the
rest back to back. The buffer holds 18 of them and drops 65,635. When the last
frame is in, ``exp_tready`` goes to 1 after about 190,350 low cycles, within
the limit of the interface (section Backpressure). 2,000 cycles later the port
sends one more data frame and ``READOUT`` = 4.

The run checks that no event of the port is granted during the stall, that 18
drain after it with the 256 bins, that the next event carries 65,635 in both
parts of its drop field as the arbiter hands it to A1, that no other event of
the port carries drops, and that the eight drop totals leave in port order with
65,635 for the port and 0 for the others. A missing record or the 400 us time
limit fails the run. It builds in about 36 s and runs in about 12 s.


Service-tag bench
-----------------

The bench takes 0x88A8 as a tag, as the interface does, and two of its runs
cover the rule in both designs: ``+test=service_tag +seed=11``, with 16
positive and 17 negative cases, and a deskew run whose packet carries a
service tag (``+test=deskew +seed=12 +service_tag``, on three clock sets at
the top). Each case judges the records of its own flows and prints its
verdict. The frame builder's double-tag header fault puts a second tag
behind a 0x88A8, since a bare 0x88A8 is a valid tag. In release 1.3 these
runs came as a patch to release 1.2's bench, and the positive cases and the
tagged deskew run were seen to fail on release 1.2's RTL (run record
Service-tag bench, which lists the cases). The partition's unit bench also
takes a 0x88A8 frame as tagged and expects no event from a 0x9100 tag or from
a second tag.

``make sim-4state-tag`` runs ``+test=service_tag +seed=11`` in the four-state
simulator with the checker bound, and judges it as ``make sim-4state``. It
fails with two unknowns at the end of the first frame on port 6, which is 64
bytes long and carries two service tags::

   ERROR: xcheck: cnla_tb.dut.u_port6.u_parser.q_frame_fields is 00001001111010111xxxxxxxx00 at 291.383 ns
   ERROR: xcheck: cnla_tb.dut.u_port6.u_classify.d_class is xx0000 at 291.383 ns

The unknown bits are the opcode register and the class decoded from it. The
top bit of byte 16, the inner tag's first byte, is set, so the parser takes
the frame for the tagged IPv6 layout, whose opcode is byte 66 in beat 2. The
frame ends in beat 1, the opcode register is not loaded, and it still holds
its start-up value. The MAC driver fills the bytes past a frame's end with
known noise, so no unknown comes from there.

The unknown reaches no control output, and the finding is listed rather than
fixed. A frame commits only when the length flag of its class is set. Both
flags are cleared in beat 0, and each is loaded from the ``tkeep`` bit of byte
B+11 or B+19 (interface, section Headers) in the beat that holds that byte,
which is the opcode's beat or a later one. A committing frame has therefore
loaded its own opcode, and in this frame
``header_ok`` and both length flags are 0, so ``class_valid`` stays 0.
``port_event`` uses the class fields only under ``class_valid``, and the next
frame on port 6 loads the opcode register again. The run shows this as well.
Every other probe stays known, including ``class_valid``, ``event_valid`` and
the filter write, and the 33 cases and 544 records pass.

Further runs of the same test support this and rule out a small fix.

* With ``port_parser`` started in two states (all 0, all 1 and three random
  draws), the run passes with no unknown and prints the same log each time.
* With every opcode register preset to the CNP opcode (0x81) and to the
  configuration opcode (0xC0), the run passes with the same 544 records.
* Loading the opcode under its byte's ``tkeep`` or under the format does not
  help, because the register is not loaded in this frame at all. On a copy
  of the RTL under ``build/``, a reset of the opcode register alone left the
  same two unknowns, since in a port's first beat the gate's enable indexes
  its table with ``format`` still unknown and loads an unknown. Only resets
  of both registers would clear it, and they would change no output.

``make sim-4state-tag`` is therefore expected to fail with these two unknowns
and no other. Any other unknown in its log is a new finding.


Lost SRAM accesses
------------------

Each SRAM's clock passes a clock gate enabled by the SRAM's chip enable, so
an access kind left out of an enable is lost rather than made without a
clock. Two faults of the sign-off configuration plant such a loss in a copy
of the RTL (``tests/faults/``):

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Fault
     - Access lost
     - Caught by
   * - ``sram_sweep_lost``
     - the initialization sweep of the notification histogram SRAM
     - the bench's runs ``resets`` and ``reset_min``, which read out bins
       that were never cleared
   * - ``sram_step_lost``
     - the scrub step's read and invalidation on way 0's SRAM pair
     - the update pipeline's unit bench (``make unit-top``), whose reduced
       count width takes entries past the idle limit

The bench does not catch the second fault. No scrub step of its twelve runs
finds an entry near the idle limit, so a step that decides on a stale word
and writes no invalidation gives the same records. The long scrub run
(``make sim-scrub``) also catches it, but it is not one of the sign-off
runs.

Scan shift
----------

``make scan-sim`` loads the routed netlist of each level in the simulator with
``test_mode`` and ``scan_en`` at 1, shifts a pseudo-random pattern through each
of the partition's 4 chains and the top's 36, and checks each chain's length
and that the pattern comes out intact (run record Scan shift through every
chain). The run has no delays, so scan-mode hold is left to flat timing. The
floorplan check counts the chains of each clock domain on the placed design.


Model checking
--------------

``make model`` runs the two Murphi models outside CI, and ``make model-faults``
applies each recorded fault to a copy and expects its counterexample. The
models, their runs and what they leave out are described in the
specification, section Model of the update rules. A model that runs past five
minutes is cut down, and the specification then says what was left out.


Coverage and mutants
--------------------

The sign-off command measures coverage (90% of lines and branches, or 85% of
toggles) and plants mutants (85% of 30 over all modules caught, and 70% of 20
more in control logic). Coverage is part of CI from RTL freeze. Mutants are part
of it from the first landing whose testbench passes, and a surviving mutant
leads to a better test.

The draw on the current RTL holds 30 mutants over all modules and 20 in
control logic. Five of them survived the testbench as it stood, which still
met both bars with 29 of 30 and 16 of 20 caught. Two cases added to the run
``throughput`` catch three of them, and the draw now gives 30 of 30 and 18 of
20. The other two survive. Mutant 92 needs a full-count run of the scrubber,
and no test within the interface reaches mutant 108.

.. list-table::
   :header-rows: 1
   :widths: 8 22 34 12 24

   * - Mutant
     - Module
     - Change
     - Before
     - Now
   * - 22
     - ``top_side_queue``
     - bit 3 of the 8 in the count of queued drop totals inverted
     - survived
     - caught by the drop totals in the few-sets window
   * - 92
     - ``top_scrub_step``
     - ``empty_asked`` set instead of cleared outside a pending
       invalidation, so the invalidation never asks for an empty slot
     - survived
     - survives, caught by the run ``scrub``
   * - 100
     - ``top_scrub_step``
     - ``phase == STEP_SLOT`` inverted in ``scrub_done``, so a step never
       leaves its scrub slot
     - survived
     - caught by the fallback before a read-out
   * - 108
     - ``top_scrub_step``
     - idle test of the stamp of the slot in A5 stuck at 0, where that slot
       writes the checked way with its own stamp as the last time
     - survived
     - survives, not reachable within the interface
   * - 109
     - ``top_slot_control``
     - ``fallback_request`` left out of the read-out grant, so a bin can
       take the scrubber's fallback slot
     - survived
     - caught by the fallback before a read-out

The few-sets window of the run ``throughput`` now carries a drop-total
``READOUT`` on port 3 halfway through. With ``exp_tready`` at 1 admission
never binds, so the window must still lose no slot, and its eight totals must
leave inside it. Mutant 22 counts no queued totals until the first is written
and then 25 to 31, which holds the events off until the last total has left.
The window then loses 7 slots.

The second case follows the one-way window. It takes the next step of
physical way 0 and blocks it with the same two keys on ports 0 and 1, queued
behind a first read-out so that their events are granted in turn from port 0.
A histogram ``READOUT`` on port 2 takes the slot after a grant of port 1, four
or six cycles before the step's scrub slot falls due 128 cycles after its
start, so the read-out's first bins meet the step's request. The case checks
that the read-out begins in its planned slot, that no record comes from the
scrub slot, and that the bins have exactly one gap, at that slot. Mutant 109
grants bin 1 in the scrub slot. Mutant 100 leaves the scrubber in the scrub
slot of the one-way window's step for good, so the next step of way 0 never
asks for one, and the bins again run without a gap.

Mutants 92 and 108 act only on a step whose way is idle, and an entry is idle
only 2^23 counts after its last event. A test of either needs 8.4 million
cycles. The run ``scrub`` of ``make sim-scrub`` took 510 and 544 s of CPU
time with them, far beyond the 40 s of the sign-off's bench runs. The run
``scrub`` catches mutant 92 in TB13, where the step busy after its read
never takes its empty slot. It passes with mutant 108. That mutant changes
the idle test only where the slot in A5 writes the checked way with its own
stamp as the last time. The stamp is younger than 2^23 counts unless the event
waited more than 2^23 cycles in its buffer, and grants stop that long only
when ``exp_tready`` stays low beyond the limit of the interface, section
Backpressure. No test within the interface reaches mutant 108.

These results come from ``signoff run signoff/cnla_top.toml --only mutants``
before and after the cases, with the same draw, from ``signoff run
signoff/cnla_top.toml --only design,bench,coverage`` after them, and from the
run ``scrub`` built with each of mutants 92 and 108 from the sign-off's
mutated RTL. The table gives each bench run's CPU time in Verilator, before
the cases from ``make sim`` and after them from the same runs of the final
bench. The machine carried other jobs during the second measurement, so the
runs that did not change took longer as well.

With the 20-bit drop count the top's draw holds other mutants, and the
whole sign-off run of ``cnla_top`` on that RTL caught 29 of 30 over all
modules and 18 of 20 in control logic. The control survivors are 92 and 109,
the latter the idle test of mutant 108 above under a new number. The new
survivor, 29, inverts the update condition of port 5's drop total in
``top_drop_totals``, so that the total takes another port's sum in every
cycle without a drop of its own. The sign-off's runs of the bench did not
catch it, and why the run ``overflow`` passes with it was not traced. The
core bench of ``make unit-top`` fails with it (port 5's total read 597, 1,077 and
1,180,850), and so does ``make sim-drop-stall`` (port 5's total read 65,635
against 0), both run on the mutated RTL by hand. The locked bench cannot
carry a case for it.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run
     - Before (s)
     - After (s)
   * - workload
     - 2.9
     - 3.4
   * - throughput
     - 5.5
     - 9.5
   * - deskew
     - 2.8
     - 2.8
   * - resets
     - 3.0
     - 3.1
   * - reset_min
     - 2.3
     - 2.9
   * - overflow
     - 2.6
     - 4.4
   * - config
     - 1.5
     - 2.6
   * - review
     - 2.0
     - 3.6
   * - cases
     - 1.8
     - 2.6
   * - scan
     - 1.0
     - 1.3
   * - all runs
     - 25.4
     - 36.1

Run alone on the build of ``make sim``, ``throughput`` took 8.0 and 8.4 s,
so the two cases add about 2.7 s to it. The sign-off's own bench check counted
43 s for all runs under the same load, above its 40 s, and passed with a note.
The second case waits more than 10,000 cycles for the next step of way 0 with
the receive clocks running. Stopping them through the wait, as the run
``scrub`` does, would cut that time.

The partition's configuration, ``signoff/cnla_port.toml``, draws its own
mutants over ``rtl/port`` in the instance ``u_port0``, and runs the bench
without ``throughput``. Its last whole run met both bars and left five
survivors. Four cases on port 0, three in the run ``config`` and one in the
run ``resets``, now catch all five, and the same draw gives 30 of 30 and 20 of
20.

.. list-table::
   :header-rows: 1
   :widths: 8 18 38 12 24

   * - Mutant
     - Module
     - Change
     - Before
     - Now
   * - 9
     - ``port_beat_reg``
     - bit 17 of the registered ``tkeep`` inverted, which marks byte 81, the
       last byte of the shortest IPv6 configuration frame without a VLAN tag
     - survived
     - caught by the shortest configuration frames
   * - 28
     - ``port_parser``
     - bit 1 of byte 13 stuck at 0 in the VLAN tag test, so that Ethertype
       0x8102 reads as a tag
     - survived
     - caught by the Ethertypes near 0x8100
   * - 29
     - ``port_filter``
     - ``rp_qpn`` of entry 0 resets to 2 instead of 0
     - survived
     - caught by the filter reset values
   * - 91
     - ``eb_write``
     - a drop counted while the write side is blocked, so an event that meets
       a full buffer as the partition first sees a core reset is counted
     - survived
     - caught by the full buffer at a core reset
   * - 93
     - ``port_filter``
     - a register clock of entry 2 stopped during a receive reset, so that
       register keeps its value
     - survived
     - caught by the filter reset values

The first case sends a configuration frame of each header format on port 0 at
its shortest length, which enables filter entry 0, and one a byte shorter,
which would disable it. A join after each frame shows the entry. With mutant 9
the frame of 82 bytes writes nothing.

The second case sends marked data frames whose Ethertype is 0x8100 with one of
its 16 bits changed, each followed by its flow's notification. None of them
carries a VLAN tag, so no join may follow. Mutant 28 takes 0x8102 for a tag
and joins the mark.

The third case fills every filter entry of port 0, applies a receive reset,
and then writes each probed entry except one register, with the probe flow's
field at 0 in that register. Two rounds probe the rp and np addresses. In the
other two, a QPN probe has a companion entry above it with the same addresses,
``rp_qpn`` at 0 and a nonzero ``np_qpn``. A notification that misses the
probe entry then takes the companion's key, and the join splits. Entry 3 has
no entry above it, and a ramp of its tracked data shows its QPNs through the
rate cut. Mutant 29 splits the join of entry 0. Mutant 93 leaves the old
address or QPNs in entry 2, whichever of its three register clocks it stops.
The sign-off's run fails at the np address probe.

The fourth case fills the 18 places of port 0's buffer while a histogram
read-out from port 1 holds the grants. One more frame then ends so that its
event reaches the write side in the first receive cycle in which the
partition sees a core reset. The interface loses that event without a drop
count, and mutant 91 counts it. A first round one cycle earlier has the event
dropped and counted, which shows that the buffer was full. After each reset an
event carries port 0's count to the top, and a drop-total read-out shows it.
The reset ends the histogram packet early, which the interface allows, so the
scoreboard now lets a reset that the test names cut a read-out short, and it
takes a record that leaves on the reset's first edge against the count before
the reset.

Each mutant was also applied to a copy of the RTL, on port 0 alone, and the
run that holds its case failed with it on the new bench. Mutants 9, 28, 29 and
93 (with each of the three register clocks) give a wrong or unexpected join in
``config``, except that a stopped QPN clock holds back the expected join until
the watchdog ends the run. Mutant 91 gives port 0 a drop total of 1 instead of
0 in ``resets``.

These results come from ``signoff run signoff/cnla_port.toml --only mutants``
after the cases, whose draw holds the five survivors under the same numbers
and changes, and from ``signoff run signoff/cnla_top.toml --only
design,bench,coverage`` after them.

The table gives each bench run's CPU time in Verilator from ``make sim``,
before the cases and after them. Other jobs shared the machine during both
measurements, and the runs that did not change moved by up to about 1 s
either way. The run ``config`` now simulates 15 us and ``resets`` 14 us. On
the copy of the RTL that carries the mutants, with all of them off and under
heavier load, the two runs took 4.3 and 3.7 s. In the sign-off's own bench
check after the cases, all runs together took 36.2 s, with ``config`` at 3.5 s
and ``resets`` at 3.0 s.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run
     - Before (s)
     - After (s)
   * - workload
     - 3.6
     - 4.1
   * - throughput
     - 10.6
     - 9.7
   * - deskew
     - 2.3
     - 1.9
   * - resets
     - 3.0
     - 3.2
   * - reset_min
     - 3.9
     - 2.9
   * - overflow
     - 4.8
     - 3.7
   * - config
     - 2.5
     - 2.5
   * - review
     - 3.3
     - 2.7
   * - cases
     - 2.3
     - 2.5
   * - scan
     - 1.2
     - 1.4
   * - all runs
     - 37.5
     - 34.5


Equivalence and crossings
-------------------------

In CI, the equivalence checker proves the last netlist of the flow (the
partition through global placement) equal to its RTL, with ``scan_en`` held at
0 and the scan outputs left out. At sign-off, the final netlist of each level is
proved equal to the synthesized one and compared with the RTL register by
register. At the top, eleven registers of the histogram that synthesis
re-encodes are listed as retimed, and what they feed rests on random runs in
that comparison, so ``make signoff`` also proves the synthesized top,
partitions included, equal to its RTL (``make equiv-top``).

The sign-off command also checks that each clock-domain crossing has a listed
scheme and the structure of that scheme: the Gray pointers and ``tc_gray``
through ``sync_2ff``, and each reset through ``reset_sync``.


Review findings and their tests
-------------------------------

The review table lists, for each fault R1 to R11, S1 to S5, M1 to M6, D1, D2,
L1, L2 and SC1 to SC7, the model run, unit bench case or testbench run that
covers it, and says where a fault is not covered yet or its case is still to
be added.
