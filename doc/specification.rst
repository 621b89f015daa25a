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
   :widths: 18 16 30 36

   * - Level
     - Module
     - Instances
     - Cells (estimate)
   * - port partition
     - ``cnla_port``
     - ``u_port0`` to ``u_port7`` in ``cnla_top``
     - 22,000
   * - top
     - ``cnla_top``
     - 1
     - 17,000 besides the partitions, and 18 SRAMs
   * - placed total
     -
     -
     - 193,000

Ports 0 to 3 are the north partitions and ports 4 to 7 the south partitions,
each row from west to east. The cell counts are planning estimates, and the
measured counts are kept in the run records.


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
3. Field extraction, with offsets selected by the VLAN tag and the IP version,
   the filter match, the flow key and the classification.
4. Event formation, committed at ``tlast`` only if ``tuser`` is 0.
5. Elastic buffer write.

All fields lie in the first three beats, because the last byte that the parser
reads is byte 85 (a VLAN-tagged IPv6 configuration frame). Configuration frames
also write the partition's tracking filter, in the ``rx_clk`` domain. A tracked
connection is keyed by its QP pair, which configuration loads into the filter.
This keeps the queue pairs between two hosts apart. A tap sees the reaction
point's QPN in CNPs and the notification point's QPN in data, and it cannot pair
the two without the filter. Untracked traffic is keyed by the address pair
alone.

Elastic buffer
~~~~~~~~~~~~~~

The buffer holds ``EB_DEPTH`` entries of 108 bits in flip-flops (the four
reserved event bits are not stored). It is written on ``rx_clk`` and read on
``core_clk``. ``EB_DEPTH`` is even, from 8 to 16, and 16 as planned. It is set
after the first synthesis to the value that brings the partition nearest 22,000
cells, and the value used is kept in the run records.

The read side holds the head entry in the ``evt_data`` and ``evt_valid``
registers and keeps the following entry ready in a second register. ``evt_pop``
is registered in the top before it reaches the partition, because the round
trip of about 950 ps from the partition's registers to the arbiter and back
does not fit one cycle. With the following entry ready, the head register is
reloaded in the cycle after ``evt_pop``, so one port can still be granted in
consecutive even slots.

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

Depth and burst absorption
^^^^^^^^^^^^^^^^^^^^^^^^^^

A single port can produce an event every 2.56 ns (two-beat frames), which is
about one every 2.9 core cycles. From the write of an entry until the write
side sees it free again takes about 11 ns (estimate), made up of three core
cycles for the write pointer to cross, one to load the head register, up to
three for the grant slot and ``evt_pop``, one for the read pointer's Gray
register, three receive cycles back and one for the write side's compare. A
single port at its peak therefore holds about five entries, and the smallest
accepted depth of 8 carries one port alone without loss.

The top grants one event every 1.78 ns for all eight ports together, which is
70 million events per second for each port when all are busy, or about a
quarter of the minimum-size packet rate of a 200GbE port. When several ports
are busy at once the buffers absorb the difference. With all eight ports
producing minimum-size tracked events at their peak, each port is granted once
in eight slots (every 14.2 ns), and its buffer fills at about 0.32 entries per
ns. A depth of 16 then absorbs such a burst for about 50 ns and a depth of 8 for
about 25 ns. Beyond that, events are dropped and counted.


Top
---

Time count and slots
~~~~~~~~~~~~~~~~~~~~

The time count tc is a 24-bit binary counter that is 0 while the core reset is
applied and advances by one in each ``core_clk`` cycle after. A register holds
its Gray code, which is sent on ``tc_gray`` to the eight partitions. The count
wraps every 2^24 counts (14.9 ms). A slot parity toggle, 0 in reset, marks the
even cycles. Event k is granted in cycle 2k (A0), reads the flow table in cycle
2k + 2 (A2) and writes it back in cycle 2k + 9 (A9).

Arbiter
~~~~~~~

In each even slot the arbiter grants one port with ``evt_valid`` in
round-robin order, and its pointer moves past the granted port. It grants
nothing while the SRAM sweep runs, while the export FIFO admission fails, and in
a slot that the scrubber or a read-out takes. The granted event and its 3-bit
port number are registered, and a one-hot ``evt_pop`` register goes back to the
ports.

