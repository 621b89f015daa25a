=================
Verification plan
=================

The CNLA is verified against the interface document by a self-checking
testbench at the top level, a reference model, unit benches for each level, a
Murphi model of the flow-table update pipeline, and the checks of the
``signoff`` command on the RTL and the netlists. This document is the plan. It
reports no result, and results are kept in the run records.

Parts of the plan are not built yet. Coverage joins the sign-off runs at RTL
freeze, and mutants join from the first landing whose testbench passes. Until a
check passes, it stands in ``tb/pending`` or ``signoff/pending`` with its
figure.


Reference model
---------------

The reference model is a SystemVerilog package of the testbench, written from
the interface document before the RTL. It has two halves.

* The port half takes frames as the MAC sends them and predicts each event:
  classification, filter match, flow key, drop count and the partition's
  register writes. It checks the stamp against the window of time count values
  that the partition can have sampled, which covers the Gray register, the two
  synchronizer stages and one count of skew.
* The top half takes events in grant order and applies the rules of the
  interface, section Flow table, one event at a time. It predicts the table,
  both histograms, the drop totals and each record.

Because the order of grants among ports depends on the clock crossings, the
testbench never looks inside the design for it. It learns the order from the
records, where one exists, and compares order-free where the interface says
that the order is free. Scrub evictions and drop totals are compared as a set,
because their place among other records is free.


Top-level testbench
-------------------

The testbench ``cnla_tb`` instantiates ``cnla_top`` with the project's SRAM
models and drives eight MAC streams on eight receive clocks, each at a random
offset within ±100 ppm. It is written from the interface document, independently
of the RTL. It runs in the simulator and in Verilator, which
is what the sign-off command runs it in, and each run takes a seed. Besides the
records, it checks with assertions that ``exp_tdata`` and ``exp_tlast`` hold
while ``exp_tvalid`` is 1 and ``exp_tready`` is 0, that ``macN_tready`` is 0
in reset, and that the drops each port reports match the events that it
formed and could not write.

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - Run
     - Stimulus
     - Checks
   * - workload
     - sustained mixed traffic on all eight ports: tracked connections with
       CNPs and slowing senders, CE marks, untracked frames and configuration
     - all records, cycles per event (goal at most 2.0, with scrub slots
       counted as slots in use), activity for the power analysis
   * - deskew
     - one packet into all eight ports at random phase, repeated at random
       clock offsets
     - largest stamp difference of one packet (goal at most 3 counts, 2
       expected)
   * - parser
     - IPv4 with and without options, IPv6, one VLAN tag, 0x88A8 and two tags,
       wrong UDP port, frames one byte either side of each length limit,
       ``tuser`` on the last beat, each ``tkeep`` ending
     - event or no event, and each field
   * - filter and key
     - four filter entries, two tracked connections between one pair of hosts,
       data and CNPs of each, filter writes between frames
     - keys, ``tracked`` flag, writes taking effect from the next frame
   * - join and cut
     - CE then CNP, repeated CE marks, a CNP with a notification pending,
       steady and slowing flows, gaps above 65,535 counts, CE-marked tracked
       data
     - latencies, rate cuts and their n, histogram bins
   * - hazards
     - new flows in one set back to back, one flow back to back, three flows
       granted in rotation, a long burst of one flow after a CNP
     - records and final table state against the model
   * - out of order
     - a long frame on one port committed after a later short frame on
       another, for data and for CNPs
     - no sample, no join and no cut where the age is negative
   * - registers and read-out
     - each top register, read-out of each histogram and of the drop totals, a
       ``READOUT`` while a read-out runs
     - packets of 256 bins, clearing, totals, register timing outside the
       three-slot window
   * - backpressure
     - ``exp_tready`` low for long and random stretches
     - no record lost, drops counted, stream hold rule
   * - single port
     - minimum-size tracked frames on one port alone
     - no drops
   * - SRAM overwrite
     - a way overwritten with a tag that shares no bits with the old one, a
       histogram bin counted past 1
     - table and bins against the model
   * - feed-through
     - random data on ``ft_in_*``, through a core reset
     - two-cycle delay
   * - resets
     - as in section Resets
     - as in section Resets

Each counterexample of the Murphi model becomes a directed case in
``tests/cases``.


Resets
------

Each reset is tested in the following ways.

