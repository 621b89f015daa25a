First run of the target checks
==============================

The targets that the sign-off command does not measure were checked for the
first time on 23 December 2026, between 13:32 and 13:36 UTC, with ``make
checks`` (``mk/checks.mk``, three jobs, one thread each). The partition is the
routed partition as the sign-off command exported it at 12:59: its final DEF,
netlist and parasitics. The top is the routed top of 13:15, read as its final
database for area and as the netlist and parasitics that a timing-only
sign-off run exported at 13:20. Both levels were being rebuilt during the
session, so the inputs were copied to ``build/checks/inputs`` with their
checksums, and the make variables pointed there. A partition session takes
about 12 s and a flat session, with one corner and the partition's parasitics
read once for each copy, about 3 min 10 s on one thread.

Results
-------

The partition meets every target. The flat run fails four targets:

::

   FAIL: flat setup rx_clk7  at SS: worst slack -49.3 ps, TNS -139.6 ps over 3 endpoints, limit +0.0 ps, at u_port7/u_eb_array.g_entry[11].stored[101]$_DFF_P_/SI
   FAIL: flat hold core_clk at FF: worst slack -3.6 ps, TNS -12.1 ps over 9 endpoints, limit +0.0 ps, at u_core.u_update.a4_key[59]$_DFF_P_/SI
   FAIL: core_clk from the top's port at SS: skew 233.0 ps (268.2 to 501.2 ps), limit 100 ps, from u_core.u_hist_react.u_macro/clk
   Clocks: core_clk at the registers alone at SS: insertion 464.7 ps, skew 37.2 ps over 9618 registers
   FAIL: tc_gray into u_port0 at SS: delay 1091.9 ps at bit 9, limit 800 ps
   Time count: u_port0 at SS, data paths alone 389.0 to 599.9 ps after the register's clock edge
   FAIL: tc_gray arrival spread across the partitions' first stages at SS: 284.9 ps at bit 13, limit 250 ps

* Setup fails on ``rx_clk4``, ``rx_clk6`` and ``rx_clk7`` at the first flop
  of a scan chain. The worst path enters at ``scan_in[30]`` with the top's
  512 ps budget, takes 550 ps through the pin and ten of the top's buffers to
  the far partition, and ends in the partition's input buffer and its 109 ps
  hold buffer. The budget, the wire and the hold pad do not fit one receive
  period together.
* Hold fails at the top by 1.2 ps at SS (a feed-through input) and by 3.6 ps
  at FF (a scan shift path from a register of stage A6 to one of stage A4).
* ``core_clk`` skew is 233.0 ps with the SRAM clock pins and 37.2 ps over the
  registers alone. The SRAM pins arrive from 268.2 ps (``u_hist_react``) to
  501.2 ps (way 7).
* The time count is late in all eight partitions at SS (883.6 to 1091.9 ps),
  and its bit skew exceeds 150 ps in ``u_port0``, ``u_port1``, ``u_port4`` and
  ``u_port7``. About 490 ps of each figure is the late clock arrival at the
  Gray registers. The data paths alone take 275.0 to 600.7 ps, within the 800
  ps that the constraints give them, and they differ by up to 222 ps between
  bits of one partition, which is most of the skew.

.. list-table:: Figures against limits, SS (FF)
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Verdict
   * - Partition utilisation
     - 58%
     - 56.8%
     - pass
   * - Top utilisation
     - 46%
     - 44.7%
     - pass
   * - SLVT share, partition / top / whole design
     - 32%
     - 0.0% / 12.1% / 5.0%
     - pass
   * - ``core_clk`` in the partition, insertion / skew
     - 350 / 80 ps
     - 171.6 / 4.3 ps (93.3 / 3.9 ps)
     - pass
   * - ``rx_clk`` in the partition, insertion / skew
     - 350 / 80 ps
     - 236.5 / 12.0 ps (128.6 / 8.3 ps)
     - pass
   * - ``rx_clkN`` flat from its port, insertion / skew
     - 350 / 80 ps
     - 300.4 to 304.3 / 12.0 ps (161.6 / 8.3 ps)
     - pass
   * - ``core_clk`` flat from the top's port, insertion / skew
     - 595 / 100 ps
     - 501.2 / 233.0 ps (270.2 / 133.6 ps)
     - fail on skew
   * - Write pointer, delay / skew
     - 800 / 150 ps
     - 374.4 / 8.4 ps (194.5 / 4.8 ps)
     - pass
   * - Read pointer, delay / skew
     - 800 / 150 ps
     - 439.1 / 21.0 ps (216.6 / 9.1 ps)
     - pass
   * - Time count, delay / skew, worst partition
     - 800 / 150 ps
     - 1091.9 / 231.4 ps (551.0 / 110.2 ps)
     - fail at SS
   * - Time count arrival spread
     - 250 ps
     - 284.9 ps (139.6 ps)
     - fail at SS
   * - Flat setup, worst slack and TNS
     - 0 ps
     - ``core_clk`` +17.6 ps, ``rx_clk7`` -49.3 ps and -139.6 ps
     - fail
   * - Flat hold, worst slack and TNS
     - 0 ps
     - ``core_clk`` -1.2 ps (-3.6 ps and -12.1 ps), ``rx_clkN`` +23.8 ps (+3.8 ps)
     - fail