Event pipeline
~~~~~~~~~~~~~~

Each stage is one ``core_clk`` cycle.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - A0
     - grant, ``evt_pop``, event register with its port number
   * - A1
     - hash of the key to set and tag (CRC-32). A configuration event writes the
       top registers and can start the read-out. The port's drop total adds the
       event's drops.
   * - A2
     - read of all eight way pairs at the set (even cycle)
   * - A3
     - tag compare beside each way and AND-OR select of the hit way's 192 bits.
       The selected word, the hit vector and each way's valid bit, tag and last
       time are registered.
   * - A4
     - overlay of the writes in flight to the same set, newest first, then hit
       and victim choice
   * - A5
     - forwarding by set and way, gap, join decision, age checks, index times gap
       (carry-save, finished in A6)
   * - A6
     - sums update, latencies, histogram bin
   * - A7
     - slope test partial products (radix-4 Booth) and carry-save reduction
   * - A8
     - final addition and compare, rate-cut decision, fix-up from the previous
       event, write data, histogram read at the bin (even cycle)
   * - A9
     - flow-table write of the hit or victim way and histogram write (odd
       cycle), record to the export FIFO

The multipliers of A5 and A7 follow the radix-4 recoding of Implementation of
Radix-4 (32 bit) Booth Multiplier using VHDL, section Modified Radix-4 Booth
Multiplier, and reduce their partial products with carry-save adders as in
Design and Implementation of Efficient Adder Based Floating Point Multiplier,
section 3.3.7 (Carry save adder).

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

Each way SRAM is single-ported and sees one read and one write per event, so
reads use even cycles and writes odd cycles. The read data of the kit's SRAM is
valid only in the cycle after the read edge, because the model reloads its
output at each enabled edge, writes included, and drives X when not enabled.
Nothing uses the read data after A3 for that reason, and the A3 registers hold
what later stages need.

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
  cycles, and a scrub from its invalidation mask. Two new flows in one set
  therefore cannot take the same way, and an event cannot hit a flow that an
  older event is evicting.
* In A5, the entry's data is forwarded by set and way, newest first: the A6
  result of k - 1, the final write word of k - 2, the retired word of k - 3,
  and otherwise the registered row.
* In A8, event k applies the final notification state of k - 1, after k - 1's
  fix-up, when both wrote the same way. The rate-cut decision of k - 1 is
  ready only in its A8, after k has taken k - 1's sums in A5. A data event drops
  the CNP time that k - 1 has just answered, and a CNP that found a
  notification pending starts a new one at its time if k - 1 has cleared
  it.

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

since 3072 = 256 × 12. This comparison needs no division. Its widths are as
follows.

* n ``sum_xy`` and sx ``sum_y`` are each at most 255 × 2,139,062,400
  = 5.45e11, under 2^39, and their difference fits in 40 signed bits.
* 3072 times that difference is at most 1.68e15, under 2^51.
* n² (n² - 1) is at most 4,228,185,600, and times a threshold of 65,535 it is
  at most 2.77e14, under 2^48.

The compare therefore runs over 52 signed bits, and both products stay within
51 bits of magnitude.

Scrubber and modular time
~~~~~~~~~~~~~~~~~~~~~~~~~

Times are compared modulo 2^24, and a difference is exact only while both
times lie within one wrap. The scrubber keeps them there. It takes one even
slot every 16,384 cycles and visits the 256 sets in turn, each set once in 2^22
cycles (3.7 ms). At a visit it invalidates the ways whose last time is
older than 2^23 counts, with an eviction record.

* A valid entry's last time is younger than 2^23 + 2^22 = 12,582,912 counts
  (3/4 of 2^24), because a way that is just under the idle limit at one visit is
  caught at the next.
* A CE or CNP time older than 2^20 is cleared by the next event that touches
  its entry. An event that reads such a time therefore reads it at most 2^20
  counts after the last event that touched the entry, plus the longest that the
  entry can stay valid without a touch, which is the bound above. The age that
  an event reads is at most 2^20 + 3 × 2^22 = 13,631,488 counts (13/16 of 2^24).
