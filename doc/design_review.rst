=============
Design review
=============

The plan of the CNLA was reviewed twice by working concrete cases through it.
Each row below is a fault that a review showed with a failing case. R1 to R11
come from the first review and S1 to S5 from the second.
Each fault was fixed in the plan, and the specification and the interface
state the rule that followed.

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
     - Update-pipeline model (two new flows in one set, stale hit on an evicted
       flow). Testbench cases of both forms.
   * - R2
     - Three data events of one flow two cycles apart. e1 decides a cut in its
       A8, e2 suppresses its cut, and e3 forwards e2's A6 sums, which
       predate e1's cut, and applies only e2's raw decision. e3 records a second
       cut and a second reaction latency, and every second event cuts again.
     - high
     - Event k applies the final state of k - 1, after the fix-up of k - 1, in
       its A8.
     - Update-pipeline model with three or more back-to-back events on one
       flow. Testbench case of a long burst of one flow after a CNP.
   * - R3
     - Event k reads at 2k + 2 and k - 3 writes at 2k + 3, and at k's A4 only
       k - 1 and k - 2 are in stage registers. With three ports carrying flows
       A, B and C in rotation, each A event reads the word of six events
       earlier and loses the previous A update.
     - medium
     - A retired-write register keeps the last write (set, way and word) for
       two cycles and joins the overlay of R1.
     - Update-pipeline model. Testbench case of three flows granted in
       rotation.
   * - R4
     - The kit's SRAM model reloads its output at each enabled edge, writes
       included, and drives X when not enabled. At the edge that ends
       2k + 3, the write of k - 3 reloads the output, and a way select in A4
       picks another set's row or X.
     - high
     - Tag compare and AND-OR select run in A3, and the selected word, the hit
       vector and each way's valid bit, tag and last time are registered at the
       end of A3.
     - RTL and netlist simulation with the project's SRAM model, which drives X
       outside the valid cycle. Placed timing of the A3 path at SS.
   * - R5
     - The kit's SRAM model ORs a write into the word. A way holding tag
       0x00A5C3 overwritten with 0x1B0004 stores 0x1BA5C7, a valid bit never
       clears, and a histogram bin at 1 written with 2 reads back 3.
     - high
     - The project's model of each SRAM replaces the word on a write and is
       used in RTL and netlist simulation. The specification records the kit
       model's behaviour.
     - Testbench case that overwrites a way with a tag that shares no bits with
       the old one, and a histogram bin counted past 1.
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
     - Four-state reset simulation, first access after a core reset, netlist
       runs from random start states.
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
     - Reset test that pulses ``core_rst_n`` in mid-frame on each port and
       checks the first joined latency after it.
   * - R8
     - The count wraps every 2^24 counts (14.9 ms). A flow idle since T0 looks
       100 counts old at T0 + 2^24 + 100. An active flow is then evicted in its
       place at each wrap, and a flow that resumes after 15.0 ms shows a gap of
       0.09 ms.
     - medium
     - A scrubber takes one even slot every 16,384 cycles, visits all 256 sets
       in 2^22 cycles and invalidates ways idle for more than 2^23 counts, with
       an eviction record. Each valid entry is then younger than 3/4 of 2^24.
     - Update-pipeline model at a small count width. Unit bench of the update
       pipeline at a reduced count width that idles a flow across a wrap.
       Directed scrubber test.
   * - R9
     - A flow at a steady 100 us spacing has gaps of 112,500 counts. The 24-bit
       gap sum wraps at n = 150 and the slope numerator becomes 1.87e11 instead
       of 0, which reports a false rate cut. A sender cut to 100 Mb/s (gaps
       of 328 us) wraps at the 46th sample.
     - high
     - Each gap saturates at 65,535 counts and n stops at 255, so the sums stay
       under 16,711,425 and 2.14e9.
     - Testbench cases of a steady slow flow (no cut) and of a sender cut to a
       long gap.
   * - R10
     - The outer partitions' pins are about 190 um from the arbiter. Clock to
       output, two wire runs of about 140 ps, the round-robin logic, fan-out,
       setup and uncertainty take about 800 of the 889 ps before the read
       pointer and head multiplexer add about 150 ps.
     - medium
     - ``evt_pop`` is registered in the top, and the read side keeps the
       following entry ready so that one port can still be granted in
       consecutive even slots.
     - Placed timing at SS of the ``evt_*`` paths. Testbench case of
       minimum-size tracked frames on one port alone, with no drops.
   * - R11
     - ``exp_tready`` is low for 1 us and the grants stop. A port with 2-beat
       tracked frames receives 390 events, 16 fit, 374 are dropped, and a 3-bit
       count in the next event reports 7.
     - medium
     - The drop count is 16 bits and saturates, and the top keeps a total for
       each port.
     - Backpressure test that compares the reported drops with the events
       sent.
   * - S1
     - A packet both CE-marked and tracked had only one event type. Either
       its gap was counted twice or its CE time was lost.
     - high
     - The event carries independent ``ce`` and ``tracked`` flags, and one
       event sets the CE time and adds a gap sample.
     - Testbench case of CE-marked tracked data.
   * - S2
     - Events granted out of time order (from two ports, or a long frame
       committed after a later short one) gave a difference of 16,777,214
       counts, saturated to 65,535, and a false rate cut.
     - high
     - A difference above 7/8 of 2^24 is negative. Such an event takes no
       sample and the newer last time is kept. A negative CE age gives no join.
     - Testbench case of a long frame on one port committed after a later
       short frame on another. Update-pipeline model with stamps out of order.
   * - S3
     - The address-pair key merged all queue pairs between two hosts.
     - high
     - Configuration loads both QPNs of a tracked connection into the tracking
       filter, and the key is formed from that pair.
     - Testbench case of two tracked connections between one pair of hosts.
   * - S4
     - CE and CNP times of an active flow outlived the count's wrap, so a CE
       mark 14.9 ms old read as 0.9 us.
     - medium
     - CE and CNP times have valid bits and expire after 2^20 counts at the
       next event that touches the entry. The scrubber then bounds every age
       that an event reads at 13/16 of 2^24, below the 7/8 limit.
     - Unit bench at a reduced count width with a CE mark aged past the limit
       before its CNP. Update-pipeline model.
   * - S5
     - The port budgets had no stated clock reference. Referenced to the port,
       ``ft_out`` fails. Referenced to the registers, MAC hold fails in silicon
       unless integration balances the MAC's launch clock.
     - high
     - Budgets count from the mean clock arrival at the registers. The
       integration notes give each clock's latency range per corner as a
       condition that integration must balance and check, with the planned
       caps of 350 ps and 595 ps until the clock tree run gives the figures.
     - Sign-off timing of the port budgets, flat timing of both levels, and
       the latency table after the clock tree.

The first review also checked the deskew bound, the slot parity of reads and
writes, the nine cycles from grant to write-back, the word widths, the SRAM
sizes and timing against the kit, the pin pitch on each edge, the east-west M6
use over the SRAM band (about 430 of 1,312 tracks), the ``core_clk`` insertion
over the floorplan's distances, the Gray bus skew and arrival spread, the 36
scan chains and the synchronous resets, and found them sound.
