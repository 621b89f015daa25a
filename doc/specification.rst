==================
CNLA specification
==================

The congestion notification loop analyzer (CNLA) watches the RoCEv2 traffic of
eight 200GbE ports of the fabric monitor ASIC. It pairs each congestion
notification packet (CNP) with the CE-marked data that caused it, detects when
the sender has cut its rate, and keeps histograms of the notification latency
and the reaction latency. The ASIC taps 32 ports and carries four CNLA blocks.

The block is built in ASAP7 at two levels. The port partition is hardened once
and placed eight times. The top holds the shared logic, all 18 SRAMs and two
register stages of a bus that belongs to the neighbouring fabric block. Formats,
registers and the rules that you can observe at the ports are given in the
interface document. This document gives the design behind them, with its sizes,
margins, floorplan and clocking.

.. list-table::
   :header-rows: 1
   :widths: 16 14 24 20 26

   * - Level
     - Module
     - Instances
     - Cells (estimate)
     - Cells (measured)
   * - port partition
     - ``cnla_port``
     - ``u_port0`` to ``u_port7`` in ``cnla_top``
     - 22,000
     - 7,666 synthesized, 10,189 placed
   * - top
     - ``cnla_top``
     - 1
     - 17,000 besides the partitions, and 18 SRAMs
     - 28,904 synthesized, 58,960 placed
   * - placed total
     -
     -
     - 193,000
     - 140,472

Ports 0 to 3 are the north partitions and ports 4 to 7 the south partitions,
each row from west to east. The estimates are those of the plan. The measured
counts are sign-off's synthesized and placed cell counts of release 1.2 (run
record Release 1.2), spare cells included. The placed total of 193,000 was an
estimate of the plan, and it is corrected to the design as built, at the
largest buffer depth that the specification accepts. Nothing was padded to
reach it.


Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 20 16 18 12 12

   * - Clock
     - Frequency
     - Period used
     - Uncertainty setup / hold
     - Mode
     - Source
   * - ``core_clk``
     - 1.125 GHz
     - 0.8889 ns
     - 25 / 10 ps
     - func
     - chip PLL
   * - ``rx_clk0`` to ``rx_clk7``
     - 781.25 MHz ±100 ppm
     - 1.2798 ns
     - 35 / 10 ps
     - func
     - SerDes of each port
   * - ``scan_clk``
     - 200 MHz
     - 5.0 ns
     - 35 / 10 ps
     - scan
     - tester

The receive clocks are asynchronous to each other and to ``core_clk``. The
receive period used for timing is the fast end of the ±100 ppm range. There are
no divided or generated clocks. Each level owns its clock roots, and each clock
passes a ``clock_mux`` in the level that uses it, which selects ``scan_clk``
when ``test_mode`` is 1. The partition muxes ``rx_clk`` and ``core_clk``, and
the top muxes ``core_clk`` for the logic of the top. ``core_clk`` also clocks the
feed-through bus. The modes are ``func`` and ``scan`` (shift).


Data flow
---------

Each partition receives its MAC's 256-bit AXI4-Stream on the port's recovered
clock. It parses each frame through the base transport header (BTH), forms at
most one 112-bit event for CE-marked data, tracked data, CNPs and configuration
frames, stamps it with its copy of the top's time count, and writes it into an
elastic buffer that the top reads on ``core_clk``.

The top grants one event in each even ``core_clk`` cycle (a slot), hashes its
flow key into an 8-way flow table of 2,048 entries, and updates the entry in a
read-modify-write of nine cycles. It joins each CNP to the pending CE mark of its
flow, fits a line to the gaps between the flow's data packets after each CNP to
detect the rate cut, and counts both latencies in two histograms. Records leave
on a 128-bit AXI4-Stream through an export FIFO.


Port partition
--------------

Parser
~~~~~~

The receive pipeline runs on ``rx_clk`` in five steps.

1. Beat register of the MAC stream (291 bits).
2. Header capture of beats 0 to 2, with the start-of-frame stamp taken from the
   synchronized time count.
3. Field extraction, with offsets selected by the tag test and the IP version,
   the filter match, the flow key and the classification.
4. Event formation, committed at ``tlast`` only if ``tuser`` is 0.
5. Elastic buffer write.

The layout is selected from beat 0. The tag test on bytes 12 and 13 is true
for 0x8100 (``customer_tag``) or 0x88A8 (``service_tag``), and their OR
(``vlan_now``) moves the layer-3 offset L3 of the interface, section Headers,
from 14 to 18. The IP version is bit 7 of the Ethertype's first byte, byte 16
when the test is true and byte 12 otherwise. The test and the version form the
layout number that the beat-0 register ``format`` holds. The headers of all
four layouts are checked side by side, a tagged layout passes only while the
test is true, and ``header_ok`` is the OR of the four. The Ethertype at L3 - 2
must be 0x0800 or 0x86DD, so a second tag or any other tag Ethertype fails
every layout and gives no event.

Releases up to 1.2 compared bytes 12 and 13 with 0x8100 alone, so a frame
with 0x88A8 there took the untagged layout, failed the Ethertype check, gave
no event and wrote no register. Release 1.3 added ``service_tag`` to the test
as a metal-only change (section Service-tag change of release 1.3), and from
release 1.4 the test stands in the RTL as above.

All fields lie in the first three beats, because the last byte that the parser
reads is byte 85 (a tagged IPv6 configuration frame). Configuration frames
also write the partition's tracking filter, in the ``rx_clk`` domain. The write
is made from the classification stage, one cycle before the event register, so
a frame that starts in the cycle after the configuration frame's last beat is
already compared with the new value. A tracked connection is keyed by its QP
pair, which configuration loads into the filter. This keeps the queue pairs
between two hosts apart. A tap sees the reaction point's QPN in CNPs and the
notification point's QPN in data, and it cannot pair the two without the
filter. Untracked traffic is keyed by the address pair alone.

Elastic buffer
~~~~~~~~~~~~~~

The buffer holds ``EB_DEPTH`` entries of 112 bits in flip-flops, the whole
event word. It is written on ``rx_clk`` and read on
``core_clk``. ``EB_DEPTH`` is even, from 8 to 16, and the plan was to set it
after the first synthesis to the value that brings the partition nearest 22,000
cells. That synthesis gave 7,666 cells at a depth of 16 and 6,211 at a depth of
8 (run record First synthesis of both levels), so no accepted depth comes near
the estimate. ``EB_DEPTH`` is therefore 16, the largest accepted value, which
also absorbs the longest bursts. No logic was added to reach the estimate.

The read side holds the head entry in the ``evt_data`` and ``evt_valid``
registers and keeps the following entry ready in a second register. An entry
leaves the array, and its place is free for the write side, when it moves into
that second register. The buffer therefore holds ``EB_DEPTH`` + 2 events, 18 as
built. ``evt_pop`` is registered in the top before it reaches the partition,
because the round trip of about 950 ps from the partition's registers to the
arbiter and back does not fit one cycle. With the following entry ready, the
head register is reloaded in the cycle after ``evt_pop``, so one port can still
be granted in consecutive even slots.

The drop count of the write side is receive-domain state. It is cleared by a
receive reset and by the write of the event that carries it, and it survives a
core reset.

Drop count
^^^^^^^^^^

The count must not saturate in any stall that the interface allows, because a
port's drop total is the sum of the counts that its events carry. A busy port
receives at most one minimum frame of two beats every two ``rx_clk`` cycles,
one event every 2.56 ns. While the port is not granted, its buffer stays full
and each of these events is dropped. The longest time without a grant to one
port is the sum below.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Cause
     - ``core_clk`` cycles
   * - ``exp_tready`` low, at most 2^20 cycles within any 2^22 (interface,
       section Backpressure), so a gap shorter than 2^22 cycles holds no more
     - 1,048,576
   * - Read-outs of both histograms started by ``READOUT`` events of the seven
       other ports, one between two grants of the port in round-robin order,
       512 even slots each
     - 7,168
   * - Seven other events granted ahead of the port, one even slot each
     - 14
   * - Room in the export FIFO after the stall, 14 free entries at most
       (section Export FIFO and admission), one record leaving a cycle
     - 15
   * - Fallback slots in the high cycles above, one slot in 64 at most
     - 113
   * - The pointer crossing back to the write side (section Gray pointer
       crossing), three ``rx_clk`` cycles
     - 5
   * - Total
     - 1,055,891

This is 938.6 us at 1.125 GHz, in which a busy port drops up to 366,629
events, so the count needs 19 bits. It has 20, carried in bits [79:64] and
[107:104] of the event word (interface, section Event word), and saturates at
1,048,575. That is a factor of 2.8 above the bound, for a receiver that holds
``exp_tready`` low for longer than the interface allows.

Gray pointer crossing
^^^^^^^^^^^^^^^^^^^^^

Each side keeps its pointer as an index from 0 to 2 ``EB_DEPTH`` - 1 and sends it
to the other side as a Gray code register, which passes through a ``sync_2ff``
on the other clock. No logic lies between the Gray register and the first
synchronizer stage. The crossing is safe for three reasons.

* One bit of the code changes per increment, including the wrap. Let 2^m be
  the smallest power of two that is at least 2 ``EB_DEPTH``. The pointer uses
  the middle 2 ``EB_DEPTH`` codes of the m-bit reflected Gray sequence,
  starting at index 2^(m-1) - ``EB_DEPTH``. Codes i and 2^m - 1 - i of that
  sequence differ only in the top bit, and the wrap from the last code back
  to the first therefore changes one bit. At a depth of 12, for example, the
  pointer runs through the 5-bit codes of indices 4 to 27. At depths of 8 and
  16 the range is the whole sequence.
* The specification's limit on bit-to-bit skew of a Gray bus is 150 ps, well
  under the shortest time between two changes of a pointer (0.889 ns on the
  read side, 1.28 ns on the write side). A sample therefore sees either the old
  or the new value, not a mix, and a first stage that goes metastable
  resolves to one of the two.
* The limit on the delay of a Gray bus is 800 ps, under both periods. A
  change is therefore present at the first stage before the next edge, and
  the other side sees it within three of its cycles (up to one for the phase
  and two stages).

Each side converts the pointer it receives back to an index before it
compares. The buffer is full when the write index leads the read index by
``EB_DEPTH`` and empty when they are equal. The pointer seen across the
crossing is late but not wrong, so the write side can only see the buffer
fuller than it is and the read side only emptier. A late pointer costs latency
and not an entry.

A reset zeroes a pointer, and that jump is not a Gray step. Each side therefore
clears its own pointer only after the other side can see the reset level. The
write side clears its pointer one ``rx_clk`` cycle after a receive reset starts,
and the read side two ``core_clk`` cycles after a core reset starts. The reset
level leaves first and crosses through the same kind of synchronizer, so the
other side is already flushing, and ignores the pointer, when the jump arrives.
A side that is flushed by the other domain's reset clears its pointer at once.

Depth and burst absorption
^^^^^^^^^^^^^^^^^^^^^^^^^^

A single port can produce an event every 2.56 ns (two-beat frames), which is
about one every 2.9 core cycles. From the write of an entry until the write
side sees it free again takes about 11 ns (estimate), made up of three core
cycles for the write pointer to cross, one to load the following-entry
register, up to three for the grant slot and ``evt_pop``, one for the read
pointer's Gray register, three receive cycles back and one for the write side's
compare. A single port at its peak therefore holds about five entries, and the
smallest accepted depth of 8 carries one port alone without loss.

The top grants one event every 1.78 ns for all eight ports together, which is
70 million events per second for each port when all are busy, or about a
quarter of the minimum-size packet rate of a 200GbE port. When several ports
are busy at once the buffers absorb the difference. With all eight ports
producing minimum-size tracked events at their peak, each port is granted once
in eight slots (every 14.2 ns), and its buffer fills at about 0.32 entries per
ns. The 18 events that a depth of 16 holds then absorb such a burst for about
56 ns, and the 10 of a depth of 8 for about 31 ns. Beyond that, events are
dropped and counted.


Top
---

Time count and slots
~~~~~~~~~~~~~~~~~~~~

