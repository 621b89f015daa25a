=================
Integration notes
=================

You integrate the CNLA as one hard macro, ``cnla_top``, which contains eight
placed copies of the hardened port partition ``cnla_port``. The ASIC carries
four such macros, each tapping eight 200GbE ports. Each macro takes the receive
streams of its eight MACs, passes a 512-bit bus of the neighbouring fabric block
from west to east, and sends records east on an export stream. Its function and
ports are given in the interface document.


Views
-----

The hand-off views of both levels are built under ``build/`` and are not kept
in the repository.

.. list-table::
   :header-rows: 1
   :widths: 16 26 58

   * - View
     - Levels
     - Contents
   * - GDS
     - ``cnla_top``, ``cnla_port``
     - signed-off layout. The top's GDS has the partitions merged in.
   * - LEF
     - ``cnla_top``, ``cnla_port``
     - abstract with signal pins, power pins and obstructions
   * - Liberty
     - ``cnla_top``, ``cnla_port``
     - timing model at SS, TT and FF, each corner written separately from the
       signed-off layout and its parasitics
   * - netlist
     - ``cnla_top``, ``cnla_port``
     - synthesized and signed-off netlists. The partitions appear in the top's
       netlist as instances of ``cnla_port``.
   * - SPEF
     - ``cnla_top``, ``cnla_port``
     - extracted parasitics for each corner
   * - SDC
     - ``cnla_top``, ``cnla_port``
     - constraints for the ``func`` and ``scan`` modes

Timing is signed off at SS (0.63 V, 100 C) with OCV, with hold also at FF.
Both levels are routed to GDS (run record Top routed to GDS), and ``make
views`` gathers the hand-off views of each level in ``build/handoff``. Each
Liberty view is written from the routed database with extracted parasitics, in
a session with that corner alone, and from constraints without the ports'
driving cells, which the view would otherwise count into every arc. The top's
flow reads the partition's views written the same way. The sign-off status of
each level is in the README.


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 18 24 22 36

   * - Clock
     - Frequency
     - Source
     - Shared with
   * - ``core_clk``
     - 1.125 GHz
     - chip PLL
     - the neighbouring fabric block (feed-through) and the export receiver
   * - ``rx_clkN``
     - 781.25 MHz ±100 ppm
     - SerDes of port N
     - MAC N
   * - ``scan_clk``
     - 200 MHz
     - tester
     - scan mode only

The receive clocks are asynchronous to each other and to ``core_clk``. Each
clock must run while its domain is in reset. If a port's recovered clock stops,
for example when its link goes down, hold ``rx_rst_nN`` low until the clock has
run again for at least 8 cycles.

Clock latency
~~~~~~~~~~~~~

The partition's figures below are measured on its routed layout (run record
Partition routed: hold on the time count), from its clock pin to its registers.
The minimum is the insertion less the skew. TT was not reported. The top's
``core_clk`` tree is not built yet, so its rows still give the planned caps,
which hold at each corner.

.. list-table::
   :header-rows: 1
   :widths: 20 22 22 12 12 12

   * - Clock
     - From
     - To
     - SS (ps)
     - FF (ps)
     - Skew (ps)
   * - ``core_clk`` in a partition
     - ``cnla_port`` pin ``core_clk``
     - the partition's registers
     - 169.2 to 173.9, mean 171.3
     - 90.0 to 94.3, mean 92.0
     - 4.7 at SS, 4.3 at FF
   * - ``rx_clk`` in a partition
     - ``cnla_port`` pin ``rx_clk``
     - the partition's registers
     - 224.6 to 238.6, mean 231.3
     - 120.8 to 129.9, mean 125.8
     - 14.0 at SS, 9.1 at FF
   * - ``rx_clkN``
     - ``cnla_top`` pin ``rx_clkN``
     - registers of ``u_portN``
     - the partition's, plus the wire from the die edge (about 1.6 um)
     - as SS
     - as above
   * - ``core_clk``
     - ``cnla_top`` pin ``core_clk``
     - each register and SRAM clock pin of both levels
     - planned cap 595
     - planned cap 595
     - planned cap 100
   * - ``scan_clk``
     - ``cnla_top`` pin ``scan_clk``
     - each register, in scan mode
     - none planned
     - none planned
     - none planned

The planned caps inside a partition are 350 ps of insertion and 80 ps of skew
for each clock. The partition's FF figures come from the log of the same run.
When the top's clock tree is built, its measured range at SS, TT and FF
replaces the planned row, and the record of that run gives the figures. Until
then, plan your ``core_clk`` tree with the caps.

Balancing
~~~~~~~~~

