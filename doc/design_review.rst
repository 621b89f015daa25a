=============
Design review
=============

The plan of the CNLA was reviewed twice by working concrete cases through it,
and its update rules were then model-checked. Each row below is a fault shown
with a failing case. R1 to R11 come from the first review, S1 to S5 from the
second, M1 to M6 from the model checks of the update rules, D1 and D2
from reading the admission rules of the RTL, and L1 and L2 from the first
layout of both levels. Each fault was fixed, and the specification and the
interface state the rule that followed. The last column names the model run,
unit bench case or testbench run that covers the fault. Unit bench cases are
those of the top's update-pipeline and core benches and of the partition's
bench. Testbench runs are named as the testbench names them, and a case that
no run carries yet is marked as not covered, or as to be added where the case
is planned.

The scrubber was later redesigned so that it takes no event slot, and the
amended scrubber was reviewed in the same way by a reviewer who had no part in
its design and got only the requirements and the amended specification. SC1 to
SC7 come from that review. The RTL still has the former scrubber, so rows R8,
S4, M5, D1 and D2 name the tests of the former one, and the tests of SC1 to
SC7 are to be added with the new RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - New flows G (event k - 1) and H (event k) read the same set at 2k and
       2k + 2. Both see way 3 free, because G writes it only at 2k + 7. Both
       choose way 3, and H overwrites G at 2k + 9, losing G's CE time. In a
       second form, the next event of flow F hits way 3 in the stale row and
       writes F over G after F's eviction record has left. About 1% of events
       share a set with an older event in flight.
     - high
     - Hazards are resolved by set. In A4 each write in flight to the set is
       laid over the registered row, newest first, before the hit and the victim
       are chosen, and data is forwarded by set and way.
     - Pipeline model runs ``pipeline_placement`` and
       ``pipeline_notification``. Update-pipeline unit bench, case R1 (both
       forms). Testbench run review, case of two new flows and a stale hit in
       one full set.
   * - R2
     - Three data events of one flow two cycles apart. e1 decides a cut in its
       A8, e2 suppresses its cut, and e3 forwards e2's A6 sums, which
       predate e1's cut, and applies only e2's raw decision. e3 records a second
       cut and a second reaction latency, and every second event cuts again.
     - high
     - Event k applies the final state of k - 1, after the fix-up of k - 1, in
       its A8.
     - Pipeline model run ``pipeline_regression``, where the fix-up left out
       fails. Update-pipeline unit bench, case R2 (exactly one cut for a burst).
       Testbench run review, case of a burst of one flow after its
       notification.
   * - R3
     - Event k reads at 2k + 2 and k - 3 writes at 2k + 3, and at k's A4 only
       k - 1 and k - 2 are in stage registers. With three ports carrying flows
       A, B and C in rotation, each A event reads the word of six events
       earlier and loses the previous A update.
     - medium
     - A retired-write register keeps the last write (set, way and word) for
       two cycles and joins the overlay of R1.
     - Pipeline model run ``pipeline_placement``, where the retired write left
       out fails. Update-pipeline unit bench, case R3 (three flows in
       rotation). Testbench run review, case of forwarding from one, two and
       three events back. Testbench run cases, A, B, B, A in one set.
   * - R4
     - The kit's SRAM model reloads its output at each enabled edge, writes
       included, and drives X when not enabled. At the edge that ends
       2k + 3, the write of k - 3 reloads the output, and a way select in A4
       picks another set's row or X.
     - high
     - Tag compare and AND-OR select run in A3, and the selected word, the hit
       vector and each way's valid bit, tag and last time are registered at the
       end of A3.
     - Every RTL simulation with the project's SRAM model, which drives X
       outside the valid cycle. The update-pipeline unit bench checks every
       SRAM pin in every cycle. The top met setup at SS after placement (run
       record Top through placement). Netlist simulation and signed-off timing
       are not run yet.
   * - R5
     - The kit's SRAM model ORs a write into the word. A way holding tag
       0x00A5C3 overwritten with 0x1B0004 stores 0x1BA5C7, a valid bit never
       clears, and a histogram bin at 1 written with 2 reads back 3.
     - high
     - The project's model of each SRAM replaces the word on a write and is
       used in RTL and netlist simulation. The specification records the kit
       model's behaviour.
     - Testbench run review, case of a way rewritten with a tag that shares no
       bits. Histogram bins counted past 1 in the core unit bench's read-outs
       and in the testbench run config.
   * - R6
     - The SRAMs have no reset. After power-up the valid bits are X in a
       four-state simulation (the hit vector and ``exp_tvalid`` go X) and
       random in silicon (eviction records for flows that did not exist,
       histograms starting from random counts). A core reset alone leaves
       entries stamped with the old time count.
     - high
     - After ``core_rst_n`` is released, a sweep of 256 cycles writes zero to
       all 18 SRAMs, and nothing is granted or sent until it ends. The first
       access rule includes it.
     - The testbench's four-state run. Testbench run reset_min (tables read
       back empty after power-up). Core unit bench (an event offered during the
       sweep is granted after it). Netlist runs from random start states are
       not run yet.
   * - R7
     - Port 2 is part way through a 9,000-byte frame stamped 8,000,000 when
       ``core_rst_n`` pulses. The count restarts at 0 and the buffer is
       flushed, but the receive pipeline is not. The frame's CE event then
       enters the empty buffer, and a CNP at count 1,000 reports 7.8 ms
       instead of about 1 us.
     - medium
     - When the core reset reaches a receive domain, the frame in progress is
       discarded, and only frames that start after the reset has ended are
       committed.
     - Testbench run resets (core reset with every port in mid-frame, then
       the first joins). Partition unit bench, core reset in mid-frame.
   * - R8
     - The count wraps every 2^24 counts (14.9 ms). A flow idle since T0 looks
       100 counts old at T0 + 2^24 + 100. An active flow is then evicted in its
       place at each wrap, and a flow that resumes after 15.0 ms shows a gap of
       0.09 ms.
     - medium
     - A scrubber takes one even slot every 16,384 cycles, visits all 256 sets
       in 2^22 cycles and invalidates ways idle for more than 2^23 counts, with
       an eviction record. Each valid entry is then younger than 3/4 of 2^24.
     - Model runs with the scrubber (``join_two_ways``,
       ``pipeline_notification``, ``pipeline_placement``). Update-pipeline unit
       bench at a 14-bit count, case R8 (a flow idled across a wrap) and the
       case of a way stamped after the scrub's time. Core unit bench, scrubber
       phase.
   * - R9
     - A flow at a steady 100 us spacing has gaps of 112,500 counts. The 24-bit
       gap sum wraps at n = 150 and the slope numerator becomes 1.87e11 instead
       of 0, which reports a false rate cut. A sender cut to 100 Mb/s (gaps
       of 328 us) wraps at the 46th sample.
     - high
     - Each gap saturates at 65,535 counts and n stops at 255, so the sums stay
       under 16,711,425 and 2.14e9.
     - Update-pipeline unit bench, case R9 (both). Testbench run review, case
       of a steady slow flow, then a long gap.
   * - R10
     - The outer partitions' pins are about 190 um from the arbiter. Clock to
       output, two wire runs of about 140 ps, the round-robin logic, fan-out,
       setup and uncertainty take about 800 of the 889 ps before the read
       pointer and head multiplexer add about 150 ps.
     - medium
     - ``evt_pop`` is registered in the top, and the read side keeps the
       following entry ready so that one port can still be granted in
       consecutive even slots.
     - The routed partition meets setup at SS with +107.7 ps on ``core_clk``
       (run record Partition routed: hold on the time count). Testbench run
       review, case of one port alone at its peak rate of minimum frames.
   * - R11
     - ``exp_tready`` is low for 1 us and the grants stop. A port with 2-beat
       tracked frames receives 390 events, 16 fit, 374 are dropped, and a 3-bit
       count in the next event reports 7.
     - medium
     - The drop count is 16 bits and saturates, and the top keeps a total for
       each port.
     - Testbench run overflow.
   * - S1
     - A packet both CE-marked and tracked had only one event type. Either
       its gap was counted twice or its CE time was lost.
     - high
     - The event carries independent ``ce`` and ``tracked`` flags, and one
       event sets the CE time and adds a gap sample.
     - Testbench run cases, case of CE and tracked on one frame.
   * - S2
     - Events granted out of time order (from two ports, or a long frame
       committed after a later short one) gave a difference of 16,777,214
       counts, saturated to 65,535, and a false rate cut.
     - high
     - A difference above 7/8 of 2^24 is negative. Such an event takes no
       sample and the newer last time is kept. A negative CE age gives no join.
     - Update-pipeline unit bench, out-of-order case. Testbench run cases,
       cases of an older stamp granted after a newer one and of a notification
       older than the mark. Message model runs (stamps one step late).
   * - S3
     - The address-pair key merged all queue pairs between two hosts.
     - high
     - Configuration loads both QPNs of a tracked connection into the tracking
       filter, and the key is formed from that pair.
     - Testbench run cases, case of queue pairs between two hosts.
   * - S4
     - CE and CNP times of an active flow outlived the count's wrap, so a CE
       mark 14.9 ms old read as 0.9 us.
     - medium
     - CE and CNP times have valid bits and expire after 2^20 counts at the
       next event that touches the entry. The scrubber then bounds every age
       that an event reads at 13/16 of 2^24, below the 7/8 limit.
     - Update-pipeline unit bench at both count widths, a CE mark at and one
       count past the limit. The message model checks the rule at one step
       of its count (2^20 counts).
   * - S5
     - The port budgets had no stated clock reference. Referenced to the port,
       ``ft_out`` fails. Referenced to the registers, MAC hold fails in silicon
       unless integration balances the MAC's launch clock.
     - high
     - Budgets count from the mean clock arrival at the registers. The
       integration notes give each clock's latency range per corner as a
       condition that integration must balance and check, with the planned
       caps of 350 ps and 595 ps until the clock tree run gives the figures.
     - Early sign-off of the port budgets (run record First early sign-off of
       both levels). The partition's measured latencies in the integration
       notes (run record Partition routed: hold on the time count). The top's
       latencies wait for its clock tree, and flat timing of both levels is not
       covered yet.
   * - M1
     - Data event e1 of flow F cuts in its A8. CNP e2 of F, granted in the next
       slot, found the old notification pending in its A5 and kept its time
       and sums. Fixed up only in its valid bit, e2 writes the answered
       notification back as pending. A later data event of F can cut against it
       again, and e2's notification is lost.
     - medium
     - Event k applies the cut of k - 1 in its A6, the cycle of k - 1's A8. A
       CNP behind a cut starts a new notification at its own time, with n and
       both sums at 0.
     - Pipeline model run ``pipeline_regression``. Update-pipeline unit bench,
       case R2 (a CNP and a sample right behind the cutting event). The
       testbench case TB1 is in the cases run.
   * - M2
     - ``CUT_THRESHOLD`` is written in A1 of configuration event c. The three
       data events granted before c reach their slope test after that and
       test against the new value, so a cut that grant order gives is missed,
       or one that it does not give is reported.
     - low
     - The registers are written in the configuration slot's A5 and read by
       each event in its A6, so they take effect in grant order.
     - Pipeline model run ``pipeline_regression``. Core unit bench, random
       phase with threshold writes in mid-traffic. The testbench case TB2 is
       in the cases run.
   * - M3
     - Set S is full and flow G was last touched at count 1,000. A new flow's
       event from another port, stamped 995 and granted after G's, ages G at
       (995 - 1,000) mod 2^24 = 16,777,211, the greatest in the set, and evicts
       G, the flow that was active most recently.
     - medium
     - A negative age counts as 0. If every way is newer than the stamp, way 0
       is the victim.
     - Message model run ``join_two_ways``, which ages the ways against the
       event's stamp. Update-pipeline unit bench, case of the newest
       way (both forms). The testbench case TB3 is in the cases run.
   * - M4
     - A CNP of flow F at count 5,000 is pending. Tracked data of F from
       another port, stamped 4,990 and granted after it, passes the slope
       test. It reports a reaction latency of 16,777,206 counts (14.9 ms) into
       bin 255 and clears the CNP, so the real reaction is lost.
     - high
     - A cut needs d(CNP time) not negative.
     - Message model run ``join_one_way``. Update-pipeline unit bench,
       out-of-order case (samples before the pending CNP). The testbench case
       TB4 is in the cases run.
   * - M5
     - ``exp_tready`` is held low, the export FIFO fills and a due scrub waits
       while the count runs on. An idle entry outlives 3/4 of 2^24. With CE
       and CNP times expiring after 2^21, the age that an event reads could
       already reach 2^21 + 3 × 2^22 = 7/8 of 2^24, so any delay of a scrub let
       a stored time read as negative.
     - high
     - CE and CNP times expire after 2^20 counts, which bounds the age read at
       13/16 of 2^24 and leaves 2^20 counts (0.93 ms). The interface limits
       ``exp_tready`` low to 0.93 ms, alone or added up within 3.7 ms, as a
       condition on the export receiver.
     - Message model run ``join_one_way`` with the scrub held off shows the
       failure. Update-pipeline unit bench at the 14-bit count, case TB5 (the
       scrubber held off for the limit at once and in two parts, and a quarter
       past it). The testbench case TB5 is not written yet.
   * - D1
     - A scrub that finds idle ways is granted inside a histogram read-out,
       and ``exp_tready`` is then low for about 16,000 cycles, so the next
       scrub falls due before the packet closes. The waiting scrub holds off
       the read-out slots, it waits for the last scrub's evictions to leave,
       and those wait for the packet to close. The top stops until a core
       reset (the read-out stopped at bin 163 of 256).
     - high
     - A waiting scrub holds off other slots only while it can still be
       admitted.
     - Core unit bench, phase of a scrub behind an open packet, with a
       progress watchdog. It failed at bin 162 with the old rule.
   * - D2
     - A read-out with drop totals is granted two slots after a scrub with one
       idle way, so all eight totals stay queued inside the packet, and a
       later scrub in the packet queues eight evictions. The side queue holds
       16, every read-out slot waits for room that the queue cannot free
       while the packet is open, and the top stops.
     - high
     - Inside an open packet a read-out slot leaves the queued side records
       out of its room.
     - Core unit bench, phase of drop totals behind an open packet. It failed
       at bin 10 before the change.
   * - M6
     - Every way of a set has a last time at or after an event's stamp, and
       the newest flow sits in a lower way than a flow last seen exactly at
       the stamp. Both ages read 0, the tie goes to the lower way, and the
       newest flow is evicted with its pending CE and CNP state.
     - low
     - A negative age ranks below 0. Each age carries a flag bit above it that
       is 1 when the age is not negative, so a way last seen at the stamp is
       older than a newer one. The victim compare is one bit wider, and with
       every way newer than the stamp way 0 is still the victim.
     - Message model run ``join_two_ways``, which checks the victim against
       flows last seen at the stamp as well. The fault patch
       ``victim-tie-at-stamp`` restores the tie and keeps the counterexample.
       Update-pipeline unit bench at both count widths, case M6. Testbench
       run cases, case of a way last seen at the stamp. Both failed on the
       former rule.

   * - L1
     - Flat timing of the first routed top: one Gray register in the middle of
       the spine reached the eight partitions' first synchronizer stages with
       231 ps of bit skew within one partition and 285 ps of arrival spread
       across them at SS, against 150 ps and 250 ps.
     - medium
     - One Gray register for each partition, held by layout in a region of the
       spine beside that partition's ``tc_gray`` pins.
     - Target checks, run record Target checks on the final layouts (45.7 ps
       and 63.7 ps). Core unit bench: every copy steps with the first.
   * - L2
     - The first routed top missed hold by up to 81 ps at every MAC input at
       FF. The top has no register on a receive clock, so its MAC budgets
       count from the clock at its port, while the partition had counted its
       60 ps minimum from its own registers' mean arrival, about 175 ps later.
     - high
     - The partition times its MAC stream from its ``rx_clk`` pin (10 ps
       minimum, 710 ps for ``mac_tready``) and pads its inputs past its own
       insertion.
     - Sign-off of the top, hold at FF in both modes (run record Final
       sign-off of both levels). ``mac_tready`` still misses in flat timing
       (pending list).
   * - SC1
     - A step needed W + Q + 2 free FIFO entries and an event W + Q + 1, and
       events went first. With the table full, evicting CE data on ports 0
       and 1 and ``exp_tready`` low in every even cycle (case A), or
       drop-total READOUTs and evicting data with ``exp_tready`` low at 0, 2
       and 6 mod 8 (case B), every slot with room admitted an event and the
       step never got in. Within the receiver limit, case B put two checks
       6,982,998 cycles apart, and a CE age read as negative.
     - high
     - A step needs no room. It is admitted once the side queue holds no
       eviction, and its eviction waits there like a drop total, counted in
       Q, so it is written before events and after one transfer at most. In
       cases A and B each step is admitted at its start and its eviction
       written by three cycles after its decision.
     - Core bench, cases A and B of SC1 at the full count (to be added).
       Testbench run overflow, the same two patterns (to be added). Message
       model with the step's admission and the queued eviction (to be added).
   * - SC2
     - The receiver limit did not bound the slips, because merged starts
       stretched the time between two checks past 2^22. Two stretches of
       2^20 - 1 low cycles 2^22 apart gave 6,281,220 cycles between checks and
       a CE age of 15,717,784, above 7/8 of 2^24. 516 stretches of about
       2,030 cycles, each merging a start, gave 5,245,944.
     - high
     - Starts that come while a step runs are owed and run back to back, and
       starts are 2,040 cycles apart. A step is late by at most 128 cycles
       plus the low cycles since the scrubber last owed nothing, so checks are
       at most 5,226,624 cycles apart and a CE age reads at most 14,663,808.
       The first bin of a histogram packet waits for a queued eviction. The
       limit stays a sum within 2^22 cycles, because under a limit on single
       stretches alone a receiver low for 2^20 - 1 cycles and high for one
       lets one eviction out in 2^20 cycles.
     - Core bench, case TB5 at the full count: one stretch of 2^20 low
       cycles, two stretches of 2^20 - 1 2^22 apart, and 516 stretches of
       2,030 cycles (to be added). Update-pipeline bench at the reduced width,
       TB5 in the same forms scaled (to be added). Testbench case TB11 (to be
       added).
   * - SC3
     - The specification claimed exactly 2.0 cycles per event with keys on a
       few sets. Keys alone in sets 0x00 and 0x09 both sit in physical way 0,
       and with ports 0 and 1 at their peak every step of that way took a
       scrub slot, 2.000244 cycles per event.
     - medium
     - 2.0 is stated for keys spread over all sets and for many keys in a few
       sets, and 2.000245 at the 2,040-cycle interval when every saturating
       flow sits in one physical way, which flows alone in sets that share
       r(S) or one flow on two ports give.
     - Testbench run workload in three forms: keys over all sets, 32 keys in
       four sets, and the keys of sets 0x00 and 0x09 on ports 0 and 1 (to be
       added).
   * - SC4
     - No small count width let the unit bench keep its round under a quarter
       of the count and its start interval above its longest step, which
       needed 22 bits for TB13.
     - low
     - With owed steps catching up, the interval must exceed only the mean
       step. The bench runs at 19 bits with a start every 62 cycles (round
       126,976), and TB11, cases A and B of SC1 and TB5 at the full limit run
       at 24 bits.
     - Update-pipeline bench at 19 bits, with TB13 at that width (to be
       added).
   * - SC5
     - A scrub slot wrote a zero word to way w in any case. With a data event
       that refreshes (S, w) granted two cycles before it, the overlay found
       the way live, and the zero word removed the flow without an eviction
       record.
     - low
     - The scrub slot writes the zero word only when the way is idle, and
       nothing otherwise.
     - Update-pipeline bench, TB13 with a refreshing data event in the slot
       before the scrub slot (to be added). Pipeline model with the step's
       fallback slots (to be added).
   * - SC6
     - The end of a step was not defined. Steps 71 (set 8, rank 7) and 72
       (set 9, rank 0) both check physical way 0. Had step 71 ended at its
       decision, step 72's read and step 71's pending invalidation could take
       the same odd cycle of way 0, and a second invalidation would need a
       second overlay entry. The reset rule said "sent" for a record that is
       lost unless it has been transferred.
     - low
     - A step ends when its invalidation is written or dropped, at its
       decision for a live way and at its scrub slot's A9. The next step may
       be admitted during the 2-cycle hold, which ends before that step's
       decision. The documents say written to the export FIFO or transferred.
     - Update-pipeline bench, TB10 with steps 71 and 72 back to back after a
       stall, and TB12 (to be added). Pipeline model with the hold (to be
       added).
   * - SC7
     - The fallback count did not restart while the step lacked room. 63
       writes of way w, a few cycles without room and one more write of way w
       took a scrub slot although the writes were not 64 in a row. The
       interface said that the scrubber's slot waits for FIFO room, which an
       empty slot does not need.
     - low
     - A ready step reads in any odd cycle that no write of way w blocks, so
       the count restarts there and always counts odd cycles in a row. Both
       fallback slots are granted in the next slot whatever the room, since a
       scrub slot's one record goes through the side queue.
     - Update-pipeline bench, TB13 with 63 blocked odd cycles, one free odd
       cycle and one more blocked (no slot). Core bench, an empty slot and a
       scrub slot with the FIFO full (both to be added).

The first review also checked the deskew bound, the slot parity of reads and
writes, the nine cycles from grant to write-back, the word widths, the SRAM
sizes and timing against the kit, the pin pitch on each edge, the east-west M6
use over the SRAM band (about 430 of 1,312 tracks), the ``core_clk`` insertion
over the floorplan's distances, the Gray bus skew and arrival spread, the 36
scan chains and the synchronous resets, and found them sound. The review of
the amended scrubber found sound the timing of a step beside the event writes,
the events granted from three slots before a step to two after it, the rank of
the pending invalidation and its hold, the fallback's one slot for each step,
the ages without slips, the FIFO size and the core reset in the middle of a
step.
