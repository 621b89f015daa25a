=================
Integration notes
=================

You integrate the CNLA as one hard macro, ``cnla_top``, 293.760 um wide and
289.440 um tall, which contains eight placed copies of the port partition
``cnla_port`` (60.912 × 58.320 um). The ASIC carries four such macros, each
tapping eight 200GbE ports. Each macro takes the receive streams of its eight
MACs on its north and south edges, passes a 512-bit bus of the neighbouring
fabric block from its west edge to its east edge, and sends records east on an
export stream. Its function and ports are given in the interface document.

Figures marked "final layouts" come from the layouts of release 1.2, which
are built from the committed files, and from the hand-off files that ``make
views`` wrote for them in the release run. That run and its sign-off are held
in the run record Release 1.2, and the sign-off status of each level is in the
README. Every other figure names the run record that it comes from.


Views
-----

The hand-off folder, ``build/handoff``, holds a folder for each level, a README
that lists every file, and a SHA256SUMS. ``make views-check``, which ``make views`` runs last,
checks the views against each other, as described at the end of this
section.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - File
     - Contents
     - Left out
   * - ``LEVEL.gds``
     - final layout with the kit's cells merged in. The top's holds the
       partition's layout as the cell ``cnla_port``. Pin shapes on each
       metal's pin datatype (251) and on drawn metal, labels on datatype 2.
     - the SRAMs' layout (empty cells, since the kit gives only their
       abstract), bumps and pads
   * - ``LEVEL.lef``
     - abstract of the routed level: signal pins, VDD and VSS pins, and
       obstructions over the whole outline on every layer that the level uses
     - antenna figures
   * - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - timing model at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V,
       0 C), with clock tree arcs on each functional clock pin
     - the scan mode (``scan_clk`` has no arcs), power, and exactness of arcs
       through the SRAMs, whose only view is typical (estimates)
   * - ``LEVEL.v``
     - netlist written from the final database, with the scan flip-flops and
       the stitched chains
     - fillers, decap cells, taps and supply ports. The top refers to
       ``cnla_port`` and the SRAMs by name.
   * - ``LEVEL.spef``
     - parasitics of the final DEF, from the same extraction as sign-off's.
       The kit has one set of extraction rules, with no corners, so this one
       file serves SS, TT and FF.
     - at the top, the partitions' nets, which you read from the partition's
       file with the path ``u_portN``
   * - ``LEVEL.scan_chains.txt``
     - each chain's length, inversion, clock domain and path, traced in the
       netlist
     -
   * - ``LEVEL.spares.tsv``
     - each spare cell of the final layout: instance, cell, lower left corner
       in um and orientation (section Spare and decoupling cells)
     - the decap cells
   * - ``LEVEL.clock_latency.txt``
     - least, mean and greatest clock arrival at each group of sinks, per
       clock, corner and mode (section Clock latency)
     - the clock's latency outside the CNLA
   * - ``constraints/``
     - the SDC of each mode that sign-off reads, and the files that they
       source from the repository, unchanged
     - the sign-off kit's port budget procedures (``/opt/signoff/sdc.tcl``),
       which the SDC sources
   * - ``LEVEL.func.written.sdc``, ``LEVEL.scan.written.sdc``
     - the same constraints as the timer holds them on the final database at
       SS, for timing the level alone from its netlist. The budgets that count
       from the mean clock arrival name their reference pin, so these files
       need none of those procedures.
     - nothing, but every port is listed one by one

Timing is signed off at SS (0.63 V, 100 C) with OCV, with hold also at FF.
Both levels are routed to GDS (run record Top routed to GDS), and ``make
views`` gathers the hand-off views of each level in ``build/handoff``. Each
Liberty view is written from the routed database in a session with that
corner alone, and from constraints without the ports' driving cells, which the
view would otherwise count into every arc. The partition's views are timed
with the parasitics that sign-off reads, from the same extractor run on the
final DEF. Their arcs are tables over the slew at each input and clock pin and
the load at each output, so they take the slew of your clock buffer and the
load of your wire. They hold delays without derates, and your OCV derate
applies to each arc once, as it does to each cell of the partition in flat
timing. An output's slew is given at its pin for a lumped load, so behind a
long wire your first cell sees a slew up to about 10 ps sharper than in flat
timing. ``make checks-view`` holds the partition's views to flat timing of
both levels at every partition pin, within 6 ps at SS, TT and FF (run record
Partition views against flat timing). The top's flow reads the partition's
views written the same way.

