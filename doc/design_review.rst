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
bench. Testbench runs and their cases are named as the testbench names them,
and a fault, or a form of it, that no test carries is marked as not covered.

The scrubber was later redesigned so that it takes no event slot, and the
amended scrubber was reviewed in the same way by a reviewer who had no part in
its design and got only the requirements and the amended specification. SC1 to
SC7 come from that review. The RTL now has the scrub step of the
specification, section Scrubber and modular time, and the tests of the former
scrubber were removed with it. Rows R8, S4, M5, D1 and D2 therefore name the
tests of the scrub step that bear on them. Both models carry the scrub step,
all eleven runs pass, and each of the 29 fault patches gives its
counterexample (run record Model check of the scrub step). The update-pipeline
bench runs at 24 bits and at a 19-bit count with a step every 62 cycles, and
the core bench at 24 bits. The testbench carries the scrub step's cases at the
full count in the runs scrub and backpressure, which ``make sim-scrub`` runs
outside the sign-off's list. No run record holds a result of the unit benches
or of these two runs on the design with the scrub step, so the rows name these
tests without a result.

E1 to E5 come from the review of the service-tag ECO of the partition for
release 1.3 (interface, section Headers). Their fixes are in the ECO's flow and
sign-off configurations, and the run record Service-tag ECO of the
partition gives the results of their checks. The check that E3 names, one
``make signoff`` run of all four configurations, is release 1.3's release
run, in which all four gave SIGNOFF PASS (run record Release 1.3). The make
targets that these rows name stand at release 1.3's commit (2439d5b), since
the ECO's flow left the main line when release 1.4 took the change into the
RTL.