* Ages above 7/8 of 2^24 (14,680,064 counts) are taken as negative, which leaves
  2^21 counts (1.86 ms) for stamps that arrive out of order. Out-of-order stamps
  come from two ports, or from a long frame committed after a later short one,
  and differ by far less.

The bounds assume that each scrub slot comes on time. A scrub that waits for a
histogram read-out (up to 1,024 cycles for both histograms) or for room in a
full export FIFO moves both bounds by its delay. The gap of 2^20 counts
(0.93 ms) between 13/16 and 7/8 of 2^24 covers such a wait. A stop of
``exp_tready`` longer than 0.93 ms stops the scrubber for as long, and a CE or
CNP time at the very end of its life can then read as negative.

Histograms
~~~~~~~~~~

Each histogram is one 256x64 SRAM, with the 32-bit count in bits [31:0]. The
bin is read in A8 (even) and written in A9 (odd) with the read data plus one,
formed from the SRAM output in the same cycle. The next slot's read comes after
that write, and back-to-back events on one bin need no forwarding. A read-out
slot reads the bin in A8 and writes 0 in A9 in the same way.

Export FIFO and admission
~~~~~~~~~~~~~~~~~~~~~~~~~

The export FIFO holds 16 records of 128 bits. Records of events and read-out
slots are written in A9 (odd cycles). Scrub evictions and drop totals wait in a
small side queue and are written on even cycles.

A slot produces a bounded number of records.

* A data event or CNP produces at most one. A miss can evict but cannot join or
  cut, because the new entry has no CE or CNP time. A hit can join (CNP) or cut
  (data) but evicts nothing.
* A histogram read-out slot produces one, and a configuration event none,
  except that a ``READOUT`` for drop totals adds eight side records.
* A scrub produces up to eight, one for each way.

The arbiter grants an event or read-out slot only if the free entries are at
least the records that the slots in flight and the side queue may still
produce, plus the records of the new slot. A scrub needs room for eight more.
An empty FIFO does not block a grant, because at most five slots are in
flight between A0 and A9. While ``exp_tready`` is 1 the FIFO drains one record
per cycle, faster than the pipeline fills it, and admission binds only under
backpressure.
Loss therefore happens only at the elastic buffers, where it is counted.

Throughput
~~~~~~~~~~

The top takes one event in each even slot, 562.5 million events per second. The
scrubber takes one slot in 8,192, and a histogram read-out takes 256 slots when
it is asked for. The workload run counts scrub slots as slots in use when it
measures cycles per event, and the measured figure is kept in the run records.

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
``clock_mux``, ``sync_2ff`` and ``reset_sync``. SRAM clocks are not gated.

The kit's SRAM model ORs the write data into the word. A tag 0x00A5C3
overwritten with 0x1B0004 would read back 0x1BA5C7 and a valid bit could not
clear. It also drives X when not enabled. The project's model of each SRAM
replaces the word on a write and gives read data only in the cycle after a read
edge, X otherwise. All RTL and netlist simulations use it.

The SRAMs have no reset. After the core reset is released, a sweep writes zero
to addresses 0 to 255 of all 18 SRAMs, one address per cycle (256 cycles). No
event is granted, no scrub runs and no record is sent until it ends. The sweep
also removes entries stamped with the time count from before the reset.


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
other side then holds comes back within three cycles of the first clock.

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
comes from the jump.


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
top's logic and SRAMs. The figures below are the first floorplan. The final
outline is derived at RTL freeze from the synthesized areas, with the partition
at 58% and the top at 46%.

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - Object
     - Size
     - Place
   * - die
     - about 360 × 270 um
     - four partitions and three channels per row (4 × 80 + 3 × 10 = 350 um
       wide), 75 + 117 + 75 = 267 um tall
   * - partition
     - about 80 × 75 um (6,000 um²)
     - north row R0, south row MX, outer edge at the die edge
   * - channel
     - 10 um
     - between partitions, within the limit of 12 um
   * - spine
     - about 360 × 117 um
     - between the rows
   * - SRAM band
     - 13 columns of 16.72 um (217 um), 84 um tall
     - middle of the spine
   * - strips
     - about 16.5 um tall
     - above and below the band