``make views-check`` holds the views of each level to each other, and it fails
where any of them disagree or cannot be read:

* the LEF size and every pin shape (layer and rectangle) against the routed
  DEF, and against the pin shapes and labels of the GDS. At the top it also
  holds the partition's LEF to the partition's layout inside the top's GDS.
* every netlist port against a LEF pin and a Liberty pin of the same
  direction, and the pins and arcs of the three Liberty corners against each
  other.
* every file in ``constraints/`` against the file that the sign-off
  configuration names for each mode, or that such a file sources.
* every value of the three Liberty views against a view written again from
  the final database, with the same scripts and constraints, in a session of
  its own for each corner. ``make views-fresh`` writes these views into
  ``build/handoff_work/fresh``, and ``make views-check`` writes them anew on
  every run. Delays, transitions, constraints and their table indices may
  differ by 1% or 0.5 ps, whichever is larger, as sign-off allows for rebuilt
  views, and capacitances and the area by 1%. An arc, table or attribute that
  only one of the two views holds fails the check, and so does any construct
  that the check does not read. A failure lists the worst arcs.

On release 1.2's final layouts both levels pass every check (30 checks for
the partition, 33 for the top), and each view written afresh equals the
hand-off's byte for byte. Release 1.3's views pass the same way against
release 1.3's final layouts. Release 1.2's top views, which release 1.3 first
handed on around the changed partition, fail against views written afresh
from release 1.3's layouts, with 334 arcs beyond the tolerance at SS and the
setup arcs of ``macN_tdata[227]`` off by up to 9.13 ps.

``make views-check-fail`` moves one entry of the rise setup table of
``mac1_tdata[227]`` by 5 ps in a copy of the top's SS view. The value
comparison must fail on that entry alone and pass on the unchanged copy.


Floorplan
---------

The north row holds ``u_port0`` to ``u_port3`` as drawn (R0), the south row
``u_port4`` to ``u_port7`` mirrored about the x axis (MX), each row from west to
east. The partitions' MAC edges face the die edges, and their core edges face
the spine between the rows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Object
     - Place (final layouts)
   * - partition origins
     - x 10.368, 81.216, 152.064 and 222.912 um, north row at y 227.880 um,
       south row at y 3.240 um
   * - channels between partitions
     - 9.936 um
   * - strip beside each MAC edge
     - 3.240 um between the partition and the die edge: eight rows that hold
       the top's buffers on the MAC ports and the root buffer of each
       ``rx_clkN``, and the core margin
   * - spine
     - y 61.560 to 227.880 um, with the SRAM band across its middle
   * - feed-through stages
     - x 97.8 and 195.9 um, in the strips above and below the band

Signals use M1 to M5 in the partitions and up to M7 at the top. The power mesh
is on M8 and M9. The top's LEF obstructs every layer from M1 to M9 over the
whole outline, so no chip wire may cross the macro. The macro is reached only
at its edge pins and, for power, from bumps over its M9 straps.


Pins
----

Every signal pin is 0.024 um wide and 0.084 um deep, at the die edge. The MAC
pins of partition N lie on the die edge directly across from the partition's
own pins, at the same x, about 3.2 um away.