The port budgets below count from the mean clock arrival at the CNLA registers
that launch or capture each port, which is the sign-off convention. The
insertion delay is therefore not charged to the budgets, and the register
outside the CNLA must be clocked so that its latency tracks the CNLA's. As a
condition of integration, you must build the clock that the outside register
uses to the CNLA's latency range at each corner, and check setup and hold of
each interface at SS, TT and FF with the measured ranges.

For an input with budget (min m, max M), let L be the CNLA's mean latency at a
corner, and let the outside register be clocked with latency L_out and reach
the pin after p_min to p_max. The interface then needs L_out + p_max ≤ L + M
and L_out + p_min ≥ L + m. For an output with budget (min m, max M), the
outside capture register needs its path from the pin, plus its setup, to fit
in M + (L_out - L), and the shortest such path, less its hold time, to be at
least m + (L_out - L).

Two cases show what the balance prevents.

* Feed-through out. If the 445 ps budget were counted from the ``core_clk``
  port, the planned 595 ps of insertion would leave the last stage
  889 - 445 - 25 - 595 = -176 ps. Counted from the registers, the stage has
  419 ps, but only if the neighbouring block's capture register is also clocked
  about as late after the port as the CNLA's registers.
* MAC stream. The top has no register of its own on ``rx_clkN``, so the MAC
  budgets count from the clock at the ``rx_clkN`` pin of ``cnla_top``, and
  you can clock the MAC at the root of ``rx_clkN``. Inside, each partition
  pads its MAC inputs past its own insertion (about 126 ps at FF and 231 ps at
  SS after its ``rx_clk`` pin), so the 60 ps minimum holds at the top's pins.


Port budgets
------------

Each input is assumed to be driven by a BUFx2 and each output to load 5 fF. The
top's budgets for the MAC, feed-through and export data are the
specification's locked limits. The other budgets are set by the design and
derived below. ``test_mode`` is held by case analysis in each mode and is not
timed. ``scan_en`` is held at 0 in ``func`` mode.

.. list-table:: ``cnla_top``, ``func`` mode
   :header-rows: 1
   :widths: 34 8 14 11 11 22

   * - Ports
     - Dir
     - Clock
     - Max
     - Min
     - Note
   * - ``macN_tdata``, ``macN_tkeep``, ``macN_tvalid``, ``macN_tlast``,
       ``macN_tuser``
     - in
     - ``rx_clkN``
     - 580 ps
     - 60 ps
     - locked, counted from the ``rx_clkN`` pin
   * - ``macN_tready``
     - out
     - ``rx_clkN``
     - 580 ps
     - 0 ps
     - mirrors the MAC inputs, changes only around a reset
   * - ``ft_in_data``, ``ft_in_valid``
     - in
     - ``core_clk``
     - 490 ps
     - 0 ps
     - locked
   * - ``ft_out_data``, ``ft_out_valid``
     - out
     - ``core_clk``
     - 445 ps
     - 0 ps
     - locked
   * - ``exp_tdata``, ``exp_tvalid``, ``exp_tlast``
     - out
     - ``core_clk``
     - 400 ps
     - 0 ps
     - locked
   * - ``exp_tready``
     - in
     - ``core_clk``
     - 400 ps
     - 0 ps
     - mirrors the export outputs, and leaves about 460 ps for the FIFO's pop
       and the output register's load
   * - ``scan_in``, ``scan_out`` bits 4N to 4N + 2
     - in, out
     - ``rx_clkN``
     - 512 ps
     - 0 ps
     - 40% of the period. The chains carry only shift data in this mode.
   * - ``scan_in``, ``scan_out`` bits 4N + 3 and 32 to 35
     - in, out
     - ``core_clk``
     - 356 ps
     - 0 ps
     - 40% of the period
   * - ``core_rst_n``, ``rx_rst_nN``
     - in
     - asynchronous
     - 500 ps
     -
     - bound from the port to the top's synchronizer and the partitions' pins,
       no hold check

.. list-table:: ``cnla_top``, ``scan`` mode
   :header-rows: 1
   :widths: 34 8 14 11 11 22

   * - Ports
     - Dir
     - Clock
     - Max
     - Min
     - Note
   * - MAC, feed-through and export data, ``exp_tready``, ``scan_en``,
       ``scan_in``
     - in
     - ``scan_clk``
     - 2,000 ps
     - 0 ps
     - the tester's share of the 5 ns period
   * - ``macN_tready``, feed-through and export outputs, ``scan_out``
     - out
     - ``scan_clk``
     - 2,000 ps
     - 0 ps
     - as the inputs
   * - ``core_rst_n``, ``rx_rst_nN``
     - in
     - asynchronous
     - 500 ps
     -
     - as in ``func`` mode

The partition's budgets are derived from the top's floorplan and are not
locked. The internal minimums are 0, except at the MAC inputs, because flat
timing of both levels checks hold across the boundary.