Utilisation counts standard cells and taps and leaves out fillers and block
instances. The flow's area line counts the 26 blocks as cells, which is why it
reports 57,997 cells at the top where the check counts 57,971. The partition
counts against its core (3,323.8 um²), and the top counts its cells and SRAMs
against the die less the eight partition footprints (85,025.9 - 28,620.7
um²). The flow reports 45.7% at the top because it divides by the core
instead of the die. The partition's footprint is that of its abstract, 61.344
× 58.320 um.

What the bus figures hold
-------------------------

A bit's delay is the latest of its rise and fall at the D pin of the first
synchronizer stage, counted from the launching clock's edge at the clock's
source port (``core_clk`` at the top's port for the time count, the
partition's ``rx_clk`` or ``core_clk`` pin for the pointers). It therefore
holds the launch clock's latency and the data path. The skew is the largest
less the smallest of these over the bits of one bus. The spread is taken at
the eight partitions' first stages, where the count is sampled. The copies are
the same layout, so the spread there comes from the top's wires and the slew
at the partitions' pins. Early arrivals are not used, because the timer does
not propagate them where hold is cut.

Constraints of the flat run
---------------------------

``constraints/cnla_flat.func.sdc`` reads the top's functional constraints and
adds the partitions' exceptions for each copy. The top bounds the time count
to ``u_port*/tc_gray*``, which are hierarchical pins once the partitions are
flat. The timer warned that they are no endpoints, and the bound and the hold
exception then matched no path. The flat file holds that warning back while it
reads the top's file and bounds the whole bus at 800 ps through each
partition's ``tc_gray`` pins instead, with hold cut there. The resets get 800
ps from the top's ports through the partitions' reset pins, and the elastic
buffers get the partition's own bounds between ``rx_clkN`` and ``core_clk``.
A session on the placed top showed each bound on its paths: ``max_delay`` of
800 ps through ``u_port3/tc_gray[7]``, no hold path there, 800 ps from
``rx_rst_n0`` through ``u_port0/rx_rst_n`` and from ``core_rst_n`` through
``u_port5/core_rst_n``, and 500 ps from ``core_rst_n`` to the top's own reset
synchronizer.

The port budgets count from the mean ``core_clk`` arrival at the registers.
In the flat run that mean takes in the partitions' registers, 443.3 ps at SS
against 441.1 ps over the top's registers alone, so the top's port budgets
sit about 2 ps later than in the top's own timing.

Bad inputs
----------

Each check was run once on an input that must fail. The outputs of these runs
are kept in ``build/checks/bad``.

.. list-table::
   :header-rows: 1

   * - Input
     - Output
   * - The sign-off outputs of the top, which do not exist yet
     - ``FAIL: top netlist is missing or empty: build/signoff/cnla_top/layout/final.v``
   * - The placed top's netlist without parasitics
     - ``FAIL: top parasitics is missing or empty: build/signoff/cnla_top/parasitics/SS.spef``
   * - The partition's parasitics as the top's
     - ``FAIL: parasitics build/checks/bad/wrong_spef/SS.spef do not fit the netlist: Warning 1650: ... net evt_valid not found.``
   * - A partition netlist without ``u_write_pointer_sync.sync_q1[4]``
     - ``FAIL: parasitics ... do not fit the netlist: Warning 1648: ... instance u_write_pointer_sync.sync_q1\[4\]$_DFF_P_:QN not found.``
   * - ``CHECK_LIMITS="gray_skew 10"``
     - ``FAIL: read pointer from its core_clk Gray register at SS: skew 21.0 ps over 5 bits (418.1 to 439.1 ps), limit 10 ps``
   * - ``CHECK_LIMITS="port_utilisation 0.55"``
     - ``FAIL: partition utilisation 56.8% (standard cells over the core of 3323.8 um2), limit 55%``
   * - ``CHECK_LIMITS="port_utilisation 0.70"``
     - ``FAIL: limit port_utilisation may only be tightened from 0.58, not set to 0.70``

Each of these ended with a count of failures and a non-zero exit, and make
stopped on it.

Placed top
----------

Before the top was routed, the flat check ran on the placed top of 12:56 with
wires estimated from placement (``make checks-placed-top``). It ran through
and failed as a top without a clock tree must, with a ``core_clk`` insertion
of 8,662.8 ps at SS, and it reported the 106 tie cell nets that the estimate
leaves out. The first estimate was written before the cell views were read,
and its capacitances came out about 1e9 times too large (an ``rx_clk0``
insertion of 8.8e8 ps). The estimate script now reads the views first.

Not checked
-----------

* ``make checks`` with its default inputs, since the top's whole sign-off has
  not run yet and its outputs do not exist.
* Setup at FF, the TT corner, and scan mode, which the flat run does not time.
* The pointer buses in the flat design. They are checked in the partition
  alone, where the copies are the same.
* The pointer check expects 5 bits, the width at an ``EB_DEPTH`` of 16.
