Partition views against flat timing
===================================

On the layouts of commit 107be32, flat timing of both levels read the
``mac_tready`` outputs up to about 50 ps later than the top's timing with the
partition's timing view (run record Target checks on the final layouts). The
runs below, on 23 December 2026, compared the two settings on copies of those
layouts and of their sign-off outputs, found the cause in the way the views
were written, and added a check that holds every partition pin of the view to
flat timing. The checks ran one thread a session, up to four sessions side by side.

Cause
-----

The path of ``mac1_tready`` at SS, in the top's timing with the view and in
flat timing, in ps:

.. list-table::
   :header-rows: 1

   * - Segment
     - Top with the view
     - Flat
   * - ``rx_clk1`` port and the top's clock buffer
     - 88.3
     - 88.5
   * - wire to the partition (slew at its first buffer)
     - 95.5 (32.0)
     - 96.4 (34.3)
   * - partition pin to the register's clock pin
     - one arc of 310.4
     - 243.4
   * - register to the top's first load (``hold42467/A``)
     - (arc and 7.9 of wire)
     - 119.2
   * - arrival at ``hold42467/A`` (slew)
     - 413.8 (34.8)
     - 459.0 (53.5)
   * - ``hold42467`` (HB4xp67)
     - 111.1
     - 117.5
   * - arrival at ``mac1_tready``, slack
     - 667.1, -2.3
     - 718.7, -53.9

The top's buffer, its wire and the top's cells behind the partition agree. The
45 ps sit inside the partition. The session that wrote the views ran
``extract_parasitics``, but the router hands its extraction to the timer only
through a parasitics file, and the log said so::

    [INFO LPN-0014] Timing and power see no wires until write_spef and read_spef bring them this extraction; -for_timing brings it at once.

The views were therefore timed without any wire, and 10,319 drivers had no
parasitics. In that session, at the session's ideal slew at ``rx_clk`` and a
5 fF load, ``mac_tready`` arrived at 298.6 ps without wires and at 340.0 ps
with them: 33.9 ps in the receive tree (196.5 against 230.4 ps to the
register) and 7.4 ps from the register to the pin. At the top's slew and load
the missing wires come to 45 ps up to ``hold42467/A``, and the sharper slew
that the view gives at its pin makes the hold buffer 6.4 ps faster.

The other suspects were cleared. The view's tables are indexed by the slew at
``rx_clk`` and by the load at ``mac_tready``, so the top's buffer slew and the
top's load (12.7 fF, 8.1 fF effective) are read from them. The tables hold
delays without derates, and the top derates the partition's arc once (the
table's 295.6 ps reads 310.4 ps), as flat timing derates each cell and wire of
the partition. The partition's port budgets do not enter the view: a view
written with the budgets of commit 107be32 matched the one written with the
newer budgets byte for byte.

With the wires read back, the router's extraction still gave 12.1% more
capacitance over the partition's nets than the open extractor that sign-off
runs (9.26 against 8.26 pF, 9% on the larger nets and 13% on the smaller, ``net581`` 10.3 against
8.1 fF). That left the MAC inputs' checks in the view up to 11.4 ps too
tight for setup and 16.4 ps too loose for hold (``mac_tdata[52]``, 1,027 pins
beyond 5 ps). None of the router's extraction settings came closer than 5.5%.

Fix
---

``flow/cnla_port/views.tcl`` now writes a script for the open extractor,
runs it on the partition's final DEF with the platform's via resistances and
reads the parasitics it writes, before the view is written. Those parasitics
are the same, byte for byte apart from the date, as sign-off's at SS, TT and
FF. The session stops if any driver with a load has no parasitics, which was
seen on a copy of the parasitics with every second net left out::

    Error: views.tcl, 71 Views: 5053 drivers with a load have no parasitics: core_rst_n {mac_tdata[100]} ...

The three views were written the flow's way into ``build/viewcheck/fixed``
(``make -o .../6_final.odb BUILD=build/viewcheck/fixed
build/viewcheck/fixed/cnla_port/cnla_port_SS.lib``, and TT and FF likewise).

.. list-table:: ``mac_tready``, worst copy, setup slack in ps
   :header-rows: 1

   * - Corner
     - Flat
     - Old view
     - Wires read back, router's extraction
     - New view
   * - SS, ``u_port1``
     - -53.9
     - -2.3
     - -50.2
     - -49.1
   * - SS, ``u_port3``
     - -17.5
     - +34.1
     -
     - -12.8
   * - TT, ``u_port3``
     - +187.3
     - +229.1
     -
     - +192.6
   * - FF, ``u_port3``
     - +300.5
     - +336.8
     -
     - +306.0

With the new view the top reads ``mac1_tready`` 4.8 ps too early at SS. The
arc now arrives at ``hold42467/A`` within 1.8 ps of flat timing, but the slew
there is 44.8 ps against 53.5 ps, and the hold buffer is 3.1 ps faster for
it. The same shows at TT and FF (slew 37.0 against 47.1 ps at FF, 5.6 ps in
all).

Check
-----

``make checks-view-SS`` (and TT, FF, all three in ``make checks``) times both
levels flat and writes each partition pin's figures, then times the top with
the view and compares. Setup and hold slack are compared at the MAC inputs,
``mac_tready``, the event outputs, ``evt_pop`` and the scan ports, and the
late arrival at ``tc_gray`` and the resets, which the top bounds by delays of
its own. An output is read at the top's loads of its net and an input at the
view's pin or, flat, at the partition's loads inside. The common clock credit
is left out in both settings: the timer's slack at a pin takes the credit of
the endpoint's own worst path, which had put hold through ``evt_pop`` 49 ps
too high in flat timing.