.. list-table:: ``cnla_port``, ``func`` mode
   :header-rows: 1
   :widths: 24 8 14 14 40

   * - Ports
     - Dir
     - Clock
     - Max
     - Reason
   * - ``mac_*`` inputs
     - in
     - ``rx_clk``
     - 610 ps
     - the top's 580 ps and 30 ps for the top's input buffer and about 10 um
       of wire from the die edge, counted from the partition's ``rx_clk`` pin.
       The minimum is 10 ps: the top's 60 ps less the top's clock buffer in
       front of that pin (about 50 ps at FF).
   * - ``mac_tready``
     - out
     - ``rx_clk``
     - 710 ps
     - the MAC's 580 ps, 30 ps for the top's output buffer and 100 ps for the
       top's clock buffer in front of the partition's ``rx_clk`` pin, from
       which it counts
   * - ``evt_pop``
     - in
     - ``core_clk``
     - 290 ps
     - the top's register (about 100 ps), up to 190 um of buffered wire (140
       ps) and 50 ps of ``core_clk`` skew. The partition keeps about 570 ps
       for the read pointer and the head select.
   * - ``evt_data``, ``evt_valid``
     - out
     - ``core_clk``
     - 550 ps
     - the same wire and skew, the round-robin grant and the event select
       (about 330 ps) and the setup at the top (30 ps). The partition keeps
       314 ps.
   * - ``tc_gray``
     - in
     - Gray bus
     - 250 ps
     - bound from the pin to the first synchronizer stage, no hold check. The
       top keeps 550 ps of the 800 ps limit for its register, 190 um of wire
       and the fan-out to eight partitions.
   * - ``core_rst_n``, ``rx_rst_n``
     - in
     - asynchronous
     - 300 ps
     - bound from the pin to the synchronizers, no hold check. The top keeps
       500 ps of the 800 ps.
   * - ``scan_in``, ``scan_out`` bits 0 to 2
     - in, out
     - ``rx_clk``
     - 640 ps
     - half the period, the top's 40% and a tenth for its wire
   * - ``scan_in``, ``scan_out`` bit 3
     - in, out
     - ``core_clk``
     - 444 ps
     - half the period, as above

In ``scan`` mode every data and scan port of the partition (``mac_*``,
``evt_*``, ``tc_gray``, ``scan_en``, ``scan_in``, ``scan_out``) has 2,250 ps on
``scan_clk``, the top's 2,000 ps and 250 ps for its wire, and the resets keep
their 300 ps bound. In that mode the top defines ``scan_clk`` at its
``core_clk`` and ``rx_clkN`` ports as well, because the partition's timing view
knows only those clock pins. This assumes that ``scan_clk`` reaches each
partition's ``scan_clk`` pin at about the time that ``core_clk`` and ``rx_clkN``
reach its clock pins, which is checked only once the top's clock tree exists.

The Gray bus limits of the specification (800 ps delay, 150 ps bit skew) and
the 250 ps arrival spread of the time count across the partitions are targets
of the project's own scripts. The constraints bound the delay only.


Resets
------

``core_rst_n`` and ``rx_rst_n0`` to ``rx_rst_n7`` are asynchronous and active
low. Each can be asserted at any time, alone or with the others, in any order.
Each is released inside the CNLA through a two-stage synchronizer on the clock
of its domain. You must provide the following.

* ``rx_rst_nN`` low for at least 8 ``rx_clkN`` cycles, and ``core_rst_n`` low
  for at least 16 ``core_clk`` cycles, with all clocks running.
* At power-up, all resets low until all clocks run, then for at least those
  lengths.

After ``core_rst_n`` rises, the CNLA sends nothing and grants nothing for 258
``core_clk`` cycles while it clears its SRAMs. After ``rx_rst_nN`` rises,
``macN_tready`` rises after two ``rx_clkN`` cycles. A receive reset affects only
that port. In scan mode, ``test_mode`` holds the reset synchronizers
released. The derivation of the lengths is in the specification, section Resets.


Pins
----

The top's signal pins lie on its four edges. The MAC groups lie on the outer
edge directly over or under their partitions, across from the partition's own
pins, and the wire from the die edge to the partition is about 1.6 um long.

