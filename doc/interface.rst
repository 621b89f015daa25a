==============
CNLA interface
==============

The CNLA is seen through eight MAC receive streams, one export stream of
records and a feed-through bus that it only delays. It is configured in band,
by frames on the MAC streams, and it reports only through records. Inside the
block, each port partition hands events to the top over a short handshake,
which is given here as well because the partition is hardened and verified on
its own. Timing budgets of the ports are in the integration notes, section
Port budgets.

All times in this document are counts of the time count, which advances once
per ``core_clk`` cycle (0.8889 ns). Port N is 0 to 7.


Ports
-----

Top (``cnla_top``)
~~~~~~~~~~~~~~~~~~

Port names carry the port number (``mac0_tdata`` to ``mac7_tdata``). No port
is an array of ports.

.. list-table::
   :header-rows: 1
   :widths: 28 6 7 14 45

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.125 GHz
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - core reset, active low
   * - ``rx_clkN``
     - in
     - 1
     -
     - recovered clock of port N, 781.25 MHz ±100 ppm
   * - ``rx_rst_nN``
     - in
     - 1
     - asynchronous
     - receive reset of port N, active low
   * - ``macN_tdata``
     - in
     - 256
     - ``rx_clkN``
     - MAC stream data, byte i in bits [8i+7:8i]
   * - ``macN_tkeep``
     - in
     - 32
     - ``rx_clkN``
     - byte enables
   * - ``macN_tvalid``
     - in
     - 1
     - ``rx_clkN``
     - beat valid
   * - ``macN_tlast``
     - in
     - 1
     - ``rx_clkN``
     - last beat of a frame
   * - ``macN_tuser``
     - in
     - 1
     - ``rx_clkN``
     - frame error, read with ``tlast``
   * - ``macN_tready``
     - out
     - 1
     - ``rx_clkN``
     - 1 whenever the receive domain is out of reset
   * - ``ft_in_data``
     - in
     - 512
     - ``core_clk``
     - feed-through data
   * - ``ft_in_valid``
     - in
     - 1
     - ``core_clk``
     - feed-through valid
   * - ``ft_out_data``
     - out
     - 512
     - ``core_clk``
     - ``ft_in_data`` two cycles later
   * - ``ft_out_valid``
     - out
     - 1
     - ``core_clk``
     - ``ft_in_valid`` two cycles later
   * - ``exp_tdata``
     - out
     - 128
     - ``core_clk``
     - record
   * - ``exp_tvalid``
     - out
     - 1
     - ``core_clk``
     - record valid
   * - ``exp_tlast``
     - out
     - 1
     - ``core_clk``
     - last record of a packet
   * - ``exp_tready``
     - in
     - 1
     - ``core_clk``
     - receiver ready
   * - ``scan_clk``
     - in
     - 1
     -
     - scan clock, 200 MHz
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - shift enable
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan mode
   * - ``scan_in``
     - in
     - 36
     - ``scan_clk``
     - chain inputs, [4N+3:4N] for ``u_portN``, [35:32] for the top
   * - ``scan_out``
     - out
     - 36
     - ``scan_clk``
     - chain outputs, numbered as ``scan_in``

Partition (``cnla_port``)
~~~~~~~~~~~~~~~~~~~~~~~~~

The partition has no port number. The top adds the number when it
grants an event. Its ``core_rst_n`` is the top's ``core_rst_n`` port, and
``u_portN.rx_clk`` is ``rx_clkN``.

.. list-table::
   :header-rows: 1
   :widths: 28 6 7 14 45

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - ``rx_clk``, ``rx_rst_n``
     - in
     - 1
     -
     - receive clock and reset
   * - ``mac_tdata``, ``mac_tkeep``, ``mac_tvalid``, ``mac_tlast``,
       ``mac_tuser``
     - in
     - 256, 32, 1, 1, 1
     - ``rx_clk``
     - MAC stream, as at the top
   * - ``mac_tready``
     - out
     - 1
     - ``rx_clk``
     - as at the top
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     -
     - core clock and reset
   * - ``evt_data``
     - out
     - 112
     - ``core_clk``
     - head event, registered
   * - ``evt_valid``
     - out
     - 1
     - ``core_clk``
     - head event present, registered
   * - ``evt_pop``
     - in
     - 1
     - ``core_clk``
     - take the head event
   * - ``tc_gray``
     - in
     - 24
     - Gray bus
     - time count in Gray code, sampled on ``rx_clk``
   * - ``scan_clk``, ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - ``scan_clk``
     - chains 0 to 3 of the partition