.. list-table:: ``cnla_top`` (final layouts)
   :header-rows: 1
   :widths: 18 44 10 8 20

   * - Interface
     - Pins, in order
     - Edge
     - Layer
     - Place (um)
   * - MAC 0 to 3
     - ``macN_tdata[0]`` to ``[145]``, ``rx_clkN``, ``rx_rst_nN``,
       ``macN_tdata[146]`` to ``[255]``, ``macN_tkeep[0]`` to ``[31]``,
       ``macN_tvalid``, ``macN_tlast``, ``macN_tuser``, ``macN_tready``, west
       to east (294 pins)
     - north
     - M5
     - x from xN + 1.164 to xN + 59.724, xN the origin of ``u_portN``
   * - MAC 4 to 7
     - the same for N = 4 to 7
     - south
     - M5
     - as MAC N - 4
   * - clocks, resets, test
     - ``scan_in[0]`` to ``[35]``, ``core_clk``, ``core_rst_n``, ``scan_clk``,
       ``scan_en``, ``test_mode``, ``scan_out[0]`` to ``[35]``, west to east
       (77 pins)
     - north, channel between ``u_port1`` and ``u_port2``
     - M5
     - x 142.668 to 151.500
   * - feed-through in
     - ``ft_in_data[0]`` to ``[511]``, ``ft_in_valid``, south to north
     - west
     - M4
     - y 62.700 to 226.716, 0.288 or 0.336 um apart
   * - feed-through out, lower half
     - ``ft_out_data[0]`` to ``[255]``, south to north
     - east
     - M4
     - y 62.700 to 128.268
   * - export
     - ``exp_tdata[0]`` to ``[127]``, ``exp_tvalid``, ``exp_tlast``,
       ``exp_tready``, south to north
     - east
     - M4
     - y 128.988 to 160.188
   * - feed-through out, upper half
     - ``ft_out_data[256]`` to ``[511]``, ``ft_out_valid``, south to north
     - east
     - M4
     - y 160.956 to 226.764
   * - power
     - ``VDD`` and ``VSS``, 23 straps each, 2.0 um wide on a 12.5 um pitch
       for each rail, from y 1.071 to 289.330
     -
     - M9
     - VDD from x 12.33, VSS from x 6.08

.. list-table:: ``cnla_port``, as drawn (final layouts)
   :header-rows: 1
   :widths: 18 52 10 20

   * - Edge
     - Pins, west to east
     - Layer
     - Place (um)
   * - north (MAC)
     - ``mac_tdata[0]`` to ``[145]``, ``rx_clk``, ``rx_rst_n``,
       ``mac_tdata[146]`` to ``[255]``, ``mac_tkeep[0]`` to ``[31]``,
       ``mac_tvalid``, ``mac_tlast``, ``mac_tuser``, ``mac_tready`` (294 pins)
     - M5
     - x 1.164 to 59.724
   * - south (core)
     - ``tc_gray[0]`` to ``[23]``, ``evt_data[0]`` to ``[55]``, ``evt_pop``,
       ``core_rst_n``, ``core_clk``, ``evt_valid``, ``evt_data[56]`` to
       ``[111]``, ``scan_clk``, ``scan_en``, ``test_mode``, ``scan_in[0]`` to
       ``[3]``, ``scan_out[0]`` to ``[3]`` (151 pins)
     - M5
     - x 1.260 to 59.436
   * - power
     - ``VDD`` and ``VSS``, 11 straps each, 0.12 um wide on a 5.4 um pitch
     - M5
     - the top's grid joins them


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

The receive clocks are asynchronous to each other and to ``core_clk``, and no
clock is divided or generated inside the CNLA. Each clock must run while its
domain is in reset. Timing uses 25 ps of setup uncertainty on ``core_clk``,
35 ps on ``rx_clkN`` and ``scan_clk``, 10 ps of hold uncertainty, and 5% cell
and wire derates each way.

Clock latency
~~~~~~~~~~~~~

The table gives the arrival of each clock at the CNLA's sinks after the
clock's port of ``cnla_top``, as least / mean / greatest in ps, from
``cnla_top.clock_latency.txt`` of the final layouts. Each figure lies midway
between the early and late arrival, and the port is driven by a BUFx2 as in
the constraints. The partitions' registers are counted from each copy's clock
pin plus the partition's own tree. The top's clock tree aims its 1,165 port
registers (the feed-through stages and the export registers) 20 ps ahead of
``core_clk``'s latency, and the row of the top's registers includes them.

.. list-table::
   :header-rows: 1
   :widths: 14 28 19 19 20

   * - Clock
     - Sinks
     - SS
     - TT
     - FF
   * - ``core_clk``
     - the top's 7,873 registers
     - 463.3 / 484.8 / 509.2
     - 327.4 / 342.8 / 357.9
     - 250.3 / 262.8 / 276.2
   * - ``core_clk``
     - 18 SRAM clock pins
     - 479.3 / 499.4 / 505.6
     - 338.6 / 350.7 / 356.3
     - 259.4 / 267.1 / 272.2
   * - ``core_clk``
     - partitions' registers, 8 × 244
     - 481.3 / 487.9 / 492.8
     - 337.2 / 344.2 / 350.9
     - 255.1 / 262.3 / 269.8
   * - ``rx_clkN``
     - registers of ``u_portN``, 2,963
     - 252.6 / 260.2 / 266.0
     - 179.9 / 183.9 / 188.0
     - 137.2 / 140.9 / 144.6
   * - ``scan_clk``
     - the top's registers, in scan mode
     - 459.0 / 480.5 / 504.9
     - 324.6 / 340.0 / 355.1
     - 247.9 / 260.4 / 273.8
   * - ``scan_clk``
     - partitions' registers, in scan mode, 8 × 3,207
     - 475.9 / 555.9 / 589.8
     - 327.2 / 388.5 / 416.1
     - 243.7 / 294.3 / 318.4