Partition area
~~~~~~~~~~~~~~

At an average of about 0.16 um² for each placed cell, with the growth of the
clock tree and repair, 22,000 cells take about 3,480 um² (estimate). At 58%
utilization that is 6,000 um², or 80 um by 75 um.

Top area
~~~~~~~~

The die of 97,200 um² less the eight partitions (48,000 um²) leaves 49,200 um².
Utilization of the top counts the top's cells and the SRAMs over that area. The
eight 256x128 SRAMs (16.72 × 84 um) and ten 256x64 SRAMs (16.72 × 42 um) take
18,258 um², or 37%. At 46%, about 4,370 um² is left for the top's cells
(estimate). That is about 0.26 um² per cell for 17,000 cells, which suits a
top made mostly of pipeline registers, the export FIFO and the feed-through
registers.

SRAM band
~~~~~~~~~

The 18 SRAMs stand upright in one band of 13 columns. Ways 0 to 3 lie west of
the middle and ways 4 to 7 east. Each side has four columns of one 256x128 SRAM
and two columns of two stacked 256x64 SRAMs, and the two histogram SRAMs are
stacked in the middle column. The kit's SRAM pins are all on one edge, on M4.
Columns are paired with their pin edges facing a logic channel (west edge, or
east when mirrored), and the channel holds those ways' tag compare, data
qualification and write drivers. The middle holds the arbiter, hash,
forwarding, regression and histogram logic, and the export FIFO sits at the
east end. The way multiplexer is an AND-OR tree folded along the band, and at
most one 192-bit read bus and one 192-bit write bus cross any column.

Routing layers and tracks
~~~~~~~~~~~~~~~~~~~~~~~~~

Signals use M1 to M5 in the partition and up to M7 at the top. Power is on M8
and M9. The SRAMs block M1 to M4, and M5 and M7 run north to south, so over the
band only M6 (64 nm pitch) runs east to west, with 84 um / 0.064 um = 1,312
tracks. The buses of the band take about 430 of them.

The feed-through (513 wires) therefore stays off the band. It runs on M6 in the
strips and over the partitions, which end at M5, and comes down to its two
register stages in the strips at about one third and two thirds of the width.
Each stage is then about 120 um from the next register or port. The input
segment has 889 - 490 - 25 = 374 ps and the output segment 889 - 445 - 25 =
419 ps for that distance, which buffered M6 covers with margin (estimate).
Keep the worst east-west crossing under 60% of its tracks, as measured at
global route.


Pins
----

The partition has 294 pins on its outer edge (the MAC stream, ``rx_clk`` and
``rx_rst_n``) and 151 on its inner edge (the event handshake, ``tc_gray``,
``core_clk``, ``core_rst_n`` and the scan pins). On an 80 um edge at the 48 nm
pitch of M5 that is one pin in about six tracks on the outer edge. At the top,
the west edge of the spine holds the 513 feed-through inputs, and the east edge
holds the 513 feed-through outputs and the 131 export pins, about one pin in
three M6 tracks over 117 um. ``core_clk``, ``core_rst_n`` and the test pins (77
in all) enter in the north middle channel. The pin list and layers are in the
integration notes, section Pins.


Clock trees
-----------

``core_clk`` enters in the north middle channel, runs to the centre of the
spine, and from there in a balanced tree along the spine to the eight
partitions' ``core_clk`` pins, the SRAMs and the top's registers. The SRAM
clock pins hang on the register tree, because a separate macro tree clocks the
SRAMs well ahead of the flip-flops and costs hold buffers. Insertion is at most
595 ps from the top's port to any register, of which at most 350 ps lies
inside a partition. The top's tree therefore reaches the partition pins in
about 245 ps. Skew is at most 100 ps across both levels.

Each ``rx_clkN`` enters at its partition's outer edge and is built inside the
partition, with at most 350 ps insertion and 80 ps skew. The top adds only the
short wire from the die edge. ``scan_clk`` reaches all registers through the
same trees behind the clock muxes.

Port budgets are counted from the mean clock arrival at the registers, and the
insertion delay is not charged to them. The integration notes give each
clock's latency range per corner as a condition that integration must balance
and check.