MAC receive stream
------------------

Transfers and frames
~~~~~~~~~~~~~~~~~~~~

A transfer is a cycle of ``rx_clkN`` with ``tvalid`` and ``tready`` both 1.
Byte 0 of the first beat is the first byte of the frame (the destination MAC
address). ``tkeep`` must be all ones except in the ``tlast`` beat, where the
valid bytes are contiguous from byte 0. The partition does not stall the MAC.
``tready`` is 1 whenever the receive domain is out of reset, and a full
elastic buffer drops events instead.

A frame is committed when its ``tlast`` transfer has ``tuser`` at 0. ``tuser``
on other beats is ignored. A frame that is not committed gives no event and
writes no register. The length of a frame is 32 bytes for each beat before the
last, plus the number of ones in the last beat's ``tkeep``.

Headers
~~~~~~~

Offsets are bytes from the start of the frame, and multi-byte fields are
big-endian. The layer-3 offset L3 is 14, or 18 when the Ethertype at bytes 12
and 13 is a tag, with the inner Ethertype at bytes 16 and 17. A tag is
0x8100 (customer tag, IEEE 802.1Q) or 0x88A8 (service tag, IEEE 802.1ad). The
rule is the same for data frames, CNPs and configuration frames, so a
configuration frame behind a service tag writes the partition's and the top's
registers as an untagged one does. An Ethertype other than 0x0800 (IPv4) and
0x86DD (IPv6), after at most one tag, gives no event. This includes a second
tag of either kind behind the first (0x8100 or 0x88A8 at bytes 16 and 17) and
any other tag Ethertype, such as 0x9100.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Field
     - IPv4
     - IPv6
   * - header check
     - byte L3 is 0x45 (no options)
     - byte L3 bits [7:4] are 6
   * - protocol 17 (UDP)
     - byte L3+9
     - byte L3+6
   * - ECN
     - byte L3+1 bits [1:0]
     - byte L3+1 bits [5:4]
   * - source address
     - bytes L3+12 to L3+15
     - bytes L3+8 to L3+23
   * - destination address
     - bytes L3+16 to L3+19
     - bytes L3+24 to L3+39
   * - UDP header at U
     - L3+20
     - L3+40

The UDP destination port (bytes U+2 and U+3) must be 4791. The base transport
header (BTH) starts at B = U+8. Its opcode is byte B and its destination QP is
bytes B+5 to B+7. A configuration frame carries a register address in bytes
B+12 and B+13 and a 48-bit value in bytes B+14 to B+19. A data frame or a CNP
must be at least B+12 bytes long, and a configuration frame at least B+20.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 18 18

   * - Frame
     - L3
     - U
     - B
     - Shortest data or CNP
     - Shortest configuration
   * - IPv4
     - 14
     - 34
     - 42
     - 54
     - 62
   * - IPv4 with one tag (0x8100 or 0x88A8)
     - 18
     - 38
     - 46
     - 58
     - 66
   * - IPv6
     - 14
     - 54
     - 62
     - 74
     - 82
   * - IPv6 with one tag (0x8100 or 0x88A8)
     - 18
     - 58
     - 66
     - 78
     - 86

No checksum, length field or fragment bit is checked.

Addresses are folded to 32 bits before use. An IPv4 address is used as its
32-bit value. An IPv6 address folds to the XOR of its four 32-bit words.

A frame with either tag has the offsets and shortest lengths of the tagged
rows. Some switches of the fabric tag the tapped links with a service tag,
which is why 0x88A8 is taken. Releases up to 1.2 take only 0x8100 as a tag,
so in those releases a frame with 0x88A8 at bytes 12 and 13 gives no event
and writes no register. Release 1.3 takes both.

Classification
~~~~~~~~~~~~~~

A committed frame whose headers match and that is long enough gives at most one
event, chosen by its BTH opcode.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Opcode
     - Event
     - Condition and flags
   * - 0x81
     - CNP
     - Always formed. ``tracked`` is 1 if a filter entry matches the CNP.
       ``ce`` is 0.
   * - 0xC0
     - configuration
     - Always formed. The frame also writes the partition's registers. ``ce``
       and ``tracked`` are 0.
   * - any other
     - data
     - Formed only if ``ce`` or ``tracked`` is 1. ``ce`` is 1 when ECN is 2'b11.
       ``tracked`` is 1 if a filter entry matches the data frame.

