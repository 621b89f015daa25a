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

``make views`` builds the hand-off views of both levels under ``build/``. They
are not kept in the repository.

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

.. list-table:: Planned caps, to be replaced by the clock tree run's figures
   :header-rows: 1
   :widths: 22 20 30 14 14

   * - Clock
     - From
     - To
     - Latency cap
     - Skew cap
   * - ``core_clk``
     - ``cnla_top`` pin ``core_clk``
     - each register and SRAM clock pin of both levels
     - 595 ps
     - 100 ps
   * - ``core_clk`` in a partition
     - ``cnla_port`` pin ``core_clk``
     - the partition's registers
     - 350 ps
     - within the 100 ps above
   * - ``rx_clkN``
     - ``cnla_top`` pin ``rx_clkN``
     - registers of ``u_portN``
     - 350 ps and the wire from the die edge
     - 80 ps
   * - ``rx_clk`` in a partition
     - ``cnla_port`` pin ``rx_clk``
     - the partition's registers
     - 350 ps
     - 80 ps
   * - ``scan_clk``
     - ``cnla_top`` pin ``scan_clk``
     - each register, in scan mode
     - none planned
     - none planned

These are the planned caps, which hold at each corner. They are not
measurements. After the clock tree of each level is built, the measured minimum
and maximum latency at SS, TT and FF replace each row, and the record of that
clock tree run gives the figures. Until then, plan your trees with the caps.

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
  port, the 595 ps of insertion would leave the last stage 889 - 445 - 25 - 595
  = -176 ps. Counted from the registers, the stage has 419 ps, but only if the
  neighbouring block's capture register is also clocked about 595 ps after the
  port.
* MAC hold. The 60 ps minimum counts from the mean arrival at the partition's
  registers. A MAC clocked at the root of ``rx_clkN``, up to 350 ps ahead of
  those registers, would have to hold its data for about 410 ps after its clock
  edge, which a MAC output does not do. Integration must delay the MAC's launch
  clock to the partition's ``rx_clk`` latency.


Port budgets
------------

The budgets are those of the ``func`` mode unless the table says otherwise. Each
input is assumed to be driven by a BUFx2 and each output to load 5 fF. The top's
budgets for the MAC, feed-through and export data are the specification's
locked limits. The budgets for the two ready signals, the resets and scan are
set by the specification.

.. list-table:: ``cnla_top``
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
     - locked
   * - ``macN_tready``
     - out
     - ``rx_clkN``
     - 580 ps
     - 0 ps
     - changes only around a reset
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
     - mirrors the export outputs
   * - ``core_rst_n``, ``rx_rst_nN``
     - in
     - asynchronous
     - 800 ps
     -
     - to the reset synchronizer
   * - ``scan_in``, ``scan_en``
     - in
     - ``scan_clk``
     - 2.0 ns
     - 0 ps
     - scan mode
   * - ``scan_out``
     - out
     - ``scan_clk``
     - 2.0 ns
     - 0 ps
     - scan mode

``test_mode`` is static in each mode and is not timed.

The partition's budgets are derived from the top's floorplan and are not locked.
The internal minimums are 0, because flat timing of both levels checks hold
across the boundary.

.. list-table:: ``cnla_port``
   :header-rows: 1
   :widths: 26 8 14 14 38

   * - Ports
     - Dir
     - Clock
     - Max
     - Reason
   * - ``mac_*`` inputs
     - in
     - ``rx_clk``
     - 600 ps
     - the top's 580 ps and 20 ps of wire from the die edge. The minimum stays
       60 ps.
   * - ``mac_tready``
     - out
     - ``rx_clk``
     - 600 ps
     - as the inputs
   * - ``evt_data``, ``evt_valid``
     - out
     - ``core_clk``
     - 600 ps
     - up to 190 um of wire to the arbiter (about 140 ps) and the grant logic.
       The partition keeps 264 ps.
   * - ``evt_pop``
     - in
     - ``core_clk``
     - 350 ps
     - the top's register, wire and buffers. The partition keeps 514 ps for the
       read pointer and head multiplexer.
   * - ``tc_gray``
     - in
     - Gray bus
     - 200 ps, 50 ps skew
     - inside the partition, from the pin to the first synchronizer stage. The
       top keeps 600 ps and 100 ps of the 800 ps and 150 ps limits, and an
       arrival spread of 250 ps across the partitions.
   * - ``core_rst_n``, ``rx_rst_n``
     - in
     - asynchronous
     - 200 ps
     - inside the partition, of the top's 800 ps
   * - ``scan_in``, ``scan_en``, ``scan_out``
     - in, out
     - ``scan_clk``
     - 3.0 ns
     - the top's 2.0 ns and the wire to the north middle channel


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
edge directly over or under their partitions, and the wire from the die edge to
the partition's pins is a few microns long.