P1 to P5 come from the review of the power recovery of release 1.4, which
gates each SRAM's clock by its chip enable and removes hold pads and repair
cells at their cause. The rows say which run of release 1.4 covers each, and
which of those runs has not been made yet.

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
       SRAM pin in every cycle. The top's sign-off on its aimed layouts passed
       its slack check, setup at SS included (run record Port registers aimed
       in the top's clock tree), and its netlist simulation check ran the
       testbench on the synthesized and final netlists with the project's
       SRAM model and passed.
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
     - Pipeline model runs ``pipeline_scrub_step``, ``pipeline_scrub_stamps``,
       ``pipeline_scrub_one_way``, ``pipeline_scrub_fallback`` and
       ``pipeline_scrub_backpressure``, which check each step's idle test and
       eviction record, and message model runs ``join_one_way``,
       ``join_two_ways`` and ``join_readout``, which check the wrap bound.
       Update-pipeline unit bench at the 19-bit count, case R8 (a flow idled
       across a wrap), and at both widths the case of scrub steps on four sets
       of idle flows. Core unit bench, phase of scrub steps through five sets.
       Testbench run scrub, in which the calibration step, and the step of
       each case that leaves its entry idle, must evict an entry idle for more
       than 2^23 counts at the full count.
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
     - The drop count is 20 bits, sized for the longest stall that the
       interface allows (specification, section Drop count), and saturates.
       The top keeps a total for each port.
     - Testbench run overflow. The partition's unit bench carries 65,635
       drops and the saturation at 1,048,575, the top's core bench adds
       counts above 65,535, and ``make sim-drop-stall`` drops 65,635 events
       of one port in a 190,000-cycle stall and reads them in its total.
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
     - Update-pipeline unit bench at both count widths, case of CE times
       expiring at the age limit (a CNP at the limit joins, one count past it
       does not). The message model expires CE and CNP times after one step of
       its count (2^20 counts) and checks in every run that no time is read
       past 7/8 of the count, and the fault patch ``expiry-two-steps`` fails
       that check in ``join_two_ways``. Testbench run backpressure, case TB5,
       which checks that a CE time about 14.6 million counts old reads as
       expired. No test
       checks the bound of 13/16 of 2^24 on its own.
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
       notes (run record Partition routed: hold on the time count). The
       integration notes, section Clock latency, give the latencies of both
       levels from the top's layout. The project's flat check of both levels
       passed in both modes at SS, TT and FF on the closure layouts (run record
       Outline goals, the MAC edge and the ECO stage).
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
     - Message model run ``join_two_ways`` shows the failure with each of the
       fault patches ``scrub-held-off``, which lets the count run on for two
       steps, twice the receiver's limit, and ``expiry-two-steps``, which
       expires CE and CNP times after 2^21 counts. Every message run passes
       with the count running on for one step while an eviction waits.
       Testbench run backpressure, case TB5 (``exp_tready`` low for 2^20 - 64
       cycles across a step that finds its way idle with the FIFO full). The
       limit in two parts and a stretch past the limit are not covered,
       because the update-pipeline unit bench lost its case TB5 with the
       former scrubber.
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
     - Message model run ``join_one_way`` with the fault patch
       ``scrub-holds-readout``, which lets an owed step hold off events and
       read-out slots and deadlocks. Every message run checks that each owed
       step can go on, and ``pipeline_scrub_backpressure`` checks that each
       owed step can end while its eviction is held for any time. Core unit
       bench, phase TB11 (steps that find idle ways while a histogram packet
       is open, the drop totals are queued and the export is stalled), under
       the bench's progress watchdog. Testbench run scrub, case TB11 open
       packet. The core bench's phase of the former scrubber, which failed at
       bin 162 with the old rule, was removed with that scrubber.
   * - D2
     - A read-out with drop totals is granted two slots after a scrub with one
       idle way, so all eight totals stay queued inside the packet, and a
       later scrub in the packet queues eight evictions. The side queue holds
       16, every read-out slot waits for room that the queue cannot free
       while the packet is open, and the top stops.
     - high
     - Inside an open packet a read-out slot leaves the queued side records
       out of its room.
     - Message model run ``join_one_way`` with the fault patch
       ``readout-counts-side-queue``, which deadlocks only because the run's
       FIFO holds two entries. The failing case needs the former scrubber's
       eight queued evictions. With the step's one eviction the design's 16
       entries no longer need the rule (specification, section Model of the
       update rules), so the failure is not covered at the design's sizes.
       Core unit bench, phase TB11 (a read-out with the drop totals and steps
       that find idle ways inside the open packet). Testbench run scrub, case
       TB11 open packet. The core bench's phase of the former scrubber, which
       failed at bin 10 before the change, was removed with that scrubber.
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
       run cases, case of a victim chosen between a way seen at the stamp and
       newer ways. Both failed on the former rule.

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
       sign-off of both levels). The project's flat check passed in both modes
       at SS, TT and FF on the closure layouts, and the top's sign-off on them
       had no slack item open (run record Outline goals, the MAC edge and the
       ECO stage).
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
     - Core unit bench at the full count, phases SC1 case A and SC1 case B,
       each over the eight steps of one set (every step admitted at its start,
       its eviction written within three cycles of its decision, no fallback
       slot). Testbench run backpressure, cases SC1 case A and SC1 case B,
       each over the eight steps of one set. The full lengths of 2^21 and
       2,796,200 cycles are not run. Message model runs ``join_one_way``,
       ``join_two_ways`` and ``join_readout`` with the step's admission and
       its queued eviction, where the fault patch ``step-before-record`` fails
       ``join_two_ways``, and pipeline model run
       ``pipeline_scrub_backpressure``, where ``ready-beside-eviction`` fails.
       Neither model holds the FIFO room that cases A and B turn on.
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
     - Testbench run backpressure, case TB5, with one stretch of 2^20 - 64
       low cycles from before a step that finds its way idle with the FIFO
       full. The steps owed meanwhile must check within 1,048,704 cycles of
       their starts, a step after the catch-up must run at its start, and a CE
       time about 14.6 million counts old must read as expired. Testbench run
       scrub, case TB11 between packets, for the first bin that waits for a
       queued eviction. Core unit bench, phase TB11 (owed steps catch up after
       a stall of ten intervals). Update-pipeline unit bench, case SC6 (two
       owed steps run back to back after a stall). Message model runs with the
       count running on for one step while an eviction waits, and
       ``pipeline_scrub_backpressure``. The two stretches of 2^20 - 1 low
       cycles 2^22 apart and the 516 stretches of 2,030 cycles are not
       covered, and the catch-up over many sets and the count of owed steps
       are not modelled.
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
     - Testbench run workload, keys over all sets (figure
       ``bench_core_cycles_per_event``). Testbench run throughput, the
       few-sets window (32 keys in four sets on all eight ports, no slot
       without an event) and the one-way window (keys alone in sets 0x00 and
       0x09 on ports 0 and 1, one slot without an event for each step of
       physical way 0 and none for the other steps).
   * - SC4
     - No small count width let the unit bench keep its round under a quarter
       of the count and its start interval above its longest step, which
       needed 22 bits for TB13.
     - low
     - With owed steps catching up, the interval must exceed only the mean
       step. The bench runs at 19 bits with a start every 62 cycles (round
       126,976), and TB11, cases A and B of SC1 and TB5 at the full limit run
       at 24 bits.
     - Update-pipeline unit bench at 19 bits with a step every 62 cycles,
       where the cases TB9, TB10, SC6 and the four forms of TB13 run as at
       24 bits. Core unit bench at 24 bits, phases TB11, SC1 case A and SC1
       case B. TB5 at the full limit runs only in the testbench run
       backpressure.
   * - SC5
     - A scrub slot wrote a zero word to way w in any case. With a data event
       that refreshes (S, w) granted two cycles before it, the overlay found
       the way live, and the zero word removed the flow without an eviction
       record.
     - low
     - The scrub slot writes the zero word only when the way is idle, and
       nothing otherwise.
     - Update-pipeline unit bench at both widths, case TB13 with a refreshing
       event before the scrub slot (the flow stays and the scrub slot writes
       nothing). Pipeline model run ``pipeline_scrub_step``, where the fault
       patch ``scrub-slot-zero-word`` erases a flow without an eviction
       record, and run ``pipeline_scrub_fallback`` with the step's fallback
       slots. The testbench has no case of this form.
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
     - Update-pipeline unit bench at both widths, case SC6 (rank 7 of one set
       and rank 0 of the next on one physical way, back to back after a stall
       of the side queue), and case TB10 (a hit in each slot from the
       admission to two cycles after the invalidation's write). Pipeline model
       run ``pipeline_scrub_step``, where the fault patch
       ``no-invalidation-hold`` fails, and run ``pipeline_scrub_one_way``, in
       which every step checks the way of the step before. Core unit bench,
       phase TB12 (a core reset in each cycle of a step from its admission to
       the end of its hold). Testbench run scrub, case TB12 (a core reset at
       the step's decision), and case TB15 (steps 4167 and 4168 back to back
       on physical way 0 after step 4166's eviction waited behind a held
       histogram packet, the second admitted within the first one's hold).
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
     - Update-pipeline unit bench at both widths, case TB13 with 63 blocked
       odd cycles, one free and one more blocked (no fallback slot, and the
       step reads in the free odd cycle), and in the forms busy before and
       after the read (one scrub slot, one empty slot). Pipeline model run
       ``pipeline_scrub_fallback``, where the fault patches ``no-scrub-slot``,
       ``no-empty-slot`` and ``drop-on-other-set`` fail. Testbench run scrub,
       cases TB13 before read and TB13 after read. Testbench run throughput,
       case of the fallback before a read-out (a step of physical way 0
       blocked while a histogram read-out starts, whose scrub slot comes ahead
       of the read-out's bins). A scrub
       slot and an empty slot granted with the FIFO full are not covered.
   * - E1
     - The tag test is not one net of release 1.2's final netlist. A
       CE-marked IPv4 data frame has 0x88A8 at bytes 12 and 13. With only the
       test's true net patched and its complement built apart, ``format[1]``
       reads 1, the frame parses as tagged IPv6 and gives no event. 52
       registers depend on the test
       (``format``, ``header_ok``, ``ce``, ``source_fold`` and
       ``destination_fold[31:16]``).
     - high
     - The test is traced back from the 52 registers in release 1.2's final
       netlist, and every net that carries the test or its complement is
       patched at the root of each buffer tree and clone. The patched netlist
       is proved equal to the resynthesized RTL before routing.
     - The trace (``make eco-trace``), which must find one root, the
       complement only behind an inverter of it, and 52 registers. The
       equivalence check of the patched netlist before routing (``make
       equiv-patch-eco``) and in the ECO's sign-off. The testbench's
       service-tag cases on the ECO's netlist.
   * - E2
     - The spare budget counted every gate. Only NAND2, NOR2, AOI22 and OAI22
       form an AND, 32 gates in the eight islands. A compare of 16 literals
       needs at least 15 two-input gates and the beat flip-flops give only
       QN, so the compare uses up every such gate of several islands. An x1
       merge gate that drives the root's load rises slowly at SS.
     - medium
     - Only the AND-capable gates are counted. The old root is driven through
       the island's INVx4 or BUFx4, and the islands nearest the beat
       registers and the root are used first.
     - The ECO's spare count in its run record (12 gates of three islands and
       one INVx4, sharing the existing product of the high nibble of byte
       12). The partition's setup slack at SS on those endpoints in the ECO's
       sign-off.
   * - E3
     - ECO configurations that reuse the release's names share its build
       folders and rows of ``runs/signoff.csv``, and they break each other's
       record and the top's levels check. A top that reads the new partition
       views but lists the unpatched parser RTL fails the levels check and
       never sees a service-tagged frame.
     - high
     - Each ECO configuration has its own name (``cnla_port_service_tag``,
       ``cnla_top_service_tag``) and includes its level's locked limits. The
       top's configuration uses a design list with the patched partition RTL
       and bench, and points its ``cnla_port`` macro at the ECO's views and
       report.
     - All four configurations signed off in one ``make signoff`` run,
       release 1.3's release run.
   * - E4
     - The ``layers`` key of ``[frozen]`` names the layers that stay. Listing
       the changed layers there (M2, V1) fails the check on the first
       rerouted net.
     - medium
     - ``layers`` names the layers left alone (V3, M4, V4 and M5). M1 is
       not among them, because the check counts the new V1 vias' M1
       enclosures, although the merged M1 of the GDS is unchanged. The
       changed layers are a figure of their own, from a comparison of the
       two layouts layer by layer (``make eco-layers``: V1, M2, V2 and M3).
     - The frozen check of the ECO's sign-off. The layer comparison in the
       ECO's run record.
   * - E5
     - The fallback could not pass. New cells placed with every old cell in
       place fail ``keep = ["base_layers"]``.
     - medium
     - Whether the ECO is metal-only is decided before routing, from the
       traced netlist and the spare count. An ECO that holds the placement
       instead would get keeps that state what it holds (placement, ports,
       pins, pin order and outline), and the README would say that the
       base-layer masks change.
     - The decision and its count in the ECO's run record (metal-only, the
       spares carry the patch).
   * - P1
     - Gated histogram SRAMs draw less than the required 1.5 mW in the
       workload. ``power.macro_mw`` adds its figure to every instance of a
       master, and the histograms share ``fakeram_256x64`` with the eight sums
       SRAMs, so raising them adds up to about 14 mW to ``power_mw`` and takes
       the top over 80 mW. Leaving it out breaks the IR rule.
     - high
     - The drop is judged in a second top configuration, ``cnla_top_ir``,
       which includes the locked limits and adds 1.5 mW to each SRAM master.
       The power goal is judged in ``cnla_top``, which adds nothing. Both
       sign off the same layout.
     - Both top configurations, in whole sign-off runs on the layouts of the
       20-bit drop count: the top's own configuration read 63.119 mW against
       its goal of 80 mW, and ``cnla_top_ir``, with every SRAM 1.5 mW higher (90.119 mW), a drop of
       1.35% on VDD and 1.61% on VSS (run record
       ``drop_count_stall``), the same in the release flow's run of commit
       c03be45.
   * - P2
     - The top stands at 46.3% of 56,607 um², so removing about 740 um² of
       cells takes it below 45%, while its repair cells and hold pads hold
       about 1,800 to 2,100 um². The partition, at 58.2% of 3,299.5 um², falls
       below 57% after about 40 um².
     - high
     - Removal is bounded to about 700 um² at the top and 35 um² in the
       partition, less the new gates, and spent on the cells that toggle
       most. Cells shown to be unneeded beyond that are listed with their
       area for a later area recovery with a smaller outline.
     - The utilization check on release 1.4's layouts and the removal table
       in its run record. On the layouts of the 20-bit drop count the check
       passes at 58.6% in the partition, whose die is held while its buffer
       entries grew, and 46.1% at the top (run record ``drop_count_stall``).
       Ordering all four partition chains by leaf had left the partition at
       56.9% (run record ``power_recovery_layout``).
   * - P3
     - The SRAM pins see 479.3 to 505.6 ps at SS and the registers up to
       509.4 ps. Within the 100 ps skew the earliest SRAM pin can move about
       70 ps earlier at SS, which is only about 38 ps at FF, where the 50 ps
       SRAM hold binds. Removing every SRAM input pad would need about 92 ps
       at SS and a skew of 122 ps.
     - medium
     - The SRAM clock gates are hung on the tree 20 ps ahead of the
       registers' mean at SS, the offset is stated at both corners, and the
       SRAM input pads stay for the hold that remains. On the layouts of the
       20-bit drop count the SRAM pins come 19.0 ps ahead of the top
       registers' mean at SS and 12.4 ps at FF.
     - The project's skew check with the SRAM pins included, and hold at FF
       in sign-off. On the layouts of the 20-bit drop count the skew of
       ``core_clk`` over both levels is 74.2 ps at SS with the SRAM pins, and
       sign-off's hold slack +9.9 ps (run record ``drop_count_stall``).
   * - P4
     - Release 1.2 met the top's 314.1 pF with 225.9 pF of quiet pins and
       wire and 88.0 pF of cells, with no margin. Removing 8,000 buffers and
       pads takes about 4 pF of input pins, and the droop at 15.39 pC per
       edge becomes 49.7 mV, over the 49 mV allowed. No sign-off check judges
       dynamic drop.
     - medium
     - Each level's decap is derived again from its quiet capacitance in
       release 1.4 and the clock and sequential charge of the edge on which
       every gate opens, not from the gated workload's average.
     - The derivation in the specification (``make decap-budget-port``,
       ``make decap-budget-top``) and the decap placed on the layouts of the
       20-bit drop count: 157.3 pF at the top, and 9.0 pF in the partition
       against 94.2 pF needed, which ``signoff/pending`` lists.
   * - P5
     - The partition drew 1.2987 mW against a target of 1.30 mW. The 13-cell
       metal change of release 1.3 moved it by 5.9 uW, and release 1.4
       rebuilds the partition from the RTL. About 900 of its 1,641 pads were
       thought to sit on MAC inputs and about 370 on receive-to-core scan
       paths.
     - medium
     - The partition is held to 1% over release 1.3 (``power_mw`` at most
       1.312 in its configuration), its pads and repair cells are counted by
       cause before the change, and a partition lever is taken only if it is
       shown at placement to save more than the rebuild spread.
     - The partition's power goal, which the whole sign-off run of the
       partition with the 20-bit drop count met at 1.2679 mW (run record
       ``drop_count_stall``), and the count by cause in the
       run record ``power_recovery_before``, which found 812 pads on MAC
       inputs and none on receive-to-core scan paths. No partition lever was
       taken.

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