The ``rx_clkN`` row gives ``rx_clk0``, and the eight ``rx_clkN`` agree within
0.1 ps. ``rx_clkN`` reaches its partition's pin 32.5 to 32.7 ps (SS), 22.7 to
22.8 ps (TT) and 17.1 to 17.2 ps (FF) after the port. From its own pins the
partition's registers see ``core_clk`` at 169.6 to 173.1 ps and ``rx_clk`` at
220.0 to 233.4 ps at SS (``cnla_port.clock_latency.txt``). Over both levels
``core_clk`` spans 45.9 ps at SS, from 463.3 to 509.2 ps, both at registers of
the top, against the specification's limits of 100 ps skew and 595 ps
insertion.

Balancing
~~~~~~~~~

The budgets of section Port budgets count from a reference edge. For the
``core_clk`` interfaces (feed-through, export, the core scan chains) the
reference is the mean arrival at the top's registers, which is L = 484.8 ps
(SS), 342.8 ps (TT) and 262.8 ps (FF) after the ``core_clk`` pin in the final
layouts. For the MAC streams and the receive scan chains it is
``rx_clkN`` at the top's pin, L = 0, because the top has no register of its
own on a receive clock.

Let Δ be the arrival of the clock at your register less the arrival of the
reference edge, both counted from the point where your clock tree and the
CNLA's pin branch. The budget (max M, min m) of a CNLA input then holds when
your launch path, clock to output plus wire to the pin (d_min to d_max),
meets

* d_max + Δ ≤ M and d_min + Δ ≥ m.

For a CNLA output with budget (M, m), your capture path from the pin meets

* d_max + t_setup ≤ M + Δ and d_min - t_hold ≥ m + Δ.

These conditions must hold at SS, TT and FF with the latencies of that corner,
because L grows from 262.8 ps at FF to 484.8 ps at SS. You must therefore
deliver ``core_clk`` to the CNLA's pin about L ahead of the neighbouring
block's feed-through registers and the export receiver's registers, with a
tree whose delay tracks the CNLA's across corners. With Δ = 0 the
neighbouring block has the whole 445 ps of ``ft_out_*`` for its wire and
setup, and a capture register clocked 100 ps early leaves 345 ps. The MAC is
simplest clocked from the root of ``rx_clkN``, so that Δ is only the
difference of the two wires from that root. Inside, each partition pads its
MAC inputs past its own tree, so that the 60 ps minimum holds at the top's
pins.


Port budgets
------------

Each input is assumed to be driven by a BUFx2_ASAP7_75t_R and each output to
load 5 fF. ``test_mode`` is held by case analysis in each mode and is not
timed, and ``scan_en`` is held at 0 in ``func`` mode. The MAC, feed-through and
export data budgets are the specification's limits. The others are set by the
design and derived in the constraints.

.. list-table:: ``cnla_top``, ``func`` mode
   :header-rows: 1
   :widths: 36 8 28 10 10

   * - Ports
     - Dir
     - Counted from
     - Max (ps)
     - Min (ps)
   * - ``macN_tdata``, ``macN_tkeep``, ``macN_tvalid``, ``macN_tlast``,
       ``macN_tuser``
     - in
     - ``rx_clkN`` at the top's pin
     - 580
     - 60
   * - ``macN_tready``
     - out
     - ``rx_clkN`` at the top's pin
     - 580
     - 0
   * - ``ft_in_data``, ``ft_in_valid``
     - in
     - mean ``core_clk`` at the top's registers
     - 490
     - 0
   * - ``ft_out_data``, ``ft_out_valid``
     - out
     - mean ``core_clk`` at the top's registers
     - 445
     - 0
   * - ``exp_tdata``, ``exp_tvalid``, ``exp_tlast``
     - out
     - mean ``core_clk`` at the top's registers
     - 400
     - 0
   * - ``exp_tready``
     - in
     - mean ``core_clk`` at the top's registers
     - 400
     - 0
   * - ``scan_in`` bits 4N to 4N + 2
     - in
     - ``rx_clkN`` at the top's pin
     - 384
     - 0
   * - ``scan_out`` bits 4N to 4N + 2
     - out
     - ``rx_clkN`` at the top's pin
     - 512
     - 0
   * - ``scan_in``, ``scan_out`` bits 4N + 3 and 32 to 35
     - in, out
     - mean ``core_clk`` at the top's registers
     - 356
     - 0
   * - ``core_rst_n``, ``rx_rst_nN``
     - in
     - none, asynchronous
     - 500
     -