.. list-table:: ``cnla_top``
   :header-rows: 1
   :widths: 22 54 10 14

   * - Edge
     - Pins
     - Count
     - Layer
   * - north, over partitions 0 to 3
     - ``macN_*``, ``rx_clkN`` and ``rx_rst_nN`` for N = 0 to 3, each group over
       its partition
     - 1,176
     - M5
   * - north, middle channel
     - ``core_clk``, ``core_rst_n``, ``scan_clk``, ``scan_en``, ``test_mode``,
       ``scan_in[35:0]``, ``scan_out[35:0]``
     - 77
     - M5
   * - south, under partitions 4 to 7
     - the same for N = 4 to 7
     - 1,176
     - M5
   * - west, spine
     - ``ft_in_data``, ``ft_in_valid``
     - 513
     - M6
   * - east, spine
     - ``ft_out_data``, ``ft_out_valid``, ``exp_tdata``, ``exp_tvalid``,
       ``exp_tlast``, ``exp_tready``
     - 644
     - M6

.. list-table:: ``cnla_port``
   :header-rows: 1
   :widths: 18 62 10 10

   * - Edge
     - Pins
     - Count
     - Layer
   * - outer
     - ``mac_tdata``, ``mac_tkeep``, ``mac_tvalid``, ``mac_tlast``,
       ``mac_tuser``, ``mac_tready``, ``rx_clk``, ``rx_rst_n``
     - 294
     - M5
   * - inner
     - ``evt_data``, ``evt_valid``, ``evt_pop``, ``tc_gray``, ``core_clk``,
       ``core_rst_n``
     - 140
     - M5
   * - inner
     - ``scan_clk``, ``scan_en``, ``test_mode``, ``scan_in[3:0]``,
       ``scan_out[3:0]``
     - 11
     - M5

The partition uses M1 to M5. Its power pins are on M5, where the top's grid
joins it. The north partitions are placed R0 and the south partitions MX, with the
outer edge of each at the die edge. Channels between partitions are 10 um
wide.


Feed-through
------------

The 512-bit bus and its valid bit cross the spine from west to east in two
``core_clk`` register stages, as the neighbouring block's protocol requires.
``ft_out_*`` equals ``ft_in_*`` two cycles earlier, with no reset and no other
logic. The bus keeps flowing through a core reset of the CNLA. The stages lie
at about one third and two thirds of the width, and the wires run on M6 in the
strips beside the SRAM band and over the partitions. The neighbouring block's
launch and capture registers must be balanced to the CNLA's ``core_clk``
latency, as in section Balancing. In scan mode the stages are part of the scan
chains, and ``ft_out_*`` shows shift data that the neighbouring block must
ignore.


Power
-----

The top's mesh is on M8 and M9 and must be fed from bumps on a 50 um pitch for
each rail. The static drop within the CNLA is shared out as 1% of the supply in
each partition and 2% at the top, 3% in all. The chip's drop up to the bumps
comes on top of that. The 18 SRAMs are estimated at 1.5 mW each, and the
measured power of the workload run is kept in the run records.


Scan
----

The CNLA has 36 scan chains. ``scan_in[4N+3:4N]`` and ``scan_out[4N+3:4N]``
belong to ``u_portN``, and ``scan_in[35:32]`` and ``scan_out[35:32]`` to the
top's chains. Drive ``test_mode`` high and keep it static in scan mode, in
which all registers are clocked by ``scan_clk``. ``scan_en`` has a buffer
tree inside the CNLA. Chain lengths are estimated in the specification, section
Test.


What you must provide
---------------------

* ``core_clk`` and the eight recovered clocks, balanced to the CNLA's latency
  ranges as in section Balancing, and ``scan_clk`` in scan mode.
* The resets as in section Resets.
* MAC streams that keep ``tkeep`` all ones except in the ``tlast`` beat and give
  the frame error on ``tuser`` with ``tlast``. The CNLA does not stall a MAC.
* An export receiver that honours AXI4-Stream and treats a core reset as the
  end of a stream.
* The neighbouring block's feed-through registers on ``core_clk``.
* Power bumps on a 50 um pitch for each rail over the M8 and M9 mesh.
