Scan shift through every chain
==============================

The scan shift run simulates the netlists of both levels in scan mode and
checks that every chain passes a pseudo-random pattern intact. It ran as
``make -f mk/scan_sim.mk scan-sim THREADS=3`` on the routed partition
(``build/cnla_port/6_final.v``, SHA-256 ``7cad2fd812530020...``) and on the
placed top (written from ``build/cnla_top/3_place.odb`` by the router,
SHA-256 ``6c45784a80767804...``) with eight copies of that partition. The top
was not routed yet. Once the top was routed, the same command ran on its
routed netlist (``build/cnla_top/6_final.v``, SHA-256 ``743f163faa86ac96...``, with
the routed partition of this run's layout), and again all 36 chains passed
with the lengths below. The routed netlist carries the clock trees, so the
buffers and clock gates of both levels' trees were then in the shift path.
Scan-mode hold is not checked by this run, which has no delays.

The final layouts of both levels (commit 107be32, with the time count copies
and the partition's hold margin) ran once more, on 23 December at about 15:55
UTC: the routed partition (SHA-256 ``487b5a6c1fda65b3...``) passed 4 of 4
chains and the routed top (SHA-256 ``1519c9e6e3822b56...``) 36 of 36. The
top's chains 32 to 35 now hold 1,958 flip-flops each, since the time count has
eight copies, and 7,832 scan flip-flops of the top are all on a chain.

Before each run a script traces every chain from its ``scan_in`` bit through
the SI and QN pins of the scan flip-flops, across buffers, hold buffers and
inverters, into the partitions and out at a ``scan_out`` bit. It checks that
each chain ends at the ``scan_out`` bit of its own number, that every scan
flip-flop is on a chain, and that each length equals the one that the layout
flow printed at scan stitching. The bench takes the traced lengths and output
polarities. An SDFH drives the next SI from QN, so a chain of odd length
inverts its pattern at ``scan_out``. Every traced polarity follows from the
chain's length alone, and no chain has a lockup latch.

The bench holds ``test_mode`` and ``scan_en`` at 1 and the functional clocks
at 0, and leaves every other input open. It applies no reset, because a scan
flip-flop takes SI whatever it holds and the reset synchronizers are released
by ``test_mode``. It drives a random bit into every chain in each 5 ns cycle
of ``scan_clk`` and strobes the outputs 0.5 ns ahead of the rising edge. A
chain passes when its output is unknown until exactly its length in cycles,
then equals the bit sent that many cycles earlier (inverted where the length
is odd) for 512 or more cycles, with no unknown value. The cell models are the
kit's RVT models, copied under the LVT and SLVT names, with specify blocks off.

Chains
------

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Flip-flops traced
     - Flow's log
     - Output
     - Result
   * - partition
     - 0 to 2
     - 967 each
     - 967 each, ``rx_clk``
     - inverted
     - pass, 512 bits each
   * - partition
     - 3
     - 230
     - 230, ``core_clk``
     - true
     - pass, 1,249 bits
   * - top, partition N
     - 4N to 4N+2
     - 967 each
     - 967 each, ``rx_clk``
     - inverted
     - pass, 1,461 bits each
   * - top, partition N
     - 4N+3
     - 230
     - 230, ``core_clk``
     - true
     - pass, 2,198 bits
   * - top
     - 32 to 35
     - 1,916 each
     - 1,916 each, ``core_clk``
     - true
     - pass, 512 bits each

The trace found 3,131 scan flip-flops in the partition and 7,664 in the top,
none of them off a chain. The partition ran 1,479 cycles in 0.3 s and the top
2,428 cycles in 1.5 s (0.45 GB).

::

   Chains: chain 35: 1916 flip-flops through own, output true, 0 latches, log core_clk: matches the log
   Chains: cnla_top: 7664 scan flip-flops, 0 on no chain
   Chains: 36 chains traced, every length matches the flow's log
   PASS chain 31: 230 flip-flops, output true, known from cycle 230, 2198 bits compared
   PASS chain 35: 1916 flip-flops, output true, known from cycle 1916, 512 bits compared
   SCAN PASS: 36 of 36 chains
   scan-sim: top passed, 36 of 36 chains

The top was placed again during this work. The placement before it had 7,653
scan flip-flops in chains of 1,913, 1,913, 1,913 and 1,914 (netlist SHA-256
``dcd5a0f691c33140...``), and all 36 chains passed on it as well, with chains 32
to 34 inverted and chain 35 true.

Bad inputs
----------

A copy of the partition's netlist had the SI nets of the 100th flip-flop of
chain 0 (``u_classify.class_stamp[7]``) and the 50th of chain 3
(``u_eb_read.head[46]``) swapped. The trace stopped the run:

::

   Chains: chain 0: 280 flip-flops through own, output true, 0 latches, log rx_clk: ends at scan_out[3]; cnla_port chain 0 has 280 flip-flops, its log 967
   Chains: chain 3: 917 flip-flops through own, output inverted, 0 latches, log core_clk: ends at scan_out[0]; cnla_port chain 3 has 917 flip-flops, its log 230
   Chains: FAIL, 2 problem(s)

The same copy, simulated with the chains traced on the real netlist
(``SCAN_PORT_CHAINS`` set to them), failed both chains:

::

   FAIL chain 0: 967 flip-flops, known from cycle 917, 238 of 512 bits wrong and 0 unknown, first at cycle 968
   FAIL chain 3: 230 flip-flops, known from cycle 280, 558 of 1249 bits wrong and 50 unknown, first at cycle 230
   scan-sim: partition FAILED, 2 of 4 chains passed, simulator exit 1

With the real netlist and chain 3 given as 231 flip-flops, chain 3 alone
failed:

::

   FAIL chain 3: 231 flip-flops, known from cycle 230, 622 of 1248 bits wrong and 0 unknown, first at cycle 233
   scan-sim: partition FAILED, 3 of 4 chains passed, simulator exit 1

Four-state reset run
--------------------

``make sim-4state`` passed on the RTL of commit 390c942 (``+test=xcheck
+seed=11``), with its file list in a build folder under ``build/scan_sim``:

::

   records: 528 seen, 528 matched (stamp from rx edge -2, count offset 3, 1 alignments left), 0 uncertain events, 0 frames lost to resets
   BENCH PASS

Two copies of the export stage, each passed to the same run in place of the
committed file, tested the run on a register without reset. With the reset of
``exp_tvalid`` removed, the run still passed. That register clears itself
during the core reset, because ``exp_tready`` is high and the reset keeps the
record count, and so the load, at 0. With the reset of the record count
removed instead, the run failed and the make target exited non-zero:

::

   ERROR: watchdog after 60000000
   state: 8 drop total records awaited
   BENCH FAIL watchdog

The core reads the unknown record count, and the unknown reached the
arbiter's grants. Its one-grant assertion failed 8,164 times from 293.7 ns on,
until the bench's watchdog ended the run at 60 us. The bench's check of
unknown control outputs did not report it. An ``if`` whose condition is
unknown takes its ``else`` branch in simulation, so ``exp_tvalid`` stays known
while its load condition is unknown.

Open items
----------

* The top's routed netlist has not been simulated. The placed netlist has no
  clock tree, so the run has not checked the tree's buffers and gates.
* The run has no delays and no timing checks. Scan-mode hold is left to the
  timing sign-off.
* The bench needs the kit's cell models, which are written with UDP tables, so
  it does not run in Verilator.
* The top make file does not include ``mk/scan_sim.mk`` yet, so you call it
  with ``-f`` as above.