The resets are bounded from the pin to the top's synchronizer and to the
partitions' pins, without a hold check. In ``func`` mode the scan ports carry
only shift data that nothing captures, and each has 40% of its chain's period
(30% for the receive chains' inputs, for their wire to the far partitions).

.. list-table:: ``cnla_top``, ``scan`` mode
   :header-rows: 1
   :widths: 36 8 28 10 10

   * - Ports
     - Dir
     - Counted from
     - Max (ps)
     - Min (ps)
   * - MAC, feed-through and export inputs, ``exp_tready``, ``scan_en``,
       ``scan_in``
     - in
     - mean ``scan_clk`` at the top's registers
     - 2,000
     - 0
   * - ``macN_tready``, ``scan_out`` bits 0 to 31
     - out
     - mean ``scan_clk`` at the top's registers
     - 2,000
     - 120
   * - feed-through and export outputs, ``scan_out`` bits 32 to 35
     - out
     - mean ``scan_clk`` at the top's registers
     - 2,000
     - 0
   * - ``core_rst_n``, ``rx_rst_nN``
     - in
     - none, asynchronous
     - 500
     -

The outputs that the partitions drive (``macN_tready`` and the scan outputs
of chains 0 to 31) keep a minimum of 120 ps in scan mode. Their timing views
count these outputs from the partitions' ``core_clk`` and ``rx_clk`` pins,
while in scan mode the partitions' registers take ``scan_clk`` through the
top's scan tree and each partition's ``scan_clk`` pin, later than those pins
(section Clock latency), so the views read the outputs' change early. Flat
timing of both levels in scan mode holds these outputs to the minimum of 0.

The partition's own budgets matter only inside the top, whose sign-off times
them. They count from the partition's ``rx_clk`` pin for the MAC stream
(inputs 600 ps max and 45 ps min, ``mac_tready`` 630 ps) and from the mean
``core_clk`` arrival at its registers for the event interface (``evt_pop``
290 ps, ``evt_data`` and ``evt_valid`` 550 ps). ``tc_gray`` is bounded to 250
ps from the pin and the resets to 300 ps. In scan mode every data and scan
port has 2,250 ps.

The specification's Gray bus limits (800 ps delay, 150 ps bit skew) and the
250 ps arrival spread of the time count across the partitions lie inside the
CNLA and are targets of the project's own checks.


Resets
------

``core_rst_n`` and ``rx_rst_n0`` to ``rx_rst_n7`` are asynchronous and active
low. Each can be asserted at any time, alone or with the others, in any order,
and each is released inside the CNLA through a two-stage synchronizer on the
clock of its domain. The functional registers reset synchronously, so the
clocks must run during a reset. Apply the resets as follows.

#. At power-up, hold all resets low until every clock runs.
#. Keep ``rx_rst_nN`` low for at least 8 ``rx_clkN`` cycles (10.2 ns) and
   ``core_rst_n`` low for at least 16 ``core_clk`` cycles (14.2 ns), with the
   clocks running. These are the specification's minimum lengths, and they
   cover the flush handshake of the elastic buffers in both directions.
#. After ``rx_rst_nN`` rises, ``macN_tready`` rises after two ``rx_clkN``
   cycles, and the first transfer accepted starts a frame.
#. After ``core_rst_n`` rises, the CNLA grants nothing and sends no record for
   258 ``core_clk`` cycles, two for the synchronizer and 256 for the sweep
   that clears the SRAMs.

While ``rx_rst_nN`` is low, ``macN_tready`` is 0. While ``core_rst_n`` is low,
``exp_tvalid`` is 0, the ``macN_tready`` stay 1, and the feed-through keeps
flowing. A receive reset affects only its port. If a port's recovered clock
stops, for example when its link goes down, hold ``rx_rst_nN`` low until the
clock has run again for at least 8 cycles. In scan mode ``test_mode`` holds
every synchronizer released.


Power
-----

Both levels have rails on M1 and M2 and straps on M5 (0.12 um on a 5.4 um
pitch). The top adds a mesh on M8 and M9, 2.0 um wide on a 12.5 um pitch for
each rail, which the partitions' M5 straps join from above. You feed the mesh
from bumps on the macro's M9 straps, on a 50 um pitch for each rail, with
16 um pads. The sign-off configuration feeds the rails at the points below,
which match the final layouts.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Rail
     - Columns (x, um)
     - Rows (y, um)
   * - VDD
     - 13.33, 63.33, 113.33, 163.33, 213.33, 263.33
     - 32.22, 82.22, 132.22, 182.22, 232.22
   * - VSS
     - 7.08, 57.08, 107.08, 157.08, 207.08, 257.08
     - 57.22, 107.22, 157.22, 207.22, 257.22

That is 30 bumps for each rail. The VSS rows lie halfway between the VDD
rows, so that no two pads meet.

The specification allows 3% static drop per rail. Because the partition's drop
adds to the top's, it is shared out as 1% in each partition and 2% at the top
(7 mV and 14 mV of 0.7 V), measured from the bumps. The chip's own drop up to
the bumps comes on top of that and is yours to budget. In the sign-off of
the release run (run record Release 1.2) the top dropped 1.58% (11.1 mV, on
VSS) and 1.47% on VDD, and the workload run drew 93.9 mW. The partition
dropped 0.12% on VDD and 0.10% on VSS.

The specification counts each of the 18 SRAMs at 1.5 mW (specification,
section Power grid and IR drop). The SRAMs' view charges 1.345 pJ on each
clock edge. Up to release 1.3 their clocks were not gated, so each drew
about 3.0 mW at 1.125 GHz plus 0.13 mW of leakage, 58.3 mW for all 18 in the
workload run. From release 1.4 each SRAM's clock passes a clock gate of its
own, enabled by the SRAM's chip enable, so an SRAM draws clock energy only in
the cycles in which it is read or written. In the workload the way SRAMs are
enabled in about half the cycles and the histogram SRAMs in 6 to 24% (run
record ``power_recovery_before``). The top's power figure counts the SRAMs
with their own view, and a second sign-off configuration of the same layout
(``cnla_top_ir``) judges the static drop with every SRAM at 1.5 mW. These SRAM
figures, the drop and the total power all rest on the SRAMs' abstract,
typical-only view and are estimates.


Spare and decoupling cells
--------------------------

Both levels carry islands of spare cells for a metal-only fix and decap cells
on the rails. The specification, section Spare and decoupling cells, derives
both.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Figure
     - Partition (each copy)
     - Top
   * - islands
     - 8 on a 4 × 2 grid over the core
     - 45 on a 9 × 5 grid over the spine
   * - spare cells
     - 104, 1.02% of 10,189 placed cells
     - 585, 0.99% of 58,960 placed cells
   * - farthest row point from an island
     - 15.96 um (limit 20 um)
     - 28.89 um (limit 30 um)
   * - decap cells
     - 2,121, 387 um² of rows
     - 21,691, 4,772 um² of rows
   * - decap capacitance
     - 6.9 pF
     - 88.0 pF

An island holds two inverters (INVx1, INVx4), two buffers (BUFx2, BUFx4),
NAND2x1, NOR2x1, AOI22x1, OAI22x1, XOR2x1, a scan flip-flop (SDFHx1) and a
clock gate (ICGx2), all RVT, and two TIELOx1 cells. The instances are named
``spare_N_FUNCTION``, and ``LEVEL.spares.tsv`` lists each with its cell,
place and orientation. Every input is tied low to the net
``spare_N_low_logic`` or ``spare_N_low_register`` of its island, and every
output is open. The spare flip-flops and clock gates are on no scan chain.

To make a metal-only change, you rebuild the level's final database with
``make`` from the release commit, which gives the same DEF byte for byte,
and start from ``build/LEVEL/6_final.odb``. For each spare that the fix uses,
disconnect its inputs from the tie net, connect them and its output to the
fix's nets, and route those nets again incrementally. The other spares keep
their ties. The sign-off configuration can then freeze the base layers
against the release's final DEF (``[frozen]`` with ``keep = ["base_layers"]``),
so that sign-off shows that no cell was added, moved or removed.

The decap cells stand in the gaps nearest the clock tree's buffers, the
feed-through stages, the arbiter and the SRAM pins, within 10 um of them, and
every gap keeps half its width free. They add no logic and are left out of
the netlists, like the fillers. No sign-off check judges dynamic drop, so the
decoupling rests on the specification's derivation alone. The static drop
figures of section Power are those of the layouts with the decap cells.

Release 1.3: service-tag change
-------------------------------

Release 1.3 changes the partition's parser so that a frame with an 802.1ad
service tag (0x88A8 at bytes 12 and 13) is parsed as one with a 0x8100 tag
(interface, section Headers). The change is metal-only: it connects 13 spare
cells of three islands in release 1.2's final partition layout, and every
cell keeps its master, place and orientation. The top's own layout, netlist
and clock tree are release 1.2's, and the eight copies of the partition all
take the changed layout.

The masks to renew are those of the layers that differ between the two
partition GDS files, layer by layer (run record Service-tag ECO):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Layers
     - State in release 1.3
   * - V1, M2, V2, M3
     - changed: the patch's wires and vias, and the cut stub of the old root
   * - M1
     - unchanged, because the new V1 vias' M1 enclosures lie inside cell pins
   * - V3, M4, V4, M5
     - unchanged
   * - all base layers (well, fin, gate, active, select, LIG, LISD, V0, thresholds)
     - unchanged

The partition's pins, pin shapes, outline, LEF abstract and clock trees are
those of release 1.2, so the top's floorplan, routing and power grid need no
change. The partition's Liberty views are written again from the changed
layout. At SS, 55 of their arcs differ from release 1.2's by more than
0.5 ps, all of them setup and hold arcs of ``mac_tdata`` bits whose routes
pass beside the new wires, by 9.1 ps at most (``mac_tdata[227]``). The
top's Liberty views are written again around the changed partition's, so
that the setup arcs of ``macN_tdata`` at the top's ports follow them, by up
to 9.1 ps at SS, while their hold arcs ease by up to 8.3 ps or tighten by
0.2 ps at most. The partition's clock-tree arcs move by 0.14 ps at most, so
the top's clock latencies and its abstract stay release 1.2's. Of the partition's
104 spare cells, 91 remain, with their inputs tied low as before, and islands
0 to 3 and 7 keep all their cells.

The changed partition kept release 1.2's sign-off slack, setup +43.2 ps
and hold +8.7 ps, and the top's was +9.9 ps and +10.0 ps as before (run
record Release 1.3).