The time count tc is a 24-bit binary counter that is 0 while the core reset is
applied and advances by one in each ``core_clk`` cycle after. Its Gray code is
registered once for each partition, and each copy drives one partition's
``tc_gray``. Layout holds each copy in a region of the spine beside that
partition's ``tc_gray`` pins, so that the bits of one partition travel over
short, similar wires and the partitions sample the count within the arrival
spread. A single register in the middle of the spine gave 231 ps of bit skew
and 285 ps of spread at SS (run record First run of the target checks). The
count
wraps every 2^24 counts (14.9 ms). A slot parity toggle, 0 in reset, marks the
even cycles. Event k is granted in cycle 2k (A0), reads the flow table in cycle
2k + 2 (A2) and writes it back in cycle 2k + 9 (A9).

Slots and arbiter
~~~~~~~~~~~~~~~~~

Each even cycle after the SRAM sweep is one slot, and it goes to at most one of
three users, in this order of priority.

1. The scrubber's fallback slot (a scrub slot or an empty slot), which the
   scrubber asks for only when traffic has kept one way busy for 64 odd
   cycles.
2. A histogram read-out, which asks for one slot for each bin.
3. The events of the eight ports.

The scrubber takes no slot otherwise, because its steps use odd cycles in which
a way SRAM is idle (section Scrubber and modular time). A fallback slot is
granted in the slot after it is asked for, whatever the room in the export
FIFO, because a scrub slot's one record goes through the side queue and an
empty slot has none. Events therefore never pass it, and it never waits on an
open histogram packet. A read-out request holds off events until it is
admitted, even in a slot where it is not admitted itself. A histogram read-out
takes every slot that a fallback does not take until its bin 255 has been
granted, except that the first bin of each packet waits while the side queue
holds an eviction (section Export FIFO and admission). Events therefore wait at
least 512 cycles for each histogram and can be dropped at the elastic buffers
meanwhile.

In a slot that is left to the events, the arbiter grants one port with
``evt_valid`` in round-robin order, and its pointer moves past the granted port.
The granted event and its 3-bit port number are registered, and a one-hot
``evt_pop`` register goes back to the ports. Every event takes its slot,
whatever its type. A configuration event uses no table entry, and an event of
type 2'b11, which the partitions never send, only adds its drops to the port's
total.

Event pipeline
~~~~~~~~~~~~~~

Each stage is one ``core_clk`` cycle.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - A0
     - slot choice, grant, ``evt_pop``, event register with its port number
   * - A1
     - hash of the key to set and tag (CRC-32), or the set of a scrub slot. A
       configuration event is decoded, and a ``READOUT`` command starts the
       read-out. The port's drop total adds the event's drops.
   * - A2
     - read of all eight way pairs at the set (even cycle), and compare of the
       set with the three slots ahead and with the scrub step's set
   * - A3
     - tag compare and age of the last time beside each way, AND-OR select of
       the hit way's 192 bits, the ages and tag compares of the three writes
       ahead, and the way ranks of the set. The results are registered.
   * - A4
     - overlay of the writes in flight to the same set, newest first, with a
       scrub step's pending invalidation at its rank among them, then hit and
       victim choice. A scrub slot checks its one way and hands an eviction to
       the side queue.
   * - A5
     - forwarding by set and way, expiry of CE and CNP times, join decision,
       gap, both latencies
   * - A6
     - fix-up from the cut of the event ahead, sum of gaps, index times gap
       (radix-4 Booth, carry-save, prefix adder), threshold times n, Booth
       digits of the slope test, cut precondition, histogram bins. The top
       registers are read here.
   * - A7
     - slope test rows (radix-4 Booth) reduced to two by carry-save adders,
       histogram read announced
   * - A8
     - final addition and sign of the slope test, rate-cut decision, CNP time
       cleared on a cut, write data, record, histogram read at the bin (even
       cycle)
   * - A9
     - flow-table write of the hit or victim way and histogram write (odd
       cycle), record to the export FIFO

The multipliers of A6 and A7 follow the radix-4 recoding of Implementation of
Radix-4 (32 bit) Booth Multiplier using VHDL, section Modified Radix-4 Booth
Multiplier, and reduce their partial products with carry-save adders as in
Design and Implementation of Efficient Adder Based Floating Point Multiplier,
section 3.3.7 (Carry save adder).

Top registers
~~~~~~~~~~~~~

A configuration event is decoded in A1, but ``CUT_THRESHOLD``,
``CUT_MIN_SAMPLES`` and ``HIST_SHIFT`` are written only at the end of the
configuration slot's A5. Every event reads them in its A6 and carries what it
needs (threshold times n, the cut precondition, the bins) down the pipeline.
An event granted before the configuration event reaches its A6 before the
write and keeps the old values, and an event granted after it sees the new
ones, so the registers take effect in grant order. ``CUT_MIN_SAMPLES`` is
stored already raised to 2, because it is never read back. A ``READOUT`` write
acts in A1.

Flow table
~~~~~~~~~~

The table has 256 sets of 8 ways. Each way is one 256x128 and one 256x64 SRAM.
The regression is of gap against the sample index 1 to n. The sums of the
index are functions of n and are not stored.

.. list-table:: 128-bit way word
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - 127
     - valid
   * - 126:103
     - tag
   * - 102
     - CE time valid
   * - 101:78
     - CE time
   * - 77
     - CNP time valid
   * - 76:53
     - CNP time
   * - 52
     - last time valid (a data time is present)
   * - 51:28
     - last time
   * - 27:0
     - 0

.. list-table:: 64-bit way word
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - 63:56
     - sample count n
   * - 55:32
     - ``sum_y``, the sum of the gaps
   * - 31:0
     - ``sum_xy``, the sum of index times gap

A new entry stores 0 in its CE and CNP time fields unless the event sets them,
and its last time is the event's time. An invalidation by the scrubber clears
the valid bit of its way. The other bits of both words of that way are then
not defined, because nothing reads them while the way is invalid.

Each way SRAM is single-ported and sees one read and one write per event, so
event reads use even cycles and event writes odd cycles. A scrub step reads or
writes one way in an odd cycle that no event write uses. The read data of an
SRAM is valid only in the cycle after the read edge, because the model reloads
its output at each edge, writes included, and a gated SRAM holds a stale output
through its idle cycles (section Memories and wrappers). Nothing uses the read
data after A3 for that reason, and the A3 registers hold what later stages need.

Every pin of the flow-table SRAMs is driven from a register, because the
controls cross the whole band. The next cycle's enables, write enables,
address and write data are worked out one cycle ahead (the read of the slot in
A1, the write of the slot in A8, a scrub step's read or invalidation, or the
sweep) and registered. Each way has its own address register, because a scrub
step uses one way at another set than the event write beside it. The write
data has one copy for the west half of the band (ways 0 to 3) and one for the
east half (ways 4 to 7), except its valid bit (bit 127), which has a register
for each way and is 0 for an invalidation. The run record Registered SRAM
controls at the top gives the slack that the registered controls recovered.

Victim choice
~~~~~~~~~~~~~

On a miss an invalid way is taken first, the lowest rank among them.
Otherwise the way with the greatest age d(last time) against the event's stamp
is taken, the lowest rank on a tie. A way whose last time is newer than the
stamp (a negative age) ranks below age 0, so a stamp that arrives out of order
never evicts a flow active after it while another way was last seen at or
before the stamp. When every way is newer than the stamp, all tie and rank 0 is
the victim.