The tolerance is 6 ps. A view gives an output a delay and a slew at its pin
for a lumped load, where flat timing carries the partition's driver through
the whole wire. Behind ``mac_tready``, the longest wire at a partition output,
the top's HB4xp67 then sees a slew up to 10 ps sharper with the view, at
0.37 ps per ps of slew (3.7 ps), the wire's own delay adds up to 1.8 ps and
the tables' interpolation under 0.5 ps. The ``core_clk`` scan ports count
from the registers' mean arrival, which flat timing takes over the
partitions' registers too (449.6 against 445.5 ps at SS).

.. list-table:: New view minus flat timing, worst pin of each group, ps
   :header-rows: 1

   * - Group
     - SS setup / hold
     - TT setup / hold
     - FF setup / hold
   * - MAC inputs (2,128 pins)
     - -0.2 / +1.7
     - -0.2 / +1.0
     - +0.2 / +0.9
   * - ``mac_tready``
     - +4.8 / -2.6
     - +5.3 / -3.9
     - +5.6 / -4.0
   * - event outputs (872 pins)
     - +2.0 / +1.6
     - +1.0 / +1.1
     - +1.3 / +0.6
   * - ``evt_pop``
     - -0.3 / +1.3
     - -0.5 / +0.6
     - -0.4 / +0.6
   * - scan inputs
     - +4.3 / -3.0
     - +4.8 / -2.5
     - +3.1 / -3.3
   * - scan outputs
     - -3.2 / +4.3
     - -4.3 / +3.3
     - -2.8 / +3.7
   * - ``tc_gray``, resets (late arrival)
     - -0.1, -0.1
     - -0.1, -0.1
     - -0.1, -0.1

Each corner gave ``view: 16 passed, 0 failed``. The 200 ``mac_tkeep`` pins
that nothing reads and 32 ``evt_data`` pins that are constant are untimed in
both settings. On the old views the check fails at every corner (11, 10 and
10 of 16 items) and ``make`` stops with exit status 2::

    FAIL: mac_inputs setup at SS, view against flat: (200 pins untimed in both) worst difference +63.1 ps over 2128 pins at u_port1/mac_tdata[225] (view 378.0, flat 315.0 ps), tolerance 6.0 ps
    FAIL: mac_tready setup at SS, view against flat: worst difference +51.6 ps over 8 pins at u_port3/mac_tready (view 34.1, flat -17.5 ps), tolerance 6.0 ps
    FAIL: scan_outputs setup at SS, view against flat: worst difference +68.5 ps over 32 pins at u_port1/scan_out[1] (view 71.3, flat 2.8 ps), tolerance 6.0 ps

Views timed with the router's extraction read back failed at SS on the MAC
inputs (-11.4 ps setup, +16.4 ps hold) and on the ``core_clk`` scan ports
(+6.1 and +6.6 ps).

Flat timing in both modes
-------------------------

``make checks-flat-MODE-CORNER`` now covers both modes at SS, TT and FF, one
session each. The scan constraints take the top's scan mode and bound the
time count and the resets through the partitions' pins as the functional ones
do. On the same copies:

.. list-table:: Worst slack in ps
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
     - ``core_clk`` setup
   * - func, SS
     - -53.9 (``mac1_tready``, seven ``mac_tready`` outputs miss, -132.9 in all)
     - +30.0
     - +4.6
   * - func, TT
     - +127.3
     - +16.2
     - +127.3
   * - func, FF
     - +192.7
     - +4.7
     - +192.7
   * - scan, SS
     - +316.4
     - -102.5 (28 endpoints, -852.2 in all)
     - no ``core_clk``
   * - scan, TT
     - +381.0
     - -67.8 (22, -459.6)
     - no ``core_clk``
   * - scan, FF
     - +413.9
     - -48.0 (17, -262.0)
     - no ``core_clk``

The clock trees, the Gray bus and its spread passed in every functional run.
The 28 scan hold misses at SS all end in the read side of the elastic
buffers of ``u_port4`` to ``u_port7``, the worst from the top's
``u_core.u_arbiter.evt_pop[7]`` to ``u_port7/u_eb_read.next_valid``. At the
top, ``scan_clk`` reaches the partitions through a chain of repair buffers and
no clock tree: it arrives at their ``scan_clk`` pins after 166 to 554 ps at
SS, while ``core_clk`` reaches their ``core_clk`` pins after 308 to 320 ps and
the arbiter's registers are clocked at 391 ps in scan mode. The register in
``u_port7`` is clocked at 776.6 ps. The top's layout needs a balanced
``scan_clk`` to the partitions, and the scan timing of the top with the views
cannot see this, since it times the partitions from their ``core_clk`` and
``rx_clk`` pins.

Not checked
-----------

The clock pins are not compared as such, only through the arcs that start or
end at them. The comparison leaves out the common clock credit, which lies in
the top's tree in both settings. Scan mode is not compared between the view
and flat timing, and the top's view is not compared with anything. The
6 ps tolerance rests on the worst output of these layouts and leaves
``mac_tready`` 0.4 ps at FF. The top's own views are still written from a
session that reads no wires, as the partition's were, since its view script
extracts without reading the result back. The partition's own flow still repairs against
the router's extraction, which reads 12% more capacitance than sign-off's.