The ECN of CNPs and configuration frames is ignored. A data frame can be both
CE-marked and tracked, and its one event then carries both flags.

Tracking filter and flow key
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each partition has four filter entries (e = 0 to 3). An entry describes one
connection by its reaction point (RP, the data sender) and its notification
point (NP, the data receiver).

* A data frame matches entry e if the entry is enabled, the folded source
  address equals ``rp_addr``, the folded destination address equals
  ``np_addr``, and the destination QP equals ``np_qpn``.
* A CNP matches entry e if the entry is enabled, the folded source address
  equals ``np_addr``, the folded destination address equals ``rp_addr``, and
  the destination QP equals ``rp_qpn``.
* The lowest matching entry is used.

The flow key is 64 bits. For data, rp is the folded source address and np the
folded destination address. For a CNP, rp is the folded destination address and
np the folded source address. ``key[63:32]`` is rp. ``key[31:0]`` is np XOR
``{8'h00, np_qpn}`` of the matched entry if an entry matched, and np otherwise.
A tracked connection therefore has a separate key, formed from its QP pair,
and its data, CE marks and CNPs share it. Untracked traffic between two hosts
shares the key of the address pair.

Time stamp
~~~~~~~~~~

The time of an event is the time count as the partition sees it (``tc_gray``
through a two-stage synchronizer, converted to binary) in the ``rx_clk`` cycle
in which the frame's first transfer is accepted. One packet driven into all
eight ports at random phase gives stamps within 2 counts of each other (the
specification, section Deskew). The limit is 3 counts.


Events
------

Event word
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - ``evt_data``
     - Field
   * - [111:110]
     - type: 2'b00 data, 2'b01 CNP, 2'b10 configuration. 2'b11 is not sent.
       If the top is given one, the event takes its slot and adds its drops
       to the port's total, and does nothing else.
   * - [109]
     - ``ce`` (data only, 0 otherwise)
   * - [108]
     - ``tracked`` (data and CNP, 0 for configuration)
   * - [107:104]
     - drops, upper 4 bits
   * - [103:80]
     - time, 24 bits binary
   * - [79:64]
     - drops, lower 16 bits. The 20-bit count gives the events this port
       dropped since the last event written, saturating at 1,048,575.
   * - [63:0]
     - flow key. For configuration, [63:48] is the register address and [47:0]
       the value.

Handshake
~~~~~~~~~

``evt_valid`` and ``evt_data`` are registers that show the oldest event in the
elastic buffer. The top raises ``evt_pop`` for one ``core_clk`` cycle to take
it, and in the cycle after ``evt_pop`` the partition shows the next event, or
``evt_valid`` at 0. ``evt_pop`` while ``evt_valid`` is 0 is ignored. The top
grants only in even cycles, and ``evt_pop`` is not high in two consecutive
cycles.

Events of one port are granted in the order in which their frames ended. An
event that finds the buffer full is dropped and counted, and the next event
written carries the count, which then restarts at 0. The buffer holds
``EB_DEPTH`` + 2 events, because the ``evt_data`` register and the register of
the following entry hold one each. ``EB_DEPTH`` is even, from 8 to 16, fixed at
synthesis, and 16 as built, so a port holds 18 events.


Registers
---------

Registers are written only by configuration frames, and they are read only
through their effect and through records. Bits of the 48-bit value that a
register does not use are ignored. Each configuration frame costs one grant
slot in the top, whatever its address.

Partition registers
~~~~~~~~~~~~~~~~~~~

These are in the ``rx_clk`` domain of each partition and are written only by
configuration frames received on that port. They reset to 0 on the port's
receive reset and keep their value through a core reset. A write takes effect
for frames that start after the configuration frame has ended, including a
frame whose first beat follows its last beat directly. The write happens when
the frame is committed, even if the buffer is full and its event is dropped. A
configuration frame that is discarded by a core reset writes nothing (section
Resets).

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - Address
     - Name
     - Bits
   * - 0x0000 + 4e
     - ``FILTER_RP_ADDR(e)``
     - [31:0] ``rp_addr``
   * - 0x0000 + 4e + 1
     - ``FILTER_NP_ADDR(e)``
     - [31:0] ``np_addr``
   * - 0x0000 + 4e + 2
     - ``FILTER_QPN(e)``
     - [47:24] ``rp_qpn``, [23:0] ``np_qpn``
   * - 0x0000 + 4e + 3
     - ``FILTER_CTRL(e)``
     - [0] enable

Top registers
~~~~~~~~~~~~~

These are in the ``core_clk`` domain. A write takes effect in grant order. Every
event granted before the configuration event uses the old value, and every
event granted after it uses the new value. A ``READOUT`` command acts when its
configuration event is granted. Addresses 0x0000 to 0x000F and any address not
listed are ignored by the top.

.. list-table::
   :header-rows: 1
   :widths: 12 22 50 16

   * - Address
     - Name
     - Bits
     - Reset
   * - 0x0100
     - ``CUT_THRESHOLD``
     - [15:0] slope threshold, unsigned Q8.8, counts per sample
     - 0x0100
   * - 0x0101
     - ``CUT_MIN_SAMPLES``
     - [7:0] fewest samples for a rate cut. Values below 2 act as 2.
     - 8
   * - 0x0102
     - ``HIST_SHIFT``
     - [3:0] notification bin shift, [11:8] reaction bin shift
     - 0x0606
   * - 0x0103
     - ``READOUT``
     - command: [0] notification histogram, [1] reaction histogram, [2] drop
       totals
     - none


Flow table
----------

The top keeps up to 2,048 flows in 256 sets of 8 ways. The rules below give
the result of each event as if the events were applied one at a time in grant
order. The pipeline keeps this result for events in flight together (the
specification, section Update hazards).

Hash
~~~~

The hash h is the CRC-32 of the 64-bit key with polynomial 0x04C11DB7, register
preset to 0xFFFFFFFF, no reflection and no final XOR, key bits fed from bit 63
down to bit 0. This is CRC-32/MPEG-2 over the key's eight bytes, most
significant byte first. The set is ``h[7:0]`` and the tag is ``h[31:8]``. For
example, key 0x0A000001_0A000002 gives h = 0x0FB433C3, set 0xC3 and tag
0x0FB433.

Time differences
~~~~~~~~~~~~~~~~

For an event with time t, the age of a stored time a is
d(a) = (t - a) mod 2^24. An age above 14,680,064 (7/8 of 2^24) is negative,
which means that the stored time is later than the event. A stored CE or CNP
time whose age is above 2^20 (1,048,576 counts, 0.93 ms) and not negative has
expired.

Event rules
~~~~~~~~~~~

Configuration events, and events of type 2'b11, do not use the table. For a
data event or a CNP:

1. Lookup. The event hits the way whose entry is valid and holds its tag.
2. Allocation. On a miss the event takes the first invalid way (lowest index),
   or else the way with the greatest age d(last time), the lowest index on a
   tie. A negative age ranks below every age that is not negative, 0
   included, and all negative ages tie. A way last seen exactly at t is
   therefore taken before a way whose last time is newer than t, and a stamp
   that arrives out of order never evicts a flow that was active after it
   while another way was last seen at or before t. When every way's last time
   is newer than t, all tie and way 0 is taken. If the way taken was valid, an
   eviction record is sent. The new entry has the tag, no CE time, no CNP
   time, n = 0, both sums 0 and last time t, and has a valid last time only if
   the event is data.
3. Expiry. An expired CE time or CNP time of the entry is cleared.
4. Data event.

   a. If ``ce`` is 1 and the entry has no CE time, the CE time becomes t. An
      older unanswered mark is kept.
   b. If the entry has a valid last time whose age is negative, the event takes
      no sample and the last time is kept. Otherwise, if ``tracked`` is 1 and
      the last time is valid, the gap is min(d(last time), 65,535), and if
      n < 255 then n becomes n + 1, ``sum_y`` adds the gap and ``sum_xy`` adds
      the new n times the gap. The last time then becomes t and is valid.
   c. Rate cut, for tracked data only. A cut is found if the entry has a CNP
      time whose age is not negative, n is at least max(``CUT_MIN_SAMPLES``, 2),
      and 3072 (n ``sum_xy`` - sx ``sum_y``) > ``CUT_THRESHOLD`` n^2 (n^2 - 1)
      with sx = n(n + 1)/2, compared as signed numbers. The reaction latency is
      d(CNP time). A rate-cut record is sent, the reaction histogram counts the
      latency, and the CNP time is cleared. The sums are kept.

5. CNP.

   a. If the entry has a CE time whose age is not negative, the CNP joins it.
      The notification latency is d(CE time). A join record is sent, the
      notification histogram counts the latency, and the CE time is cleared. A
      CE time with a negative age stays.
   b. If the entry has no CNP time, the CNP time becomes t, and n and both sums
      restart at 0. A CNP that finds one pending keeps the older time and the
      sums.

The rate-cut test is true when the slope of the gaps against the sample index
1 to n is above ``CUT_THRESHOLD``/256 counts per sample. The sums cannot
overflow, because each gap stops at 65,535 and n at 255.

Scrubber
~~~~~~~~

The scrubber checks one way of one set at a time, one check every 2,040
``core_clk`` cycles. It checks the ways of set 0 in way order, then those of
set 1, and so on, so each way of each set is checked once in 4,177,920 cycles
(3.71 ms). A check takes its place in grant order. Events granted before the
cycle in which it is admitted come before it, and events granted in that cycle
or later come after it. Its time t_s is the time count in that cycle. A valid
way whose last time has an age above 2^23 (8,388,608 counts, 7.46 ms) at t_s
is invalidated, and it gives an eviction record. A negative age counts
as 0, so a way stamped after t_s stays. The cycle of the first check after a
core reset is not part of the interface.

A check takes no grant slot unless, while it waits, the events granted in 64
slots in a row all write the physical way that it waits for (the
specification, section Victim choice, places flows in physical ways). It then
takes the next slot, in which no event is granted, and never more than one
slot. A check waits until the eviction record of the check before it has been
written to the export FIFO. Checks that fall due meanwhile are owed and follow
back to back, so the round slips only while the scrubber is held back and then
catches up. The scrubber keeps the bounds of the specification, section
Scrubber and modular time, only under the limit on ``exp_tready`` in section
Backpressure.


Histograms and read-out
-----------------------

The notification histogram counts join latencies and the reaction histogram
counts rate-cut latencies. Each has 256 bins. A latency falls in bin
min(latency >> shift, 255), with the shift from ``HIST_SHIFT``. At the reset
shift of 6, a bin is 64 counts (56.9 ns) wide. A bin count is 32 bits and
saturates. Both histograms are 0 after a core reset.

A ``READOUT`` write starts a read-out of what its bits ask for.

* A histogram is read out as one packet of 256 records, bins 0 to 255 in
  order, with no other record between them. Each bin is cleared as it is read.
  A bin's record counts the events granted before that bin was read, and
  events granted later count from 0. A histogram read-out takes one even slot
  for each bin, and no event is granted from the ``READOUT`` grant until its
  last bin has been granted. Events therefore wait at least 512 ``core_clk``
  cycles for each histogram, and a busy port can drop events meanwhile.
* The notification histogram goes first when both are asked for. Whether other
  records fall between the two packets is free.
* Drop totals give eight records, for ports 0 to 7 in that order. A total is
  the 32-bit saturating sum of the drops reported by that port's granted
  events, including configuration events. It counts all of that port's events
  granted up to and including the ``READOUT`` event and may count those
  granted after it.
  Totals are not cleared by a read-out.
* A ``READOUT`` write that arrives while a read-out is running is ignored as a
  whole. A read-out is running from the grant of a ``READOUT`` until its last
  histogram record and its last drop total have been written to the export
  FIFO.


Export stream
-------------

Records
~~~~~~~

Each record is one transfer of 128 bits.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - ``exp_tdata``
     - Field
   * - [127:124]
     - type: 1 join, 2 rate cut, 3 eviction, 4 histogram bin, 5 drop total
   * - [123]
     - 0
   * - [122:120]
     - port of the event. 0 for an eviction by the scrubber and for a
       histogram bin. The port counted, for a drop total.
   * - [119:96]
     - time. Join: the CNP's time. Rate cut: the data event's time. Eviction:
       the evicting event's time, or t_s. Histogram bin and drop total: a
       time count value taken between the ``READOUT`` grant and the record's
       transfer.
   * - [95:72]
     - join: notification latency. Rate cut: reaction latency. Eviction: the
       evicted tag. Otherwise 0.
   * - [71:64]
     - rate cut: n. Eviction: the set. Histogram bin: the bin index.
       Otherwise 0.
   * - [63:0]
     - join and rate cut: the flow key. Histogram bin: {31'b0, histogram
       (0 notification, 1 reaction), count[31:0]}. Drop total: {32'b0,
       total[31:0]}. Eviction: 0.

``exp_tlast`` is 1 on all records except histogram bins 0 to 254.

Stream rules and order
~~~~~~~~~~~~~~~~~~~~~~

The export stream follows AXI4-Stream. Once ``exp_tvalid`` is 1 it stays 1,
and ``exp_tdata`` and ``exp_tlast`` hold, until the transfer. Records of events
and of read-out slots leave in grant order. Eviction records of the scrubber
leave in the order of its checks, and drop totals for ports 0 to 7 in order. A
waiting eviction record goes before the drop totals still waiting, so it can
fall between two of them. Against records of events and read-out slots the
place of these records is free, except that nothing enters a histogram packet.

While the export FIFO is empty and ``exp_tready`` is 1, the record of an event
or of a read-out slot is transferred at the 11th ``core_clk`` edge after the
edge that ends its grant cycle. A record that finds the FIFO holding others
leaves after them.

Backpressure
~~~~~~~~~~~~

No record is lost. The top grants an event only while the export FIFO has room
for all records that the slots in flight may still produce, so while
``exp_tready`` is low the grants stop, the elastic buffers fill, and further
events are dropped and counted at the buffers. A check of the scrubber waits
only while the eviction record of the check before it cannot be written to the
export FIFO, and the checks that fall due meanwhile follow back to back.

The low cycles of ``exp_tready`` must not add up to more than 2^20 (0.93 ms)
within any 2^22 ``core_clk`` cycles (3.73 ms, a little more than one round of
the scrubber), so a single low stretch is at most 0.93 ms as well. Beyond
that the scrubber falls too far behind, an idle entry can outlive 3/4 of 2^24
counts, and a stored time can read as negative. The rules of section Flow
table then no longer hold for that entry. This is a condition on the export
receiver.


Feed-through
------------

``ft_out_data`` and ``ft_out_valid`` equal ``ft_in_data`` and ``ft_in_valid``
two ``core_clk`` cycles earlier. The two register stages have no reset and no
other logic. The bus keeps flowing during a core reset. In scan mode the
stages are part of the scan chains, and ``ft_out_*`` then shows shift data.


Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Requests
     - Outcome
   * - Events of several ports
     - The round-robin arbiter grants one of the ports with ``evt_valid`` in
       each even slot. When an event becomes visible to the top depends on the
       clock crossing, so the order of grants among ports is free. A port whose
       event the arbiter sees is granted before any other port is granted
       twice.
   * - Events on one set
     - Applied in grant order, as in section Flow table. Two new flows of one
       set never take the same way, and an event does not hit an entry that an
       earlier event has evicted.
   * - Events on one flow
     - Applied in grant order. A rate cut by one event is seen by the next, so
       one notification gives at most one rate cut. A CNP granted right behind
       a data event that cuts finds no notification pending and starts a new
       one at its own time.
   * - Events whose stamps are out of order
     - A data event older than the entry's last time takes no sample and keeps
       the last time. A CNP older than the CE time gives no join. A data event
       older than the pending CNP gives no rate cut.
   * - Events on one histogram bin
     - All counts are kept, in grant order, up to saturation.
   * - A read-out and events on the same bin
     - As in section Histograms and read-out.
   * - The scrubber and events on one set
     - A check is applied at its place in the grant order, as in section
       Scrubber. An event granted after it misses an evicted flow and
       allocates again.
   * - Writes to one top register
     - The last write granted wins. Events see the values in grant order, as in
       section Top registers.
   * - The scrubber's slot, a read-out and events in one slot
     - The scrubber's slot (a scrub slot or an empty slot) is granted first, in
       the slot after it is asked for, whatever the room in the export FIFO.
       A read-out slot comes next, then an event.
   * - A ``READOUT`` while a read-out runs
     - Ignored, as in section Histograms and read-out.
   * - Writes to one partition register
     - Applied in frame order on that port.
   * - Full export FIFO
     - As in section Backpressure.
   * - Full elastic buffer
     - The event is dropped and counted in the next event written.


Resets
------

Each clock domain has a reset, which asserts at once and releases through a
two-stage synchronizer on the domain's clock. Functional registers
reset synchronously, and the clocks must run during a reset. No port accepts a
transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 14 30 28 28

   * - Reset
     - Cleared
     - Kept
     - Ports during reset
   * - ``rx_rst_nN``
     - parser and frame in progress of port N, its filter registers (to 0), its
       drop count, its elastic buffer on both sides
     - the top, other ports, the top's drop total of port N
     - ``macN_tready`` = 0. The top sees ``evt_valid`` = 0 from port N within
       four ``core_clk`` cycles.
   * - ``core_rst_n``
     - the top (time count 0, pipeline, FIFO, top registers to reset values,
       drop totals 0) and the read sides of all eight buffers. Each receive
       side discards its frame in progress and holds its buffer empty while it
       sees the reset. An event already formed but not yet written is lost,
       without a drop count.
     - partition filter registers and drop counts, the feed-through
     - ``exp_tvalid`` = 0, ``evt_valid`` = 0. ``exp_tvalid`` and
       ``evt_valid`` fall at the first ``core_clk`` edge at which
       ``core_rst_n`` is low, and a record can still be transferred at that
       edge. ``macN_tready`` stays 1.

Events waiting in a buffer when it is flushed are lost and are not counted as
drops. The same holds for a frame that has already been committed but whose
event has not yet been written when its partition sees the core reset. Which
configuration frames around a core reset write their registers is given below.
An event granted before the top sees a receive reset is
processed normally. A core reset can end an export packet early, and the
receiver must treat the reset as the end of the stream. A core reset in the
middle of a check ends it, its eviction record is lost unless it has been
transferred, and the table is empty after the SRAM sweep.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Reset
     - Minimum length
     - First access after release
   * - ``rx_rst_nN``
     - 8 ``rx_clk`` cycles
     - ``macN_tready`` rises two ``rx_clk`` cycles after ``rx_rst_nN`` rises.
       The first transfer accepted starts a frame.
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles
     - The first grant and the first record come no earlier than 258
       ``core_clk`` cycles after ``core_rst_n`` rises (two for the
       synchronizer, 256 for the SRAM sweep). A frame in progress when its
       partition sees the core reset, or whose first transfer is accepted while
       the partition still sees it, is discarded.

The resets can be applied alone or together, in any order. A frame that starts
in the first five ``rx_clk`` cycles after ``core_rst_n`` rises can be either
discarded or committed. The derivation of these lengths is in the
specification, section Resets.

A partition sees a core reset in its receive domain at the edges of ``rx_clk``
from k + 1 to r - 1. Edge k is the first rising edge of
``rx_clk`` after ``core_rst_n`` falls. The reset reaches the partition's core
side at once, whatever ``core_clk`` does, and crosses into the receive domain
through a two-stage synchronizer. Edge r is the second rising edge of
``rx_clk`` after the second rising edge of ``core_clk`` after ``core_rst_n``
rises, because the release passes two stages on ``core_clk`` and then two on
``rx_clk``. A configuration frame whose first transfer is accepted at edge s
and whose last transfer is accepted at edge e then has the following outcome.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Edges of the frame
     - Outcome
   * - e at most k - 2
     - committed, writes its register
   * - e at least k - 1, and s before r
     - discarded, writes nothing
   * - s at r or later
     - committed, writes its register

The register write of a configuration frame is made at edge e + 3, unless the
partition already sees the reset at edge e + 2. The frame whose last transfer
is accepted at edge k - 1 is therefore discarded, although it ended before the
reset reached the partition. If ``core_rst_n`` falls within the setup and hold
window of a rising edge of ``rx_clk``, k is that edge or the next one. In the
same way, each of the two edges that give r can be the next edge of its clock
when ``core_rst_n`` rises at a ``core_clk`` edge, or when the core side's reset
releases at an ``rx_clk`` edge. Of a frame that ends before the reset, only the
register write remains, because its event is lost like any other event that
has not been granted when ``core_rst_n`` falls.


Scan mode
---------

With ``test_mode`` at 1, all registers of both levels are clocked by
``scan_clk``, the reset synchronizers hold their outputs released, and the
clock gates are enabled by ``scan_en``. The synchronizer stages are not in any
chain. ``test_mode`` must be static within a mode. The function of the block
in scan mode is not specified.