Release 1.3's views are built from its own commit (2439d5b), where ``make
views`` writes them into ``build/handoff/release_1_3``. From release 1.4 the
service tag stands in the partition's RTL, and ``make views`` writes one set
of views of each level.

Export stream
-------------

The export receiver must honour AXI4-Stream and treat a core reset as the end
of a stream. It may hold ``exp_tready`` low. The CNLA then loses no record, but
its grants stop, its elastic buffers fill, and further events are dropped and
counted. ``exp_tready`` must not stay low for more than 0.93 ms (2^20
``core_clk`` cycles), and its low stretches must not add up to more than that
within any 3.7 ms (2^22 cycles). Beyond that the scrubber falls too far behind,
and the flow table's time differences are no longer exact (interface, section
Backpressure).


Feed-through
------------

``ft_out_*`` equals ``ft_in_*`` two ``core_clk`` cycles earlier, with no reset
and no other logic, and the bus keeps flowing through a core reset. The two
register stages stand at one third and two thirds of the width, so each of the
three segments is about 98 um long. The neighbouring block's launch and
capture registers must meet the conditions of section Balancing. In scan mode
the stages are part of the scan chains, and ``ft_out_*`` shows shift data that
the neighbouring block must ignore.


Scan
----

The CNLA has 36 scan chains, each from ``scan_in[i]`` to ``scan_out[i]``, with
no lock-up latch. The lengths below are traced in the final netlists
(``cnla_top.scan_chains.txt`` of the final layouts).