.. list-table:: ``cnla_top``
   :header-rows: 1
   :widths: 22 54 10 14

   * - Edge
     - Pins
     - Count
     - Layer
   * - north, over partitions 0 to 3
     - ``macN_*``, ``rx_clkN`` and ``rx_rst_nN`` for N = 0 to 3, each group of
       294 across from its partition
     - 1,176
     - M5
   * - north, channel between partitions 1 and 2
     - ``scan_in[35:0]``, ``core_clk``, ``core_rst_n``, ``scan_clk``,
       ``scan_en``, ``test_mode``, ``scan_out[35:0]``, west to east, over x
       142.63 to 151.56 um
     - 77
     - M5
   * - south, under partitions 4 to 7
     - the same for N = 4 to 7
     - 1,176
     - M5
   * - west, spine
     - ``ft_in_data``, ``ft_in_valid``, spread over the spine (y 58.78 to 224.18
       um)
     - 513
     - M4
   * - east, spine
     - ``ft_out_data`` and ``ft_out_valid`` in two halves, with ``exp_tdata``,
       ``exp_tvalid``, ``exp_tlast`` and ``exp_tready`` between them at the
       middle of the band (y 125.64 to 157.08 um)
     - 644
     - M4

.. list-table:: ``cnla_port``, as drawn
   :header-rows: 1
   :widths: 18 62 10 10

   * - Edge
     - Pins
     - Count
     - Layer
   * - outer (north)
     - ``mac_tdata``, ``mac_tkeep``, ``mac_tvalid``, ``mac_tlast``,
       ``mac_tuser``, ``mac_tready`` in two halves, with ``rx_clk`` and
       ``rx_rst_n`` between them
     - 294
     - M5
   * - inner (south)
     - ``tc_gray`` at the west end, ``evt_data`` in two halves around
       ``evt_pop``, ``core_rst_n``, ``core_clk`` and ``evt_valid``
     - 140
     - M5
   * - inner (south)
     - ``scan_clk``, ``scan_en``, ``test_mode``, ``scan_in[3:0]``,
       ``scan_out[3:0]`` at the east end
     - 11
     - M5

The partition is 60.048 um wide and 56.160 um tall and uses M1 to M5. Its power
pins are on M5, where the top's grid joins it. The north partitions are placed
R0 and the south partitions MX, 1.62 um from the die edge. Channels between
partitions are 9.94 um wide. The die is 293.760 um by 282.960 um.


Feed-through
------------

The 512-bit bus and its valid bit cross the spine from west to east in two
``core_clk`` register stages, as the neighbouring block's protocol requires.
``ft_out_*`` equals ``ft_in_*`` two cycles earlier, with no reset and no other
logic. The bus keeps flowing through a core reset of the CNLA. The stages lie
in the strips beside the SRAM band at one third and two thirds of the width
(x 97.8 and 195.9 um), so each segment is about 98 um long. The neighbouring
block's launch and capture registers must be balanced to the CNLA's
``core_clk`` latency, as in section Balancing. In scan mode the stages are part
of the scan chains, and ``ft_out_*`` shows shift data that the neighbouring
block must ignore.


Export stream
-------------

The export receiver must honour AXI4-Stream and treat a core reset as the end
of a stream. It may hold ``exp_tready`` low, and the CNLA then drops events at
its elastic buffers and counts them. The low stretches must stay within 0.93
ms (2^20 ``core_clk`` cycles), alone and added up over any 3.7 ms. Beyond that
the scrubber falls too far behind, and the flow table's time differences are
no longer exact (interface, section Backpressure).


Power
-----

The top's mesh is on M8 and M9 (1.6 um straps on a 25 um pitch) and must be fed
from bumps on a 50 um pitch for each rail. The static drop within the CNLA is
shared out as 1% of the supply in each partition and 2% at the top, 3% in all.
The chip's drop up to the bumps comes on top of that. The 18 SRAMs are
estimated at 1.5 mW each, and the measured power of the workload run will be
kept in the run records. No power has been measured yet.


Scan
----

The CNLA has 36 scan chains. ``scan_in[4N+3:4N]`` and ``scan_out[4N+3:4N]``
belong to ``u_portN``, and ``scan_in[35:32]`` and ``scan_out[35:32]`` to the
top's chains. Drive ``test_mode`` high and keep it static in scan mode, in
which all registers are clocked by ``scan_clk``. ``scan_en`` has a buffer
tree inside the CNLA. Each partition has three chains of 967 flip-flops and one
of 230, and the top has four of about 1,913, so the longest shift takes about
9.6 us at 200 MHz (specification, section Test).


What you must provide
---------------------

* ``core_clk`` and the eight recovered clocks, balanced to the CNLA's latency
  ranges as in section Balancing, and ``scan_clk`` in scan mode.
* The resets as in section Resets.
* MAC streams that keep ``tkeep`` all ones except in the ``tlast`` beat and give
  the frame error on ``tuser`` with ``tlast``. The CNLA does not stall a MAC.
* An export receiver as in section Export stream.
* The neighbouring block's feed-through registers on ``core_clk``.
* Power bumps on a 50 um pitch for each rail over the M8 and M9 mesh.