The ways of set S are ranked from physical way r(S), where r(S) is
S[2:0] XOR S[5:3] XOR {1'b0, S[7:6]}. Rank i is physical way (i + r(S)) mod 8,
and the rank is the way index of the interface, so nothing changes at the
ports. With ranks equal to physical ways, flows that each have a set of their
own would all sit in way 0, every event write would fall on that one way SRAM,
and the scrubber could not reach it without a slot. Starting each set at r(S)
spreads such flows over the eight ways as their sets differ. A3 decodes r(S)
into the start of the search for an invalid way and into the rank order of each
pair of ways, and registers both, so the choice in A4 gains one gate.

Each age is formed with a flag bit above it, which is 1 when the age is not
negative. A negative age is held as 0 with its flag at 0, so the victim
compare is one bit wider than the count and all negative ages are equal. The
ages of the row are formed in A3 and those of the writes ahead in A3 as well,
so A4 only overlays and selects.

Update hazards
~~~~~~~~~~~~~~

Event k reads its set at 2k + 2, but events k - 1, k - 2 and k - 3 write at
2k + 7, 2k + 5 and 2k + 3, and their updates are not yet in the row it reads.
About 1% of events share a set with an older event in flight. The pipeline
resolves these hazards by set, not by tag, in three places.

* In A4, each write in flight to the same set is laid over the registered row,
  newest first, before the hit and the victim are chosen. Events k - 1 and
  k - 2 come from their stage registers (way, tag, valid and last time), event
  k - 3 from a retired-write register that holds the last write for two
  cycles, a scrub slot from its invalidation mask, and a scrub step's pending
  invalidation from its own register, at the rank given in section Scrubber
  and modular time. Two new flows in one set therefore cannot take the same
  way, and an event cannot hit a flow that an older event is evicting.
* In A5, a hit takes its word from the write that A4 found for it, newest
  first: the A6 result of k - 1, the final write word of k - 2, the retired
  word of k - 3, and otherwise the registered row.
* In A6, event k applies the cut of k - 1 when k hit the way that k - 1 writes.
  The cut is decided in k - 1's A8, which is the same cycle, so the select is
  the last gate before k's A6 register. A data event then finds no CNP pending
  and cannot cut again. A CNP that found a notification pending in A5 starts a
  new one instead: its time becomes the CNP time, and n and both sums restart
  at 0. Cuts of k - 2 and older are already in the word that k forwarded.

With these, each event sees the entry as if the events before it had finished,
which is the rule in the interface, section Flow table.

Regression and slope test
~~~~~~~~~~~~~~~~~~~~~~~~~

Each gap saturates at 65,535 counts and n stops at 255, which fixes the widths
of the sums.

* ``sum_y`` is at most 255 × 65,535 = 16,711,425, under 2^24.
* ``sum_xy`` is at most 65,535 × (1 + 2 + ... + 255) = 65,535 × 32,640
  = 2,139,062,400 (2.14e9), under 2^32.

A sender that slows down after a CNP spaces its packets further apart, and the
gap grows with the sample index. For x = 1 to n, the sums of the index are
sx = n(n + 1)/2 and n(n + 1)(2n + 1)/6 for the squares, so

   n Σx² - sx² = n²(n + 1)(2n + 1)/6 - n²(n + 1)²/4 = n²(n² - 1)/12.

The least-squares slope is (n ``sum_xy`` - sx ``sum_y``) / (n Σx² - sx²), and
the denominator is positive for n ≥ 2. The slope exceeds ``CUT_THRESHOLD``/256
counts per sample exactly when

   3072 (n ``sum_xy`` - sx ``sum_y``) > ``CUT_THRESHOLD`` n² (n² - 1),

since 3072 = 256 × 12. This comparison needs no division. A cut needs n ≥ 2,
so the hardware divides both sides by n and tests the sign of

   3072 ``sum_xy`` - 1536 (n + 1) ``sum_y`` - ``CUT_THRESHOLD`` n (n² - 1) - 1,

which is not negative exactly when the slope is above the threshold. Its terms
are bounded as follows.

* 3072 ``sum_xy`` and 1536 (n + 1) ``sum_y`` are each at most 6.57e12.
* ``CUT_THRESHOLD`` n (n² - 1) is at most 65,535 × 255 × 65,024 = 1.09e12.

Every partial result stays under 2^43 in magnitude, and the test runs over 48
bits. A6 forms ``CUT_THRESHOLD`` × n (at most 16,711,425, 24 bits) and the
radix-4 digits of 3(n + 1) and n² - 1. A7 lays out 19 rows (``sum_xy`` shifted
by 11 and by 10, six digit rows of 512 × 3(n + 1) × ``sum_y``, nine digit rows
of the threshold term, the Booth corrections and the -1) and reduces them to
two. A8 adds the two rows and takes the sign.

A cut also needs a CNP pending that is not newer than the data event
(d(CNP time) not negative) and n ≥ ``CUT_MIN_SAMPLES``. A data event stamped
before the pending CNP would otherwise report a reaction latency of nearly
2^24 counts.

Scrubber and modular time
~~~~~~~~~~~~~~~~~~~~~~~~~

Times are compared modulo 2^24, and a difference is exact only while both
times lie within one wrap. The scrubber keeps them there without taking an
event slot. It checks one way of one set at a time, and it reads and writes
that way in odd cycles in which no event writes it. An odd cycle carries at
most one event write (A9), so at least seven way SRAM pairs are idle in it.

The bounds below hold while two checks of one (set, way) are less than 2^22
cycles apart, which the pacing gives while every step takes its time within 128
cycles of its start (section Waits and fallback below).

* A valid entry's last time is younger than 2^23 + 2^22 = 12,582,912 counts
  (3/4 of 2^24), because a way that is just under the idle limit at one check
  is caught at the next, which comes less than 2^22 cycles later.
* A CE or CNP time older than 2^20 is cleared by the next event that touches
  its entry. An event that reads such a time therefore reads it at most 2^20
  counts after the last event that touched the entry, plus the longest that the
  entry can stay valid without a touch, which is the bound above. The age that
  an event reads is at most 2^20 + 3 × 2^22 = 13,631,488 counts (13/16 of 2^24).
* Ages above 7/8 of 2^24 (14,680,064 counts) are taken as negative, which leaves
  2^21 counts (1.86 ms) for stamps that arrive out of order. Out-of-order stamps
  come from two ports, or from a long frame committed after a later short one,
  and differ by far less.

Pacing
^^^^^^

A step timer runs from the end of the SRAM sweep and marks a start every 2,040
cycles, always in an even cycle. Each start adds one to a count of owed steps,
and each step takes one off when it is admitted. Step n, the n-th step since
the sweep, checks rank n mod 8 (section Victim choice) of set n / 8 mod 256,
with the quotient rounded down. The eight ways of a set are therefore checked
in rank order over 16,320 cycles, and every way of the table once in a round
of 2,048 steps, 4,177,920 cycles (3.71 ms). The round is 16,384 cycles shorter
than 2^22. On time, no (set, way) waits more than 4,177,920 + 128 = 4,178,048
cycles from one check to the next, and the rest of the spare is margin for the
slips of section Backpressure and catch-up.

One step runs at a time. A start that comes while a step still runs is owed,
and owed steps run back to back, each as soon as it is ready, so the scrubber
skips no way and catches up by itself after it has been held back. The count
of owed steps is 10 bits wide and saturates at 1,023. Under the export
receiver's limit it never exceeds 516.

Step
^^^^

Let (S, w) be the set and physical way of a step, and R the odd cycle in which
it reads.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Cycle
     - Work
   * - R - 1 (even)
     - Admission. The step is ready (a start is owed, the step before has
       ended, and the side queue holds no eviction) and way w is not the way
       that the slot in A8 writes in R. The read controls of way w (enable,
       address S) are registered, and the time count of this cycle is the
       step's time t_s.
   * - R (odd)
     - Way pair w reads set S, beside the A9 write of another way if there is
       one.
   * - R + 1 (even)
     - The read data is valid. The valid bit, tag and last time of the 128-bit
       word are registered at the end of the cycle. The 64-bit word is not
       used.
   * - R + 2 (odd)
     - Overlay and idle test. An idle way gives one eviction record to the side
       queue, and the step posts an invalidation of (S, w). Otherwise the step
       ends here.
   * - from R + 8 (odd)
     - The invalidation is written in the first odd cycle in which no event
       writes way w, and the step ends.

The overlay at R + 2 takes in every write that was not yet in the row at R.
These are the writes of the slots in A9, A7 and A5, which write at R + 2,
R + 4 and R + 6 and whose ways are known since their A4. Each of them that
writes (S, w) is laid over the registered word, newest first, as in an event's
A4. The slot in A9 gives its write word and the slot in A7 its A6 result. For
the slot in A5 both ages are formed, of its stamp and of the stored last time
that it may keep, and its keep select comes last. The slot in A3 reads at
R + 1, after the step. The step is therefore applied after the slots granted
before its admission cycle and before the slot granted in that cycle.

The overlaid way is idle if it is valid and its age at t_s is above 2^23
counts, a negative age counting as 0. An idle way gives an eviction record
with set S, the overlaid tag and t_s. A step needs no room in the export FIFO,
and its eviction waits in the side queue like a drop total (section Export
FIFO and admission).

Pending invalidation
^^^^^^^^^^^^^^^^^^^^

The invalidation is a write in flight like the writes of events.

* Every event that reads set S before the invalidation is written lays it over
  its row in A4. There it ranks below the writes of slots granted in or after
  the step's admission cycle and above the writes of slots granted before it,
  which the step has already taken in. The events' sets are compared with S
  in A2.
* It is written in the first odd cycle from R + 8 in which no event writes
  way w. R + 8 comes after the writes of the three slots that the step took in,
  so the invalidation never lands before one of them. Way w's address register
  takes S, its write enables are set, and the valid bit of its write data is 0.
* From R + 8 on, an event that writes (S, w) was granted after the step. It
  found the way invalid and allocated it, so its write already carries the
  invalidation, which is then dropped and not written.

The step ends when its invalidation is written or dropped, and the next step
can be admitted in the even cycle after that. The invalidation stays in the
overlay for two more cycles, through the A4 of the last event that read the
old row, as the retired-write register does. This hold overlaps the next
step's admission and read, but it ends before that step's decision, four cycles
after the write, so the overlay never holds two invalidations. Two steps in a
row can check one physical way (step 71, rank 7 of set 8, and step 72, rank 0
of set 9, are both way 0), and the next read never meets a pending write of
its own way because the step before has ended first.

Waits and fallback
^^^^^^^^^^^^^^^^^^

Traffic in which every event writes way w keeps a step from reading that way
and keeps a pending invalidation from being written. Only then does the
scrubber take a slot, in one of two forms. Either is granted in the slot after
it is asked for, ahead of read-outs and events (section Slots and arbiter).

* A ready step stays ready until it reads, and it reads in the first odd cycle
  that no write of way w blocks. It counts the odd cycles in which that write
  keeps it from reading, and the count restarts at any odd cycle that no way-w
  write blocks, so it always counts odd cycles in a row. After the 64th the
  step asks for a scrub slot, the slot that the former scrubber took, in which
  no event is granted. The scrub slot reads all ways of S in its A2, checks way
  w alone in its A4 with the overlay of an event, and queues at most one
  eviction record. If the way is idle, it writes a zero word to way w in its
  own A9, a cycle without an event write, and otherwise it writes nothing,
  because a data event granted just before it may have refreshed the way. Its
  time t_s is the count of its grant cycle, and the step ends at its A9.
* A pending invalidation counts the odd cycles from R + 8 in which a write of
  way w keeps it out, again in a row. After the 64th it asks for an empty
  slot, in which nothing is granted. The A9 cycle of that slot carries no
  write, and the invalidation is written then.

A step uses at most one of the two, so the fallback costs at most one slot for
each step, or one slot in 1,020. Traffic that stays in one physical way takes
it only for the steps of that way, one step in eight.

Ordinary traffic never takes a fallback. An odd cycle is free for way w
whenever the slot granted nine cycles before it writes another way or none,
which is the case for a slot without a valid port, a configuration event, a
read-out slot and an event of a flow stored in another way. A fallback
therefore needs 64 events in a row, over 128 cycles, all of flows that sit in
physical way w. Flows of one set never share a way, so many keys in a few sets
fill the ways of those sets and spread their writes over all eight. A flow
that is alone in its set sits at rank 0, physical way r(S), and such flows
share a way where their sets share r(S), one pair of sets in eight (sets 0x00
and 0x09 are both way 0). A single port gives at most one event in about 2.9
cycles, so a run of 64 also needs at least two ports whose traffic all falls
in that way, such as two such flows at their peak, or one flow that arrives on
two ports.

A ready step takes its time t_s within 128 cycles, which are 64 odd cycles of
waiting and the scrub slot granted in the next even cycle. Its invalidation is
written within 271 cycles, which are a read 127 cycles after the step became
ready at the latest, 64 odd cycles of waiting from R + 8 and the nine cycles
from an empty slot's grant to its A9. With ``exp_tready`` at 1 its eviction is
written within 521 cycles of its decision, because a packet that is open then
closes within the 510 cycles of its bins and the 9 to the last bin's A9, and
the first bin of the next packet waits for the eviction. A step therefore ends
within 660 cycles of being ready, well inside the 2,040 cycles between starts,
so a step that starts on time never finds the step before still running.
Without a fallback or an open packet, steps run back to back in 4 cycles (way
not idle) or 10 (idle way, invalidation at R + 8).

Backpressure and catch-up
^^^^^^^^^^^^^^^^^^^^^^^^^

Only an eviction waits for ``exp_tready``. A step needs no room, nor do its
read, its invalidation or its fallback slots. The next step waits until the
eviction has been written to the export FIFO, and that needs one transfer at
the port at most, outside an open histogram packet. At an even cycle the free
entries are never fewer than the weights W of the slots in flight. While the
eviction waits, nothing is admitted, because an event or a read-out slot then
needs W + 2 entries and the eviction needs W + 1. A write of a slot in flight
takes an entry that W had kept, and a transfer frees one. The first transfer
therefore makes room, and the eviction is written within two cycles of the
first cycle in which ``exp_tready`` is 1.

Case A of finding SC1 in the design review shows the difference. The table is full, ports 0
and 1 send CE-marked data of new keys, so that every event evicts, and
``exp_tready`` is low in every even cycle and high in every odd one. The former
rule admitted a step only with W + Q + 2 free entries, while at every even
cycle the free entries were at most W + Q + 1, and an event took every slot
that had W + Q + 1. The step never got in. Now a step that is due in even cycle
c is admitted in c, because the side queue holds no eviction (unless the slot
in A8 writes way w), and its eviction is queued at c + 3. At c + 4 the free entries are W or W + 1, and no event is
admitted, since an event needs W + 2. The eviction is written at c + 4, or
after the transfer of c + 5 at c + 6, and the next step can go on. In case B,
with drop-total READOUTs from port 0, evicting data from port 1 and
``exp_tready`` low in cycles 0, 2 and 6 mod 8, the step is admitted in the same
way at its start, and its eviction is written by c + 6 ahead of the queued
totals.

After a stall the owed steps run back to back. Each takes at most 660 cycles
plus the low cycles of ``exp_tready`` that fall while it runs, and the starts
come 2,040 cycles apart, so every owed step gains at least 1,380 cycles on the
starts. A step is therefore late, with its t_s after its start, by at most 128
cycles plus the low cycles since the scrubber last owed nothing. 2^20 low
cycles are made up within 760 steps, and the scrubber owes steps for at most
760 × 2,040 + 2^20 + 128 = 2,599,104 cycles, within one window of 2^22 cycles.
The interface, section Backpressure, allows at most 2^20 low cycles within any
2^22 cycles. No step is then later than 2^20 + 128 = 1,048,704 cycles, and at
most 516 steps are owed.

Two checks of one (set, way) are then at most 4,177,920 + 1,048,704 =
5,226,624 cycles apart. An idle entry can outlive 3/4 of 2^24 by up to
1,032,320 counts, and an event reads a CE or CNP time at most
2^20 + 2^23 + 5,226,624 = 14,663,808 counts old, which is 16,256 under 7/8 of
2^24.

A limit on single stretches alone would not do, because every idle way needs a
transfer. A receiver that is low for 2^20 - 1 cycles and high for one, over and
over, lets one eviction out in each 2^20 cycles, and the scrubber falls behind
without bound. The limit therefore counts low cycles within a window, and
2^22 cycles holds the longest catch-up. It counts every low cycle, although
stretches as short as those of cases A and B hold no step back, because a
histogram packet under backpressure holds an eviction for as long as the
receiver takes to accept 256 records. Beyond the limit an idle entry can
outlive the bound above, and a stored time can read as negative, which keeps a
CE or CNP time that should have expired and skips a gap sample.

Reduced count width
^^^^^^^^^^^^^^^^^^^

The update-pipeline bench also runs the scrubber at a 19-bit count with a start
every 62 cycles, so that flows idle across a wrap in a short run. Every limit
scales with the count. The round is 126,976 cycles, 4,096 under 2^17, the idle
limit is 2^18, the expiry 2^15, ages above 458,752 are negative, and the
``exp_tready`` limit is 2^15 low cycles within any 2^17. Two checks are then at
most 126,976 + 128 + 32,768 = 159,872 cycles apart, and a CE age reads at most
2^15 + 2^18 + 159,872 = 454,784, which is 3,968 under the negative limit.

The waits that do not scale must stay inside the 62 cycles between starts on
average. An idle step takes 10 cycles, and the traffic of TB13, in which one
step in eight takes up to 272 cycles, costs under 43 cycles a step. A step held
by a fallback makes the next steps late by 210 cycles at most, inside the
spare. A histogram packet holds an eviction for up to 520 cycles, more than
eight starts, so TB11 runs at the full 24-bit count. So do the cases that check
the figures of this section at full size: cases A and B of finding SC1 in the
design review, and TB5 at the full limit with the stretches of finding SC2.

Core reset
^^^^^^^^^^

A core reset clears the step timer, the step count and the count of owed
steps, the step that is running (its registered word, its pending invalidation
and that entry of the overlay, its wait counts and its fallback request), the
side queue with its eviction record, and the export FIFO. Nothing of the step
needs to survive, because the sweep that follows writes 0 to every word of
every way. An invalidation that was pending, or was being written when the
reset arrived, finds its way invalid after the sweep, and a queued eviction
record is lost like the records in the FIFO (interface, section Resets). The
first step starts 2,040 cycles after the sweep ends, at rank 0 of set 0.

Histograms
~~~~~~~~~~

Each histogram is one 256x64 SRAM, with the 32-bit count in bits [31:0]. An
event reads its bin in A8 if it joins or if it may cut (the cut precondition
of A6 holds), because whether it cuts is decided in A8 itself and the SRAM's
controls are registered a cycle ahead. The bin is written in A9 only when the
event joins or cuts, with the read data plus one, saturating. The write data is
formed from the SRAM output in that cycle, and it is the one SRAM input that
does not come from a register. The address and the enables do. The next slot's
read comes after that write, and back-to-back events on one bin need no
forwarding. A read-out slot reads the bin in A8 and writes 0 in A9 in the same
way.

Export FIFO and admission
~~~~~~~~~~~~~~~~~~~~~~~~~

The export FIFO holds 16 records of 128 bits, and the output register of the
stream holds one more. Records of events and read-out slots are written in A9
(odd cycles). Scrub evictions and drop totals wait in a side queue and are
written on even cycles. A scrub step's eviction enters the queue at its
decision and a scrub slot's in its A4. The queue holds one eviction at most,
because a step is ready only after the eviction of the step before has been
written to the export FIFO.
A waiting eviction leaves before waiting drop totals, and drop totals leave for
ports 0 to 7 in order.

Each slot is admitted against a weight, the most records that it can produce.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Slot
     - Weight
     - Records
   * - data event, CNP
     - 1
     - A miss can evict but cannot join or cut, because the new entry has no
       CE or CNP time. A hit can join (CNP) or cut (data) but evicts nothing.
   * - configuration event, type 2'b11
     - 1
     - none. A ``READOUT`` for drop totals queues eight side records.
   * - histogram read-out slot
     - 1
     - one
   * - scrub slot
     - 0
     - at most one eviction, through the side queue
   * - empty slot
     - 0
     - none

The arbiter admits an event or a read-out slot only if the free FIFO entries
are at least the weights of the slots still in flight, plus the side records
still queued, plus 1. Inside an open histogram packet a read-out slot leaves
the queued side records out of that sum, because they cannot leave before the
packet closes. Counting them stopped the top for good when a scrub inside a
packet filled the queue to 16. The first bin of each packet is admitted only
while the side queue holds no eviction. Without that rule, histogram read-outs
granted back to back under backpressure could keep an eviction from the free
even cycles between packets for as long as they went on, and the scrubber
would fall behind without bound. Fallback slots need no room (section Slots
and arbiter).

A scrub step is not a slot and needs no room. Its eviction counts as a queued
side record from the step's decision, or from a scrub slot's A4, so side
writes, which need more free entries than the weights in flight, come before
events, which need the weights plus the queued records plus 1, at least two
more than the weights while an eviction waits. The most that admission asks
for is 14 free entries (four slots in flight, one eviction and eight drop
totals), so the 16 entries, which the former scrubber's eight evictions set,
leave room to spare.

A side record is written on an even cycle only while the free entries exceed
the weights in flight and no histogram packet is open, so it never takes room
that a slot was admitted on, and it never falls inside a histogram packet.
While ``exp_tready`` is 1 the FIFO drains one record per
cycle, faster than the pipeline fills it, and admission binds only under
backpressure. Loss therefore happens only at the elastic buffers, where it is
counted.

Read-out
~~~~~~~~

A ``READOUT`` write is taken in A1 of its configuration event. A histogram
read-out runs one slot for each bin, bins 0 to 255, the notification histogram
first when both are asked for. Drop totals are queued as eight side records at
once and are written when the FIFO has room and no histogram packet is open.
A ``READOUT`` that arrives while a read-out is running is ignored as a whole. A
read-out is running while a histogram is asked for, is being read out or has a
slot in flight, and while drop totals are still queued.

Throughput
~~~~~~~~~~

The top takes one event in each even slot, 562.5 million events per second.
The scrubber takes no slot in ordinary traffic, so a saturated workload
measures exactly 2.0 core cycles per event with keys spread over all sets. The
same holds for many keys in a few sets, because the flows of a set fill its
ways and spread their writes over all eight way SRAMs. When every saturating
flow sits in one physical way, each step of that way takes a scrub slot or an
empty slot. That is one slot in 8 × 1,020 = 8,160, or 16,320 / 8,159 =
2.000245 cycles per event. Flows that are each alone in sets that share r(S)
give this (keys in sets 0x00 and 0x09 at the peak of two ports), and so does
one flow that arrives on two ports. The fallback never costs more than one slot
for each step, 2,040 / 1,019 = 2.00196 cycles per event (section Scrubber and
modular time). A histogram read-out takes 256 slots when it is asked for.

The testbench measures three saturated workloads: keys spread over all sets,
many keys in four sets (all 32 ways used), both expected at 2.0, and one key in
set 0x00 on port 0 with one in set 0x09 on port 1, both at their peak, expected
at 2.000245. The runs count a fallback slot as a slot in use, and their
measured figures are kept in the run records.

Feed-through
~~~~~~~~~~~~

The feed-through is two plain ``core_clk`` register stages of 513 bits
(``ft_in_*`` to stage 1 to stage 2 to ``ft_out_*``) with no reset and no other
logic. Its two stages are fixed by the neighbouring block's protocol. The
registers are in the scan chains like the others.


Memories and wrappers
---------------------

SRAMs, clock gates, clock muxes, synchronizers and reset synchronizers are used
only through the wrappers ``sram_256x128``, ``sram_256x64``, ``clock_gate``,
``clock_mux``, ``sync_2ff`` and ``reset_sync``. The SRAM wrappers are the only
place where a macro is named, and ``clock_gate`` the only place for the clock
gate cell.

Each SRAM wrapper clocks its macro through a ``clock_gate`` of its own. The
gate's enable is the wrapper's ``ce``, the registered chip enable of the cycle,
which also drives the macro's ``ce_in``, and its test enable is ``scan_en``, as
for every other clock gate. An access of any kind sets the chip enable and
therefore clocks the macro, so no separate enable can miss one. An access that
is left out of the chip enable where it is formed (``top_update`` for the ways,
``top_histogram`` for the histograms) is lost. In scan shift the gates are open.

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - SRAMs
     - Clocked for
     - Cycles clocked, at one event every two cycles
   * - ``u_entry`` and ``u_sums`` of each way
     - the read in A2 of every data event, CNP and scrub slot, the write of
       the hit or victim way in A9, a scrub step's read and invalidation, the
       sweep
     - 9 of 16
   * - ``u_hist_notify``, ``u_hist_react``
     - the bin read in A8 and write in A9 of an event that joins or may cut, a
       read-out slot, the sweep
     - only for joins, possible cuts and read-outs

At one event every two cycles the 16 way SRAMs are clocked 18 times for each
event instead of 32, which saves about 21 mW of internal power at 1.125 GHz
by the charge of the SRAM view (section Power grid and IR drop).

The kit's SRAM model ORs the write data into the word. A tag 0x00A5C3
overwritten with 0x1B0004 would read back 0x1BA5C7 and a valid bit could not
clear. It also drives X at an edge where it is not enabled. The project's model
of each SRAM replaces the word on a write and gives read data only in the cycle
after a read edge, and X after any other edge. All RTL and netlist simulations
use it. A gated macro sees no edge in an idle cycle, so its output holds the
last read, or X after a write, until it is clocked again. Nothing reads an SRAM
output later than the cycle after its read (A3 for an event, R + 1 for a scrub
step, A9 for a histogram bin), so the held value is not used.

The SRAMs have no reset. After the core reset is released, a sweep writes zero
to addresses 0 to 255 of all 18 SRAMs, one address per cycle (256 cycles). No
event is granted, no scrub step runs and no record is written to the export
FIFO until it ends, and the scrubber's step timer starts only then. The sweep
also removes entries stamped with the time count from before the reset.

Clock gating
~~~~~~~~~~~~

A register group that loads in few cycles takes its clock from a
``clock_gate`` whose enable is the group's load condition and whose test enable
is ``scan_en``. A group that resets has the reset in its enable, because the
reset is synchronous and needs the clock. Groups of fewer than 8 bits, and
groups whose enable is high in most cycles, stay on the free-running clock.
Each new gated block below also keeps its load condition inside the block.
Verilator clocks a gated register after a reset release that a bench drives on
the clock edge, and the register must hold there as it does in hardware.

Release 1.4 gates the following groups, which release 1.3 clocked in every
cycle. The saving is an estimate from release 1.3's workload power per
register (run record Power recovery: where release 1.3's power goes, section
Clock-gating coverage), less about 0.4 uW for each new gate at the top and 0.5
uW in the partition. The drop count still takes its clock on every written
event, about 8% of the receive cycles in that run.

.. list-table::
   :header-rows: 1
   :widths: 12 30 8 34 16

   * - Level
     - Registers
     - Bits
     - Enable
     - Saving (mW)
   * - top
     - ``u_update.u_step.owed``
     - 10
     - reset, or a step falls due (below saturation) or is taken, but not both
     - 0.013
   * - top
     - ``u_update.u_step.step_rank``, ``step_set``
     - 11
     - reset, or the step advances
     - 0.014
   * - top
     - ``u_update.u_step.step_time``
     - 24
     - admission, or the grant of the step's scrub slot
     - 0.034
   * - top
     - ``u_update.u_step.check_set``, ``check_way``
     - 16
     - reset, or admission
     - 0.021
   * - top
     - ``u_update.u_step.word_*``, ``set_a5``, ``set_a7``, ``set_a9``
     - 52
     - the step's word phase (R + 1)
     - 0.071
   * - partition
     - ``u_eb_write.drops``
     - 20
     - reset, a written event, or a drop below saturation
     - 0.013 each

With these, 6,241 of the top's 7,877 registers (79.2%) and 3,164 of the
partition's 3,283 (96.4%) are behind a clock gate. The histogram's read-out bin
stages (56 bits), the top registers' settings (32 bits) and the read-out
sequencer's bins (16 bits) still run on the free-running clock, because their
modules take no ``scan_en``.


Resets
------

Each clock domain has a ``reset_sync`` that asserts at once and releases after
two rising edges of the domain's clock. ASAP7 scan flip-flops have no
asynchronous reset. Functional registers therefore reset synchronously and need
their clock to run during the reset. A reset of one domain alone clears that
domain and each elastic buffer that it touches. What each reset clears and
keeps, and what the ports show, is given in the interface, section Resets.

The minimum lengths come from the flush handshake of the elastic buffers. A
reset level that crosses to the other clock arrives within three of that
clock's cycles (see Gray pointer crossing), and the zeroed pointer that the
other side then holds comes back within three cycles of the first clock. The
delayed clear of a side's own pointer (one receive or two core cycles) runs
beside this and does not lengthen it.

* A receive reset of port N must last while the core side sees it (three core
  cycles) and while the zeroed read pointer returns (three receive cycles):
  3 × 0.889 + 3 × 1.28 = 6.5 ns. The minimum of 8 receive cycles is 10.2 ns.
* A core reset must last while each receive side sees it and discards its frame
  (three receive cycles) and while the zeroed write pointer returns (three core
  cycles): 3 × 1.28 + 3 × 0.889 = 6.5 ns. The minimum of 16 core cycles is
  14.2 ns.

After ``core_rst_n`` rises, the first grant and the first record wait two cycles
for the synchronizer and 256 for the sweep. After ``rx_rst_nN`` rises,
``macN_tready`` rises after the two synchronizer cycles. The shortest frame
cannot form an event in less than about seven receive cycles after that, while
the core side releases its view of the receive reset within three core cycles,
so the first event after a receive reset always finds the read side running.

A core reset alone restarts the time count, and a sample of ``tc_gray`` taken
while it jumps to 0 can be a value that was not present. Each receive side
therefore discards the frame in progress when the core reset reaches it, and
commits only frames that start after it has seen the reset end. No stamp then
comes from the jump. A frame that has already reached the last two stages of
the receive pipeline (classification or the event register) when the flush
arrives is dropped as well, without a drop count, and a configuration frame
that is still in classification writes no register.


Deskew
------

When one packet is driven into all eight ports at random phase and ±100 ppm,
the instants at which the eight partitions sample the time count for it spread
by at most one receive period (1.28 ns), the specification's limit of 250 ps on
the time count's arrival spread and its limit of 150 ps on bit skew, 1.68 ns in
all. The synchronizer delay is the same two receive cycles in each port, and
the ±100 ppm difference changes it by less than 1 ps. The count changes every
0.889 ns. A window of 1.68 ns (under 2 × 0.889 = 1.78 ns) holds at most two
changes, and the stamps of one packet therefore differ by at most 2 counts. The
specification's limit is 3 counts.


Floorplan
---------

The outline is a rectangle. Four partitions sit on the north edge and four on
the south edge, with their MAC pins on the outer edge and their core side
(``evt_*``, ``tc_gray``, ``core_clk``) on the inner edge facing the spine. The
south partitions are mirrored (MX) copies. The spine between the rows holds the
top's logic and SRAMs. The outline is derived from the synthesized areas and
the growth that the routed cells showed, with the partition at 58% and the top
at 46%, and it stays under the goals on ``die_area_um2`` of the limits (run
record Outline goals, the MAC edge and the ECO stage).

.. list-table::
   :header-rows: 1
   :widths: 20 34 46

   * - Object
     - Size
     - Place
   * - die
     - 293.760 × 289.440 um (85,026 um²)
     - width set by the SRAM band, height by the top's utilization
   * - partition
     - 60.912 × 58.320 um (3,552 um²)
     - north row R0, south row MX, 3.24 um from the die edge
   * - MAC strip
     - eight rows (2.16 um) beside each partition row
     - between the core's outer edge and the partitions, for the top's MAC
       port buffers and ``rx_clkN`` root buffers
   * - channel
     - 9.94 um
     - between partitions, within the limit of 12 um
   * - spine
     - 293.760 × 166.32 um
     - between the rows
   * - SRAM band
     - 265.36 × 86.16 um
     - middle of the spine
   * - strips
     - about 40 um each
     - above and below the band

Partition area
~~~~~~~~~~~~~~

At a depth of 16 the partition synthesizes to 1,406 um² of cells, and the swap
to scan flip-flops adds 228 um². The clock tree, the port buffers and the hold
pads on the MAC inputs then add 16.9%, as measured on the routed partition
with its hold margin of 9 ps. At 58% the core needs about 3,294 um². The die
keeps a core margin of 1.08 um, its height is rounded to whole row pairs and
its width up to whole sites and M5 tracks (0.432 um), which gives 60.912 by
58.320 um and a core of 3,299.5 um². The routed partition of release 1.2 held
1,902.3 um² of cells, its spares included, 58.2% of its core (run record
Release 1.2).

The top's floorplan and the partition's pins rest on this outline, so it is
held from then on. From release 1.4 the 20-bit drop count widens the buffer's
entries, and the partition synthesizes to 1,435 um², with 234 um² for the
scan swap. The same allowance at 58% would ask for 3,363 um² of core and a
die over the goal of 3,580 um², so the core runs fuller instead (59.1%
foreseen). A larger die also lengthens the receive clock tree and the MAC
wires, and a trial at 62.208 × 58.320 um drew 1.395 mW on the workload
against 1.268 mW at the held outline.

Top area
~~~~~~~~

The width is set by the SRAM band. Four partitions, three channels and 5 um
side margins need 287.10 um, and the band of 13 columns and eight way channels
needs 265.36 um, which with its gaps and margins gives 293.760 um. Utilization
of the top counts the top's cells and the SRAMs over the die less the eight
partitions. The eight 256x128 SRAMs (16.72 × 84 um) and ten 256x64 SRAMs
(16.72 × 42 um) take 18,258 um². The top's cells take 5,029 um² with scan as
synthesized, and the outline adds the 46.3% that the routed cells of release
1.0 grew by for the buffers on the long spine wires, the port buffers and the hold buffers of
both modes, and the taps. Each partition row keeps a strip of eight rows
towards the die edge: the four next to the partition lie under the macro halo,
and the other four hold the top's MAC port buffers and ``rx_clkN`` root
buffers beside their pins. Without the strip these buffers stood in the spine,
about 60 um behind each partition, and each MAC net ran there and back. Short
empty rows at the core's west edge join the strips to the spine, since the
sign-off's placement check needs a row at every height. The spine height for
46% is then about 166 um, and rounding to whole row groups (2.16 um) gives a
die 289.440 um tall (run record Outline at 46% and the scan clock at the
top).
The utilization after routing is given in section Targets checked by the
project's scripts.

SRAM band
~~~~~~~~~

The 18 SRAMs stand upright in one band of 13 columns of 16.72 um. Where two
256x64 SRAMs share a column, they stand 2.16 um apart (whole rows and M4
tracks), because abutted their pins at the shared edge left the router no
legal wire (run record Top routed to GDS). The kit's
SRAM pins are all on one edge, on M4, and each way has a channel of 6 um that
both its SRAMs face with their pins. A macro is mirrored (MY) where its pins
must face east. West to east the band holds ways 0 and 1 (way 0's 256x128, a
column with the 256x64 SRAMs of ways 0 and 1 stacked, way 1's 256x128), ways 2
and 3 in the same way, the column of the two histogram SRAMs, then ways 4 and 5
and ways 6 and 7. The spare width is shared out around the band, most of it on
both sides of the histogram column and at the east end. The placer puts the
logic in the strips above and below the band, in the way channels and in the
gaps. The way multiplexer is an AND-OR tree, and the SRAM controls are
registered with one copy for each half of the band.

Routing layers and tracks
~~~~~~~~~~~~~~~~~~~~~~~~~

Signals use M1 to M5 in the partition and up to M7 at the top. Power is on M8
and M9. The SRAMs block M1 to M4, and M5 and M7 run north to south, so over the
band only M6 (64 nm pitch) runs east to west, with 84 um / 0.064 um = 1,312
tracks. The plan estimated that the buses of the band take about 430 of them.

The feed-through (513 wires) therefore stays off the band. Its pins are on the
spine's west and east edges, and its two register stages are held in 12 um
wide regions of the strips at one third and two thirds of the width (x 97.8 and
195.9 um). Each stage is then about 98 um from the next register or port. The
input segment has 889 - 490 - 25 = 374 ps and the output segment 889 - 445 - 25
= 419 ps for that distance. At placement of the final layout (commit
107be32) the worst east-west crossing takes 2,677 of 9,142 tracks of M2, M4
and M6 (29%) at x 140 um, under the 60% target. The sign-off figures of the
routed top are in the run record Final sign-off of both levels.


Spare and decoupling cells
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each level carries islands of spare cells, so that a small logic fix found
after hand-off can be made by a metal-only change, and decap cells that add to
the decoupling of the rails.

An island holds one cell of each function that a small fix on this design
needs, in five abutted rows 1.512 um wide:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Function
     - Cell
     - Inputs tied to
   * - inverters
     - INVx1, INVx4
     - ``tie_logic``
   * - buffers
     - BUFx2, BUFx4
     - ``tie_logic``
   * - gates
     - NAND2x1, NOR2x1, AOI22x1, OAI22x1, XOR2x1
     - ``tie_logic``
   * - scan flip-flop
     - SDFHx1
     - ``tie_register``
   * - clock gate
     - ICGx2 (the design's own clock gate)
     - ``tie_register``
   * - tie cells
     - two TIELOx1
     - (none)

All cells are RVT, as are 99.8% of the partition's cells. The instances are
named ``spare_N_FUNCTION`` with N the island's number, for example
``spare_3_nand2``. Every input is tied low through one of the island's own
tie cells, so that a fix connects only the cells that it uses and leaves the
rest tied. The outputs are left open. An island is 13 cells and 1.68 um² of
cell area.

The islands stand on a grid that leaves no point of a standard-cell row
farther than 20 um from an island in the partition, and 30 um in the top's
spine, and that makes the spares about 1% of the level's placed cells (run
record Release 1.1: 10,133 in the partition, 58,872 at the top). Where the
distance alone needs fewer islands than the share, the share sets the grid.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Level
     - Distance alone
     - 1% of the placed cells
     - Grid
   * - partition
     - 3 × 2 over the core of 58.75 × 56.16 um (pitch under 28.3 um)
     - 101 cells, 7.8 islands
     - 4 × 2 at a pitch of 14.69 × 28.08 um, 8 islands, 104 cells (1.0%),
       15.8 um from a grid point to the corner of its cell
   * - top
     - 7 × 4 over the spine of 291.6 × 166.3 um (pitch under 42.4 um)
     - 589 cells, 45.3 islands
     - 9 × 5 at a pitch of 32.40 × 33.26 um, 45 islands, 585 cells (1.0%),
       23.2 um from a grid point to the corner of its cell

Each island takes the free place nearest its grid point. No island stands in
the strip of 5.4 um along the partition's MAC edge, where the input buffers
and their hold pads sit, nor in the top's MAC strips (outside the spine), in
the feed-through or time count regions, or within the 1 um halo of an SRAM or
a partition. In the top's band most grid points fall on an SRAM, and those
islands stand in the way channels and gaps beside it, up to 9.8 um from their
grid points. In release 1.2 the farthest point of a row lies 15.96 um from the
centre of the nearest island in the partition and 28.89 um in the top's spine,
at the spine's west edge beside the band (run record Release 1.2).

The layout flow creates the islands after global placement and the scan
stitch, and fixes them in place before legalization and repair. The gates,
tie cells and tie nets are kept from repair (``dont_touch``). The flip-flop
and the clock gate are not, since the clock tree builder stops on fixed
registers, and the spares check of section Targets checked by the project's
scripts shows that no stage changes them. The final database of each level,
which ``make`` rebuilds from the release commit alone, is the start of any
metal-only change (see the integration notes).

**Decoupling.** A clock edge draws the charge of the clock network and of the
cells that it clocks within a short time after the edge, faster than the
bumps and the mesh can follow, so that charge comes from the capacitance on
the rails near the switching cells. The quiet nets and the input pins of the
level's cells supply most of it, and decap cells supply the rest. The droop
allowed is 7% of the supply (49 mV): 10% for all supply noise, less the 3% of
static drop.

The budget covers the rising edge on which every clock gate opens at once.
Its charge is the capacitance of the whole clock network times the supply,
plus the energy that the clocked cells draw on that edge divided by the
supply. The clock network is every net that a clock reaches, the outputs of
the clock gates and clock buffers included, with its pins and wire. The cells
are the flip-flops, the clock gates, the clock buffers and the clock muxes.
Each one's energy comes from the rise_power tables of its Liberty view, with
the VDD and VSS groups added, at the slew of its clock pin and the load of
its output as the timer sees them. A flip-flop's clock pin is taken in the
states where its data is held still, so its output does not switch. A clock
buffer, mux or gate adds the rise energy of its output. Pins that the
functional constraints hold, such as ``scan_en``, keep their value. The edges
of all of a level's clocks are taken to coincide. The quiet capacitance is
the pin and wire capacitance of every other net, supply nets aside. All
figures are taken in the typical view (TT, 0.70 V, 25 C), with the outputs'
external load left out. The capacitance needed is the charge over 49 mV, and
the decap cells make up what the quiet capacitance lacks, rounded up to
100 fF.

The power engine averages each clock pin's rise and fall energy, so its clock
and sequential groups at full rate give the whole cycle. That cycle charged
to one edge is an upper bound, and the tables below keep it as a second line.
The rising edge draws 52% of the engine's cycle energy in both levels. The
kit's views put a flip-flop's energy on the rise only where the data holds,
and none on an open ICGx2, whose clock pin and output carry all their energy
on the fall. The script also adds the rise and fall tables in the states that
the engine weighs, and stops if that sum differs from the engine's by more
than 3%. On release 1.3 it lies 0.7% above it in the partition and 0.6% at
the top, and the rise tables hold 32% and 34% of it.

The SRAMs' clock energy is reported but not counted. Their view draws
1.345 pJ on each clock edge inside the macro, 34.6 pC an edge for all 18,
which the level's decap cells cannot decouple. The partitions' views carry no
energy at the top, and each partition has a budget of its own.

Releases 1.1 and 1.2 took the charge as the clock and sequential power of the
workload run divided by the supply and the clock (the partition at its
receive clock). That weights every gated net and register by how often its
gate was open in that run, so the charge falls as gating grows, and it left
no margin. Release 1.4 gates every SRAM clock and removes about 8,000 buffers
and pads, so that the old derivation no longer holds. On release 1.3's
sign-off power groups the old method gives 14.66 pC at the top and 1.52 pC in
the partition, against 17.28 pC and 5.73 pC for the rising edge on which
every gate opens.

You derive a level's figures with ``make decap-budget-port`` or ``make
decap-budget-top``. ``DECAP_STAGE`` picks the database, ``4_cts`` (the
default, with wires estimated from placement) or ``6_final`` (with the typical
parasitics of the hand-off views), and ``DECAP_BUILD`` names another build
folder to read, such as a copy of a release's. The table goes to
``build/decap/LEVEL_STAGE.txt``, beside the clocked cells and their energies.
The script stops on a missing database, view or parasitics file, on any
corner but the typical one, and on a Liberty cycle energy off the power
engine's, which ``make decap-budget-fail-check`` shows. It also holds the
clock nets' switching and the cells' power against the engine's clock and
sequential groups at the same activity and stops on a difference of more
than 1%. The free rows are the core's rows less every standard cell, spares
counted and decap and fill cells not, and the gap share is the part of each
gap that the flow may fill (``decap_gap_share`` and ``decap_gap_keep``),
without its 10 um reach.

.. list-table:: Partition
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Release 1.1, workload
     - Release 1.3, tree stage
     - Release 1.3, final
     - Release 1.4, final
   * - clock and sequential power
     - 0.32 + 0.51 mW
     - 5.16 mW at full rate
     - 5.04 mW at full rate
     - 5.14 mW at full rate
   * - clock network
     -
     - 3.45 pF
     - 3.13 pF
     - 3.22 pF
   * - rising edge charge of the clocked cells
     -
     - 3.54 pC
     - 3.54 pC
     - 3.60 pC
   * - charge at the rising edge
     - 1.53 pC (each edge, at 781.25 MHz)
     - 5.96 pC
     - 5.73 pC
     - 5.86 pC
   * - quiet capacitance (pins and wire)
     - 24.3 pF (17.5 + 6.8)
     - 24.4 pF (17.5 + 6.9)
     - 24.4 pF (17.6 + 6.8)
     - 25.4 pF (17.8 + 7.7)
   * - droop from the quiet capacitance alone
     - 63 mV
     - 244 mV
     - 234 mV
     - 230 mV
   * - capacitance for 49 mV
     - 31.2 pF
     - 121.5 pF
     - 116.9 pF
     - 119.6 pF
   * - decap cells
     - 6.9 pF
     - 97.2 pF
     - 92.5 pF
     - 94.2 pF needed, 9.0 pF placed
   * - rows for them in DECAPx10
     -
     - 5,029 um²
     - 4,786 um²
     - 4,874 um²
   * - free rows
     -
     - 1,394 um²
     - 1,379 um²
     - 1,366 um²
   * - half of each gap
     -
     - 547 um²
     - 536 um²
     - 533 um²
   * - whole cycle bound: charge, decap cells
     -
     - 9.14 pC, 162.3 pF
     - 8.92 pC, 157.6 pF
     - 9.10 pC, 160.4 pF

.. list-table:: Top
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Release 1.1, workload
     - Release 1.3, tree stage
     - Release 1.3, final
     - Release 1.4, tree stage
   * - clock and sequential power
     - 5.50 + 6.62 mW
     - 21.14 mW at full rate
     - 20.80 mW at full rate
     - 22.30 mW at full rate
   * - clock network
     -
     - 11.12 pF
     - 10.51 pF
     - 11.96 pF
   * - rising edge charge of the clocked cells
     -
     - 9.93 pC
     - 9.93 pC
     - 10.34 pC
   * - charge at the rising edge
     - 15.39 pC (each edge, at 1.125 GHz)
     - 17.72 pC
     - 17.28 pC
     - 18.70 pC
   * - quiet capacitance (pins and wire)
     - 225.9 pF (88.9 + 137.0)
     - 220.0 pF (87.8 + 132.2)
     - 219.8 pF (89.2 + 130.6)
     - 224.4 pF (88.4 + 136.0)
   * - droop from the quiet capacitance alone
     - 68 mV
     - 81 mV
     - 79 mV
     - 83 mV
   * - capacitance for 49 mV
     - 314.1 pF
     - 361.6 pF
     - 352.7 pF
     - 381.7 pF
   * - decap cells
     - 88.0 pF
     - 141.7 pF
     - 133.0 pF
     - 157.3 pF
   * - rows for them in DECAPx10
     -
     - 7,331 um²
     - 6,881 um²
     - 8,138 um²
   * - free rows
     -
     - 19,901 um²
     - 19,689 um²
     - 19,956 um²
   * - half of each gap
     -
     - 8,905 um²
     - 8,797 um²
     - 8,967 um²
   * - whole cycle bound: charge, decap cells
     -
     - 26.90 pC, 329.0 pF
     - 26.46 pC, 320.2 pF
     - 28.36 pC, 354.4 pF

The release 1.1 figures come from its sign-off's power groups and the typical
parasitics of its views (run record Release 1.1). The release 1.3 figures come
from its tree stage and final databases, before the service-tag change. The
tree stage reads the quiet capacitance within 0.2 pF of the final database
and the charge up to 4% higher, because the placement estimate prices the
clock wires higher than extraction, so the tree stage gives a budget before
routing with a little to spare.

On release 1.3 the partition's need does not fit, and the top's does:

.. list-table:: Fit of the rising edge's decap cells in DECAPx10, release 1.3 final
   :header-rows: 1
   :widths: 22 26 26 26

   * - Level
     - Rows for the decap cells
     - Share of the free rows
     - Share of the half of each gap
   * - partition
     - 4,786 um²
     - 347%, does not fit
     - 893%, does not fit
   * - top
     - 6,881 um²
     - 35%, fits
     - 78%, fits

The partition would need about 3.5 times its free rows. The top fits within
the half of each gap that the flow fills, but the flow also keeps to gaps
within a reach of the points, which these shares leave out.

Release 1.4 places 157.3 pF at the top, from its tree stage, and reaches
30 um from the points for it. In the partition the half of each free gap holds
9.1 pF, so the flow places 9.0 pF, reaching over the whole core, and the
remaining 85 pF stand as an open item in ``signoff/pending``. The
settings are in each level's ``decap.tcl``, which only the ECO stage reads.

The kit's decap cells carry the gates of its inverters of the same fin
count, whose input pin is 0.62 fF for six fins in the typical view. A
DECAPx10 is then 6.2 fF on 1.188 um of row, and 88 pF takes about 14,200 of
them (4,560 um², about 23% of the top's free rows). The cells go into
the free gaps nearest the places where the edge's charge is drawn: the clock
tree's buffers and clock gates at both levels, and at the top also the
feed-through stages, the arbiter and the SRAMs' signal pins (one point every
5.4 um along each pin edge). A gap is used only within reach of such a point,
and keeps half its width, and at least 0.54 um, free for the cells of a later
change. The layout flow places them after the ECO stage's repair rounds and
before its last routing pass, then the fillers as before. The rounds lay the
rows' spacer cells again with the masters that they find there, and decap
cells, whose widths are all an even number of sites, cannot fill an odd gap.

In release 1.2 the partition holds 2,121 decap cells (6.9 pF, 387 um² of
rows) and the top 21,691 (88.0 pF, 4,772 um²), in gaps within 7.8 um and
9.0 um of a point.

No check of the sign-off judges dynamic drop, so the decoupling figure rests
on this derivation alone, and no check holds the placed decap cells to the
budget. The static drop of section Power grid and IR drop is unchanged by it.

**Utilization.** The utilization targets count the spares, because they are
logic cells that a later fix uses, and they add about 0.4 points in the
partition and 0.1 at the top. Decap cells count as fill, like the fillers,
because they only take the free area that the target leaves and their amount
follows from the derivation above rather than from the logic. The outlines
stay as in release 1.1, under the locked goals on ``die_area_um2`` (3,580 um²
and 86,400 um²).

Pins
----

The partition has 294 pins on its outer edge (the MAC stream in two halves,
with ``rx_clk`` and ``rx_rst_n`` between them) and 151 on its inner edge
(``tc_gray`` at the west end, ``evt_data`` in two halves around ``evt_pop``,
``core_rst_n``, ``core_clk`` and ``evt_valid``, and the 11 test pins at the east
end), all on M5. On a 60.048 um edge at the 48 nm pitch of M5 that is one pin in
about four tracks on the outer edge. At the top, the MAC pins sit on the die
edge directly across from the partition's pins. The west edge of the spine
holds the 513 feed-through inputs, and the east edge holds the 513 feed-through
outputs in two halves around the 131 export pins, on M4, one pin in about five
tracks over the spine's 167 um. ``core_clk``, ``core_rst_n`` and the test pins
(77 in all) enter on M5 in the north channel between partitions 1 and 2. The
pin list is in the integration notes, section Pins.


Clock trees
-----------

``core_clk`` enters in the north middle channel, runs to the centre of the
spine, and from there in a balanced tree along the spine to the eight
partitions' ``core_clk`` pins, the SRAMs' clock gates and the top's registers.
Insertion is at most 595 ps from the top's port to any register, and skew is at
most 100 ps across both levels.

The top's tree is built from BUFx12 and BUFx12f buffers with a skew bound of
40 ps, with clock wires priced as M5. The partitions' ``core_clk`` pins are
sinks whose own insertion (about 170 ps at SS) comes from their timing views,
so the tree reaches them that much earlier than the top's registers.

Each SRAM clock pin is behind a clock gate of its SRAM wrapper (section
Memories and wrappers), and the gate is placed beside its SRAM, so that the
gated net is a short stub from the gate to the one pin. The flow takes the
gates' clock pins off the net before the tree is built, since the builder
would put them on a macro tree of their own. Once the tree stands, it moves
each gate beside its SRAM's clock pin, sizes it up to an ICGx4 for the pin's
load, and feeds it from the tree net whose arrival, plus the gate and its
wire, comes nearest the registers' mean latency less an offset. The gate's
enable is checked at the gate's clock pin, which the edge reaches one gate
delay before the macro's. The enable's path from its register therefore has
that delay less of the cycle than the macro's other inputs, which are
checked at the macro's clock pin.

The offset clocks the SRAMs 20 ps ahead of the registers' mean at SS, which
the tree's delay scales to about 11 ps at FF. On the layouts of the 20-bit
drop count the SRAM pins came 19.0 ps ahead of the top registers' mean at SS
and 12.4 ps at FF, by the flat check's latencies (run record Drop count under
a long stall, and the top's retimed registers). It gives the flow-table reads
into A3, the tightest paths of release 1.3's placed top (3.6 to 48 ps of
setup slack at SS), that much more time, and it takes as much from the SRAM
inputs' setup, which had 42 ps or more, and from their hold need of about
50 ps. The SRAM inputs keep hold pads for the rest. An offset of 35 ps put the
SRAM pins 110 ps before the latest registers of release 1.4's first tree,
over the 100 ps of skew that the SRAM pins count in (run record Power
recovery: layout trials of release 1.4).

Up to release 1.3 the SRAM clocks were not gated. Their pins were taken off the
net before the tree was built, for the same reason. Once the tree stood, each
SRAM clock pin got a BUFx4f of its own beside it, fed from the tree net one
level above the leaf that clocks the nearest register. An
earlier attempt, which hung the pins on the nearest leaf directly, left a
382 ps clock edge at an SRAM and SRAM clock arrivals from 343 to 625 ps (run
record Top routed to GDS). In release 1.2's final top at SS the top's 7,873
registers see 463.3 to 509.2 ps, the partitions' ``core_clk`` pins 311.7 to
319.7 ps, and the 18 SRAM clock pins 479.3 to 505.6 ps (run record Release
1.2, the hand-off's clock latencies).

Each partition builds its ``core_clk`` and
``rx_clk`` trees from the same buffers with a skew bound of 40 ps, and keeps
the one clock mux and the clock gates of its netlist. The final partition
measures 173.3 ps of ``core_clk`` insertion with 3.5 ps of skew, and 233.8 ps
of ``rx_clk`` insertion with 13.4 ps of skew, at SS, against caps of 350 ps and
80 ps. The flat figures across both levels are the project's own check (section
Targets checked by the project's scripts). Each ``rx_clkN`` is built inside its
partition, and the top adds one buffer from the die edge (about 50 ps at FF).
``scan_clk`` reaches all registers through the same trees behind the clock
muxes. At the top, ``scan_clk`` has a tree of its own to the eight partitions'
``scan_clk`` pins, each of which gets a delay cell, and the core clock mux
takes it from the root buffer of that tree. The top's registers then see
``scan_clk`` early enough for the scan-mode minimum on ``mac_tready``, and the
partitions' registers see it later than the top's, so that the event outputs
hold into the arbiter. Release 1.1 had a second delay cell at each pin. With
the spares, the tree reached the top's registers about 55 ps earlier at SS,
and flat timing with the second cell missed scan-mode hold into the
partitions by 50.7 ps at SS (run record Scan-mode hold
into the partitions with the spares).

Port budgets are counted from the mean clock arrival at the registers, and the
insertion delay is not charged to them. The receive clocks are the exception.
The top has no register of its own on ``rx_clkN``, so its MAC budgets count
from the clock at its port, and the partition's insertion (about 130 ps at FF)
falls on the hold side of every MAC input. The partition therefore times its
MAC stream from its own ``rx_clk`` pin, with a 10 ps minimum (the top's 60 ps
less the top's clock buffer in front of the pin, about 50 ps at FF), and its
hold repair pads each input past its insertion. For the same reason
``mac_tready`` gets 710 ps from the pin: the top's 580 ps, 30 ps for the top's
output buffer and 100 ps for the top's clock buffer at SS. Before this the routed top
missed hold by 80 ps at every MAC input (run record Top routed to GDS). The
integration notes give each clock's latency range per corner as a condition
that integration must balance and check.


Power grid and IR drop
----------------------

Both levels have rails on M1 and M2 and straps on M5 (0.12 um wide, on a 5.4
um pitch). The top adds a mesh on M8 and M9, 2.0 um wide on a 12.5 um pitch
for each rail, fed from bumps on a 50 um pitch for each rail. The SRAMs' M4
power pins join the M5 straps that cross them, and the partitions' M5 straps
join the mesh from above. Each via stack from an M5 strap to the mesh is at
most four cuts tall, with cuts 0.114 um apart, because a stack as tall as the
mesh strap leaves M6 pads over M6's 640 nm width limit. The drop of a
partition adds to the drop of the top above it, so the specification's 3%
static drop per rail is shared out as 1% in the partition and 2% at the top
(7 mV and 14 mV of a 0.7 V supply).

The bumps of each rail stand on every second M9 strap of that rail, 50 um
apart, in six rows centred on the die, with the ground rows half a pitch above
the power rows so that no two 16 um pads meet. The sign-off configuration
feeds each rail at points 4 um apart along the strap under each pad
(``signoff/cnla_top.bumps.toml``, written by ``make bumps`` from the final
DEF, and checked against it by ``make signoff``). The first mesh, 1.6 um wide
on a 25 um pitch with five rows of ground bumps, dropped 2.2% on VDD and 2.7%
on VSS (run record First sign-off of the top).

The specification counts each SRAM at no less than 1.5 mW. The kit's SRAM
view charges 1.345 pJ on each clock edge, so at 1.125 GHz an SRAM clocked in
every cycle draws about 3.0 mW of internal power plus 0.13 mW of leakage from
its Liberty view alone. Up to release 1.3 the SRAM clocks were not gated, and
in the workload run of the first top sign-off each SRAM counted with 3.16 to
3.30 mW, so ``power.macro_mw`` added nothing and was not set. With the gates a
way SRAM draws about 1.8 mW at one event every two cycles, and a histogram
SRAM, clocked only for joins, possible cuts and read-outs, stays well under
1.5 mW. ``power.macro_mw`` must therefore make up the histogram SRAMs' share
before the top is signed off again. These figures rest on an abstract,
typical-only SRAM view and are estimates. The power of the logic comes from
the workload run.


Cell thresholds
---------------

At most 32% of the cells of each level may be SLVT, which bounds the leakage
of the fastest cells. ``make checks`` counts the share on each level's final
layout and over the whole design, with the partition counted eight times.


Test
----

All registers but the synchronizer stages (``sync_2ff`` and ``reset_sync``) are
on scan chains, with chains per clock domain. The flow swaps flip-flops to
SDFH after the floorplan and stitches the chains by location after global
placement. Each domain is cut into strips of equal count, and each chain runs
up one half of its strip and back down the other, so that both of its ends sit
at the south end of the strip (the inner edge of the partition). Clock gates
take ``scan_en`` as their test enable, and the reset synchronizers hold their
outputs released in scan mode.

Once the clock tree is built, the flow orders each chain again by the clock
leaf of its flops. A shift hop between flops on different leaves needs a hold
pad that a hop within one leaf does not. Each chain keeps its flops and its
ports, the leaves follow one another in the order in which their flops stood
along the stitch, and each leaf keeps its flops in that order. The leaves of
the stitch's first and last flops stay at the chain's ends, so that the chain
still starts and ends near its ports. The top's four chains and the
partition's chains 0, 1 and 3 are ordered so. The partition's chain 2 keeps
the stitch's order, because ordering all four took 44.7 um² of hold pads out
of the partition and left it at 56.9%, below its band around 58% (run record
Power recovery: layout trials of release 1.4). Its flops toggled least of the
three receive chains in release 1.3's workload.

.. list-table::
   :header-rows: 1
   :widths: 26 14 24 36

   * - Level
     - Chains
     - Domain
     - Length as stitched
   * - partition, each
     - 3
     - ``rx_clk``
     - 967 flip-flops
   * - partition, each
     - 1
     - ``core_clk``
     - 230 flip-flops
   * - top
     - 4
     - ``core_clk``
     - 1,967 to 1,968 flip-flops

The lengths are those of the final layouts, traced in the routed netlists by
the scan shift run (run record Scan shift through every chain). Each partition's four chains and
the top's four reach top ports, 36 chains in all. The longest chain shifts in
about 9.8 us at 200 MHz. In RTL the ``scan_out`` ports are tied low, because the
chains are stitched by the flow.

The spare flip-flops stay off the chains, with every input tied low. Their
clock pin is tied, so they could not shift, and a spare on a chain would have
to be cut out of it before a fix could use it. The 36 chains are therefore
the same as without the spares.

In scan mode the partitions' timing views know only their ``core_clk`` and
``rx_clk`` pins, while inside each partition its clock muxes pass its own
``scan_clk`` pin. The top therefore defines ``scan_clk`` at its ``core_clk`` and
``rx_clkN`` ports as well as at ``scan_clk``, and times each partition on it.
This assumes that ``scan_clk`` reaches each partition's ``scan_clk`` pin at about
the time that the top's ``core_clk`` and ``rx_clkN`` nets reach its ``core_clk``
and ``rx_clk`` pins. The top's layout adds ``scan_clk`` the same way once its
tree stands, so that its hold repair covers the scan mode too.
In scan mode both of the partition's clock trees hang on ``scan_clk``, so the
receive registers that feed core registers become hold paths that functional
mode does not time. The partition's layout flow therefore adds ``scan_clk``
with the scan mode's port budgets once the trees stand, and its hold repair
covers both modes (run record Partition routed: hold in scan mode).



Model of the update rules
-------------------------

The flow-table rules and the update pipeline, which reads an entry and writes
it seven cycles later, are model-checked in Murphi (``make model``, outside CI,
with ``make model-faults`` to show each fault below failing). There are two
models.

* The message model delivers data events, CNPs, configuration writes, scrub
  steps and ticks of the time count to one set, one event at a time, and
  compares the table with a reference that keeps exact ages. Its count has 16
  steps, each standing for 2^20 counts, and a message may be stamped one step
  late. It admits events and read-out slots against the export FIFO and the
  side queue, with histogram packets and drop totals. The set's steps fall due
  every four steps of the count and check the ways in rank order, each once the
  eviction of the step before has been written to the FIFO. A step that waits
  may take a scrub slot, which needs no room. The first bin of a packet waits
  while an eviction is queued, and the count runs on for one step at most while
  an eviction waits, which is the receiver's limit on ``exp_tready``. The model
  checks that no two ways hold one flow, the victim, each join and rate-cut
  record, each eviction, the one eviction in the side queue, the wrap bound,
  the number of records outstanding and that every owed step can go on.
* The pipeline model steps A2 to A9 cycle by cycle, with four slots in flight,
  the A4 overlay, the A5 forwarding, the retired-write register, the fix-up
  from the event ahead and the register write. Its scrub step is admitted
  beside the slot in A8, reads one way in the odd cycle, lays the writes of the
  slots in A9, A7 and A5 over the registered word at R + 2, and posts its
  invalidation, which later events lay over their rows at its rank until it is
  written from R + 8 or dropped, and for two cycles after. Traffic that keeps
  the way busy brings in the scrub slot or the empty slot. The model compares
  each write-back, record and step with a reference that applies the events
  and steps in grant order, and checks ownership over the overlaid row and the
  bounds of section Waits and fallback.

Every run is kept under five minutes on two threads. The figures are those of
the run record Model check of the scrub step.

.. list-table::
   :header-rows: 1
   :widths: 24 12 40 12 12

   * - Run
     - Model
     - Mix
     - States
     - Time
   * - ``join_one_way``
     - messages
     - 2 flows, 1 way, every message, read-out of both kinds, FIFO of 2
     - 222,851
     - 3 s
   * - ``join_readout``
     - messages
     - 3 flows, 2 ways, no samples, read-out of both kinds, FIFO of 3
     - 5,619,952
     - 118 s
   * - ``join_two_ways``
     - messages
     - 3 flows, 2 ways, data, notifications
     - 1,403,345
     - 89 s
   * - ``pipeline_notification``
     - pipeline
     - 3 flows, 2 ways, CE marks, notifications, no step
     - 482,429
     - 34 s
   * - ``pipeline_placement``
     - pipeline
     - 3 flows, 2 ways, tracked data with stamps one step late, no step
     - 685,920
     - 54 s
   * - ``pipeline_regression``
     - pipeline
     - 2 flows, 1 way, CE, data, notifications, configuration, no step
     - 1,280,086
     - 99 s
   * - ``pipeline_scrub_step``
     - pipeline
     - 2 flows, 2 ways, data and CNPs, step with a wait of 1
     - 616,262
     - 40 s
   * - ``pipeline_scrub_stamps``
     - pipeline
     - 3 flows, 2 ways, data stamped one step late, step
     - 555,656
     - 61 s
   * - ``pipeline_scrub_one_way``
     - pipeline
     - 3 flows, 1 way, data and CNPs, every step on one way
     - 48,215
     - 4 s
   * - ``pipeline_scrub_fallback``
     - pipeline
     - 3 flows, 2 ways, data, writes of other sets, wait of 2
     - 139,448
     - 9 s
   * - ``pipeline_scrub_backpressure``
     - pipeline
     - as ``pipeline_scrub_fallback`` with a wait of 1, evictions held for any
       time
     - 134,812
     - 34 s

The message runs also cover ``exp_tready`` at 0, because the FIFO drains only
when the model chooses to. The first three pipeline runs leave the step out,
and the five runs named ``pipeline_scrub`` exercise it. Between them they
drive writes in flight on the checked way at the decision, CNPs that
keep an idle last time, hits on a way whose invalidation is pending, written
or held, new flows in the invalidated way, traffic that keeps the checked way
busy before and after the read, and evictions that wait in the side queue.

The pipeline model needed these decisions.

* Only one set is held. Events of other sets appear as writes of a physical
  way in A9 and touch no entry of the set, which is what a step sees of them.
  Steps of other sets are left out, because they never delay an event and a
  step of another set behaves as the steps of this one. Rank i is physical way
  i, since writes of other sets may fall on any way and r(S) then only renames
  the ports.
* A step can become owed in any even cycle in which none runs. This covers
  every start interval and owed steps that run back to back, and it keeps the
  step timer out of the state. Without backpressure the model checks, in
  cycles from the cycle in which a step is ready, that it takes its time t_s
  within 2 × WAIT_LIMIT (128 in the RTL), decides within 4 more and has its
  invalidation written or dropped within 4 × WAIT_LIMIT + 15 (271). It also
  checks that the ranks come in order, each once in a round. With the starts
  of section Pacing these give the bound of 4,178,048 cycles between two checks
  of one way. Under backpressure a queued eviction leaves in any even cycle or
  not at all, the bounds are not checked, and every owed step must be able to
  end.
* The reference applies a step right after the write-back of the last slot
  granted before its admission cycle. From then until its write or drop, the
  table is compared with the invalidation taken as written.
* WAIT_LIMIT stands for the 64 odd cycles of waiting. A wait of 1 or 2 shows
  both fallback slots in a few cycles.

The message model needed these decisions.

* A tick stands for 2^20 counts, so a step, a visit and a slip of 128 cycles
  fall inside one tick. Events are no longer held off while a visit is owed,
  so an event can read a CE or CNP time 13 steps old before the visit, and 14
  steps old in a visit made one step late. The model checks that no time is
  read past 7/8 of the count and that an entry stays within the idle limit
  plus one round and one step, which is the bound of section Backpressure and
  catch-up in whole steps.
* The step and the scrub slot need no room. Only the eviction waits, as a side
  record that is written outside an open packet.

To stay small, the models hold one set with at most two ways and three flows,
and scale the time count, the age, idle and negative limits and the regression
limits down with it. Both leave out the hash, the partitions with their
crossings, the core reset and the sweep (they start with every way invalid),
the rotation r(S) and the steps of other sets. A core reset in the middle of a
step is therefore checked only by TB12. The pipeline model also leaves out the
histograms, the read-out slots (it treats them as empty slots), the export
FIFO and its admission, and the drop totals, and it writes only
``CUT_THRESHOLD`` among the registers, and its stamps lag the count by one
step at most. It applies the cut of the event ahead in A8, from the retired word, and corrects
a word forwarded from A6 for the cut decided beside it, and it writes the
registers in the configuration slot's A7. The RTL applies the cut in A6 and
writes the registers in A5. Both give the same grant order, but the RTL's
timing of these two steps is checked only by simulation. The message model
ages the ways for the victim against the event's stamp, as the RTL does, and
expires CE and CNP times after one step (2^20 counts). It applies each slot at
once, so it has no slots in flight. The room that cases A and B of finding SC1
in the design review turn on (W + 1 entries for the eviction, W + 2 for an
event) is therefore not modelled, and neither is the first-bin rule against
read-outs granted back to back, since a model that may choose any order cannot
show a fixed priority starving a record. TB11 covers both.

The first runs found five faults in the rules as first written. Each fixed
rule is stated in the interface, and each fault has a row in the review table
(M1 to M5).

* A notification granted right behind a data event of its flow that cuts kept
  the old notification time and sums. It now starts a new notification.
* A configuration write in A1 reached the three events granted before it. The
  top registers now take effect in grant order.
* The victim's age against a late stamp made the newest flow look oldest. A
  negative age now counts as 0.
* A data event stamped before the pending notification could cut with a
  latency of about 2^24. A cut now needs a notification age that is not
  negative.
* A scrub can be held off by export backpressure while the count runs on. The
  expiry of CE and CNP times was lowered from 2^21 to 2^20 counts, which leaves
  0.93 ms of margin, and the interface limits the low cycles of ``exp_tready``
  to that time.

A later run of the message model, with the victim aged against the stamp,
found a sixth fault (M6). A way last seen exactly at the stamp and a newer way
both read age 0, and the lower way was evicted even when it held the newer
flow. A negative age now ranks below 0.

The scrub step, as specified after findings SC1 to SC7 of the design review,
passes every run. So did the first text of the step, with its FIFO room, in a
first version of the models. Each rule of the step that the fault patches
break gives a counterexample, listed in the run record Model check of the
scrub step. One of them confirms finding SC5: a scrub slot that wrote its
zero word to a way that is not idle would erase a flow without an eviction
record. At the design's sizes the read-out room inside an open packet no
longer needs to leave out the queued side records to avoid a deadlock
(4 + 1 + 8 + 1 = 14 entries at most), and the deadlock of that fault appears
only with the model's FIFO of two.

Each counterexample becomes a testbench case, and the cases below are the ones
that the testbench must carry. TB9 to TB15 come from the scrub step, from its
design and from the counterexamples of its fault patches. Each of them drives
the top until the step in question falls on the set and way of the case, at
the start times of section Scrubber and modular time.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Case
     - Name
     - Stimulus and check
   * - TB1
     - notification after a cut
     - A tracked data event that cuts, a CNP of the same flow granted right
       behind it, then data. The CNP starts a new notification at its own time
       with n and the sums at 0.
   * - TB2
     - configuration after a deciding event
     - A ``CUT_THRESHOLD`` write granted right behind the data events that
       decide a cut. The events granted before the write cut with the old
       threshold.
   * - TB3
     - victim with an out-of-order stamp
     - A new flow stamped before the last time of the newest flow of a full
       set. The newest flow stays, and with every way newer than the stamp,
       the way of rank 0 goes.
   * - TB4
     - data stamped before the CNP
     - Tracked data stamped before a pending CNP of its flow, with a slope
       above the threshold. No rate cut.
   * - TB5
     - scrub held off
     - ``exp_tready`` low while a step's eviction waits, with an entry near the
       idle limit and a notification time kept at the expiry limit in another
       way of the set, up to 2^20 low cycles within 2^22. The steps that fall
       due meanwhile follow back to back, take no slot, and the times that
       events read stay under 7/8 of the count.
   * - TB6
     - the k - 3 retired write
     - Flows A, B, B and A granted back to back in one set. The second A
       event sees the first A event's write.
   * - TB7
     - R2
     - A burst of tracked data of one flow after a cut. Exactly one rate-cut
       record.
   * - TB8
     - M6, victim tie at the stamp
     - A full set in which every way was last seen at or after a new flow's
       stamp, with a flow seen exactly at the stamp in a higher rank than a
       newer flow. The flow seen at the stamp is evicted, and the newer flow
       stays and joins its notification.
   * - TB9
     - events in flight on the scrubbed set
     - A step on an idle way of set S while each of the three slots granted
       just before its admission writes S, in three forms: a data event that
       refreshes the way (no eviction), a CNP that hits it and keeps its idle
       last time, granted right before the admission cycle so that it writes
       at R + 6 (one eviction, and the entry is gone afterwards), and a new
       flow that takes another way of S. Records and table follow grant order
       with the step after those slots.
   * - TB10
     - a hit on a way that is being invalidated
     - The idle flow's next event granted in each slot from the step's
       admission on, while the invalidation is pending, in the cycle of its
       write and in the two cycles after, also with the flow's own last write
       still in flight at the decision. The event misses and allocates again,
       with exactly one eviction record. A new flow that allocates the way
       before the invalidation is written keeps its entry, and its next event,
       granted before the write, hits it.
   * - TB11
     - eviction records against FIFO room
     - Steps that find idle ways while the FIFO is nearly full, drop totals are
       queued and a histogram packet is open, with read-outs granted back to
       back and cases A and B of finding SC1. No record is lost, none enters
       the packet, evictions keep step order and leave before the remaining
       drop totals, and a step waits until the eviction before it has been
       written.
   * - TB12
     - core reset in the middle of a step
     - A core reset in each cycle of a step, from its admission to the end of
       its invalidation's hold, with an idle way in the set. No eviction record
       of the step follows the reset, and the table is empty after the sweep.
   * - TB13
     - all traffic in one way
     - Saturated traffic whose flows all sit in one physical way, the way of an
       idle entry in the set being checked, in two forms: busy before the read
       and busy after it, the latter with flows of another set so that the
       invalidation is not dropped. A scrub slot or an empty slot is taken once
       for that step, the entry is evicted within the bound with one record,
       and the steps of the other ways take no slot. A scrub slot on a way
       that a data event refreshed just before it writes nothing.
   * - TB14
     - a read beside the write of the checked way
     - A step that falls due while the slot in A8 refreshes the idle flow of
       the checked way. The step reads in a later odd cycle, and the flow
       stays without a record.
   * - TB15
     - two steps in a row on one physical way
     - Steps 71 and 72 (rank 7 of set 8 and rank 0 of set 9, both way 0), each
       with an idle entry, and events of both sets around the first
       invalidation's write. The second step is admitted during the first
       one's hold, both entries are evicted once, and every event sees its
       set in grant order.


Service-tag change of release 1.3
---------------------------------

Release 1.3 added the service tag to the tag test as a metal-only change of
release 1.2's final partition, with 13 spare cells and new wires on M2 and M3
only (run record Service-tag ECO). From release 1.4 the test stands in the
RTL (section Parser), and the partition is built from it like any other
logic. The change's scripts, configurations and patches are kept at release
1.3's commit, from which the README tells you how to rebuild it.

Targets checked by the project's scripts
----------------------------------------

The sign-off command checks timing, the power grid, IR drop, DRC and LVS
against the specification's limits, and the slack it measures at each corner is
kept in the run records. The targets below are left to the project's own
scripts, which ``make checks``, ``make scan-sim`` and ``make sim-4state`` run
after the sign-off command (``make signoff`` runs them all). Their results are
kept in the run records.

.. list-table::
   :header-rows: 1
   :widths: 30 26 44

   * - Target
     - Limit
     - Check
   * - utilization
     - 58% in the partition, 46% at the top
     - ``make checks``, on each level's final layout, within one point of the
       target. The top counts its cells and SRAMs over the die less the
       partitions.
   * - clock skew
     - 80 ps per partition domain, 100 ps for ``core_clk`` across both levels
     - ``make checks``: each partition clock from its pin, each ``rx_clkN``
       and ``core_clk`` from the top's port over both levels, SRAM clock pins
       included
   * - clock insertion
     - 350 ps in a partition, 595 ps for ``core_clk`` from the top
     - as clock skew
   * - Gray bus delay and bit skew, time count arrival spread
     - 800 ps and 150 ps, and 250 ps
     - ``make checks``: the buffer pointers in the partition and the time
       count over both levels. A bit's delay runs from its register's clock
       pin to the D pin of the first synchronizer stage, as the constraints
       bound it. The skew and the spread compare whole arrivals from the
       source clock's port.
   * - SLVT share
     - 32% of cells
     - ``make checks``, per level and over the whole design
   * - flat timing across both levels
     - no negative slack
     - ``make checks``: the top's netlist with every partition copy's netlist
       and parasitics, setup and hold in the functional and scan modes at SS,
       TT and FF
   * - partition views against flat timing
     - 6 ps at every partition pin
     - ``make checks``: the slack at each pin group of the partition in the
       top's timing with the views and in flat timing, at SS, TT and FF
   * - scan shift through each of the 36 chains
     - the pattern comes out intact
     - ``make scan-sim``: each chain is traced in the routed netlist, held to
       the flow's log and shifted with a random pattern
   * - four-state reset simulation
     - no control output unknown after reset
     - the testbench's four-state run (``make sim-4state``)
   * - spare islands
     - the grid complete, inputs tied, outputs open, sites kept, 20 um and 30 um
     - ``make checks``: each level's final DEF and netlist against the place
       stage's spare list, with 8 islands in the partition and 45 at the top.
       The distance runs from every point of every row (the partition's core,
       the top's spine) to the centre of the nearest island.
       ``make checks-spares-fail`` shows the check failing on changed copies.