.. list-table::
   :header-rows: 1
   :widths: 20 14 16 16 34

   * - Chains
     - Level
     - Length
     - Domain
     - Output
   * - 4N, 4N + 1, 4N + 2
     - ``u_portN``
     - 967
     - ``rx_clkN``
     - complemented: a bit that enters at ``scan_in`` leaves inverted
   * - 4N + 3
     - ``u_portN``
     - 230
     - ``core_clk``
     - true
   * - 32
     - top
     - 1,967
     - ``core_clk``
     - complemented
   * - 33 to 35
     - top
     - 1,968
     - ``core_clk``
     - true

In scan mode every chain shifts on ``scan_clk``, and the longest takes 1,968
cycles, 9.8 us at 200 MHz. Drive ``test_mode`` to 1 and keep it static, so that
every clock mux passes ``scan_clk`` and the reset synchronizers stay released.
``scan_en`` is the shift enable of every chain, with a buffer tree inside the
CNLA, and it is timed like data. You can connect each chain to your own scan
logic or join chains in series at chip level. If you join them, allow for the
inversion of the receive chains and of chain 32, and put a lock-up latch at
each join, because the partitions' registers see ``scan_clk`` up to 130.8 ps
later than the top's registers (589.8 against 459.0 ps at SS, section Clock
latency).