* Alone in mid-traffic, for each receive reset and for the core reset, with
  checks of what the interface says it clears and keeps.
* With ``core_rst_n`` pulsed in mid-frame on each port, checking the first
  joined latency after it.
* With an access in the first cycle after the reset ends: a transfer offered
  in each cycle after ``rx_rst_nN`` rises, and an event waiting when the SRAM
  sweep ends.
* At the minimum length (8 receive cycles, 16 core cycles), alone and
  together, from a random start state, and with the assertion placed in each
  cycle of a pointer transfer between the clocks.

Four-state reset run
~~~~~~~~~~~~~~~~~~~~

A short run of the simulator in four states applies the resets at their minimum
length with all inputs known and checks that no control output is unknown
after reset. The outputs checked are ``macN_tready``, ``exp_tvalid``,
``exp_tlast`` while ``exp_tvalid`` is 1, and, inside, ``evt_valid`` and
``evt_pop`` of each partition. ``ft_out_valid`` has no reset and must be known
two cycles after ``ft_in_valid`` is known. This is one of the project's
scripts.

Netlist runs
~~~~~~~~~~~~

The sign-off command runs the testbench on the synthesized and the final
netlists of each level, from three random start states and from all ones.


Unit benches
------------

The partition's unit bench drives the parser and the elastic buffer at each
depth from 8 to 16, with random ratios between the receive and core clocks. It
checks full and empty, drop counting, the read side's following entry, and the
flush of each reset.

The top's unit bench drives the update pipeline with its time count width
reduced, so that a flow can idle across a wrap, a CE mark can age past the
expiry limit before its CNP, and the scrubber visits each set in a short run.
The limits scale with the width as in the Murphi model.


Scan shift
----------

A project script loads the scan-stitched netlist of each level in the simulator
with ``test_mode`` and ``scan_en`` at 1, shifts a pattern through each of the 36
chains, and checks each chain's length and that the pattern comes out intact.


Model checking
--------------

``make model`` runs the Murphi model of the update pipeline outside CI. The
model and what it leaves out are described in the specification, section Model
of the update pipeline. A model that runs past five minutes is cut down, and the
specification then says what was left out.


Coverage and mutants
--------------------

The sign-off command measures coverage (90% of lines and branches, or 85% of
toggles) and plants mutants (85% of 30 over all modules caught, and 70% of 20
more in control logic). Coverage is part of CI from RTL freeze. Mutants are part
of it from the first landing whose testbench passes, and a surviving mutant
leads to a better test.


Equivalence and crossings
-------------------------

In CI, the equivalence checker proves the last netlist of the flow (the
partition through global placement) equal to its RTL, with ``scan_en`` held at
0 and the scan outputs left out. At sign-off, the final netlist of each level is
proved equal to the synthesized one and to the RTL.

The sign-off command also checks that each clock-domain crossing has a listed
scheme and the structure of that scheme: the Gray pointers and ``tc_gray``
through ``sync_2ff``, and each reset through ``reset_sync``.


Review findings and their tests
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - ID
     - Tests
   * - R1
     - Murphi model, testbench run hazards (new flows in one set, stale hit on
       an evicted flow)
   * - R2
     - Murphi model, testbench run hazards (long burst of one flow after a CNP)
   * - R3
     - Murphi model, testbench run hazards (three flows in rotation)
   * - R4
     - all RTL and netlist runs with the project's SRAM models, placed timing
       of the A3 path at SS
   * - R5
     - testbench run SRAM overwrite
   * - R6
     - four-state reset run, reset test of the first access after a core reset,
       netlist runs from random start states
   * - R7
     - reset test with ``core_rst_n`` pulsed in mid-frame on each port
   * - R8
     - Murphi model, top unit bench at a reduced count width, scrubber test in
       the same bench
   * - R9
     - testbench run join and cut (steady slow flow, sender cut to a long gap)
   * - R10
     - placed timing of the ``evt_*`` paths at SS, testbench run single port
   * - R11
     - testbench run backpressure
   * - S1
     - testbench run join and cut (CE-marked tracked data)
   * - S2
     - testbench run out of order, Murphi model
   * - S3
     - testbench run filter and key
   * - S4
     - top unit bench at a reduced count width, Murphi model
   * - S5
     - sign-off timing of the port budgets, flat timing across both levels,
       the clock latency table after the clock tree