Power grid and IR drop
----------------------

The top's power mesh is on M8 and M9, fed from bumps on a 50 um pitch for each
rail. The partition's grid ends at M5, where the top joins it. The drop of a
partition adds to the drop of the top above it, so the specification's 3%
static drop per rail is shared out as 1% in the partition and 2% at the top (7
mV and 14 mV of a 0.7 V supply).

The analysis takes 1.5 mW for each SRAM, 27 mW for the 18 SRAMs in the spine,
and this figure is an estimate. The kit's SRAM view is abstract and typical
only. Note that it charges 1.345 pJ on each clock edge, which with SRAM clocks
that are not gated comes to about 3.0 mW per SRAM at 1.125 GHz, plus 0.13 mW
of leakage. If the power analysis takes that figure, the spine's SRAM current is
about twice the estimate. The power of the logic comes from the workload run,
and the measured power and drop are kept in the run records.


Cell thresholds
---------------

At most 32% of the cells of each level may be SLVT, which bounds the leakage
of the fastest cells. A project script counts the share on the placed design.


Test
----

All registers but the synchronizer stages (``sync_2ff`` and ``reset_sync``) are
on scan chains, with chains per clock domain. The flow swaps flip-flops to
SDFH after the floorplan and stitches the chains by location after global
placement. Clock gates take ``scan_en`` as their test enable, and the reset
synchronizers hold their outputs released in scan mode.

.. list-table::
   :header-rows: 1
   :widths: 26 14 24 36

   * - Level
     - Chains
     - Domain
     - Length (estimate)
   * - partition, each
     - 3
     - ``rx_clk``
     - about 1,200 flip-flops
   * - partition, each
     - 1
     - ``core_clk``
     - about 250 flip-flops
   * - top
     - 4
     - ``core_clk``
     - about 1,600 flip-flops

Each partition's four chains and the top's four reach top ports, 36 chains in
all. The longest chain shifts in about 8 us at 200 MHz (estimate). In RTL the
``scan_out`` ports are tied low, because the chains are stitched by the flow.


Model of the update pipeline
----------------------------

The flow-table update pipeline reads the table's state and writes it seven
cycles later. It is therefore model-checked in Murphi before its RTL is written
(``make model``, outside CI). The model steps the pipeline cycle by cycle, with
the A4 overlay, the A5 forwarding, the retired-write register and the A8
fix-up, and compares each write-back with a reference that applies the same
event in grant order. It checks ownership (no two ways hold one flow), data and
order (each write-back and record equals the reference's) and deadlock.

To stay small, the model holds one set of two ways, three flows, the five slots
in flight and a time count of four values, with the age, idle and negative
limits and the regression limits scaled to that count. It leaves out the hash,
the histograms, the export FIFO and its admission, the partitions and their
crossings, the sweep (it starts with all ways invalid) and read-out slots.
The model fixes four rules that the interface states.

* A top register write takes effect between the A8 stages of two events,
  in grant order. This lies within what the interface allows.
* A data event stamped before the pending CNP makes no rate cut.
* A data event whose age against the last time is negative keeps the last
  time, tracked or not.
* A CNP that found a notification pending starts a new one if the event ahead
  of it on the same way has just cut.

The results of the model are kept in the run records, and each counterexample
becomes a testbench case.


Targets checked by the project's scripts
----------------------------------------

The sign-off command checks timing, the power grid, IR drop, DRC and LVS
against the specification's limits, and the slack it measures at each corner is
kept in the run records. The targets below are checked by the
project's scripts, and their results are kept in the run records.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Target
     - Limit
   * - utilization
     - 58% in the partition, 46% at the top
   * - clock skew
     - 80 ps per partition domain, 100 ps for ``core_clk`` across both levels
   * - clock insertion
     - 350 ps in a partition, 595 ps for ``core_clk`` from the top
   * - Gray bus bit skew, and time count arrival spread across partitions
     - 150 ps, and 250 ps
   * - SLVT share
     - 32% of cells
   * - flat timing across both levels
     - no negative slack
   * - scan shift through each of the 36 chains
     - the pattern comes out intact
   * - four-state reset simulation
     - no control output unknown after reset