The scan-mode budgets are those of section Port budgets. The partitions'
timing views know only their ``core_clk`` and ``rx_clk`` pins, so the top's
scan constraints define ``scan_clk`` at the top's ``core_clk`` and ``rx_clkN``
ports as well as at ``scan_clk``. If you time the macro in scan mode from its
Liberty views, define ``scan_clk`` at those pins in the same way. This rests on
``scan_clk`` reaching each partition's ``scan_clk`` pin at about the time that
``core_clk`` and ``rx_clkN`` reach its clock pins. In the final layouts it does
not: ``scan_clk`` reaches the partitions' ``scan_clk`` pins 285.8 to 339.9 ps
after the port at SS, through a tree of its own and a delay cell at each
pin, where ``core_clk`` reaches their ``core_clk`` pins at 311.7 to 319.7 ps
and ``rx_clkN`` their ``rx_clk`` pins at 32.5 to 32.7 ps
(``cnla_top.clock_latency.txt``). Scan-mode timing across the boundary is
therefore settled only by flat timing of both levels in scan mode (run record
Scan-mode hold into the partitions with the spares).


Deskew
------

One packet driven into all eight MAC ports at one instant, at random phase
against the receive clocks, gets stamps at most 2 counts apart, against the specification's limit of 3
counts. In the release run (run record Release 1.2) the testbench's deskew run
gave that result on the RTL and, in sign-off's netlist simulation, on the
synthesized and final netlists of both levels, 18 runs of eight sets of
receive clocks each. ``make sim-deskew`` gave it again on the RTL over 20
seeds, each drawing its own clock offsets and phases. The specification, section Deskew,
derives the 2 counts from a sampling window of 1.68 ns: one receive period, the
250 ps limit on the time count's arrival spread across the partitions and the
150 ps limit on its bit skew. The result therefore holds under these
conditions.

* The spread and skew stay within their limits. On the final layouts the
  project's flat timing measured a spread of 49.6 ps and a bit skew of at
  most 43.9 ps at SS (run record Release 1.2).
* Each receive clock is within ±100 ppm, as the synchronizers' two receive
  cycles assume.
* The packet reaches the eight MAC ports of the CNLA at one instant. A stamp
  is taken in the receive cycle that accepts the frame's first transfer, so
  any difference that your MACs and SerDes add between the ports widens the
  window. Up to 0.98 ns of such difference keeps the window under 2.67 ns,
  three count periods, and the stamps within the limit of 3 counts.


What you must provide
---------------------

* ``core_clk`` and the eight recovered clocks, balanced as in section
  Balancing at SS, TT and FF, and ``scan_clk`` in scan mode.
* The resets as in section Resets.
* MAC streams that keep ``tkeep`` all ones except in the ``tlast`` beat and
  give the frame error on ``tuser`` with ``tlast``. The CNLA does not stall a
  MAC.
* An export receiver as in section Export stream.
* The neighbouring block's feed-through registers on ``core_clk``.
* Power bumps at the places of section Power, and your own share of the drop
  up to them.
* Chip wires that reach the macro only at its edge pins.
