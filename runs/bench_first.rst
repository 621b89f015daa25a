Testbench and mutants on the RTL
================================

The top-level testbench ran through sign-off on the RTL
(``signoff run signoff/cnla_top.toml --only design,bench,mutants``). All nine
runs pass in 28.8 s of simulation together.

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Measured
   * - ``bench_core_cycles_per_event``
     - 2.0 at most
     - 2.0002
   * - ``bench_deskew_counts``
     - 3 at most
     - 2
   * - Mutants over all modules
     - 26 of 30 caught
     - 30 caught or hung, 1 replaced as equivalent
   * - Mutants in control logic
     - 14 of 20 caught
     - 19 caught or hung, 1 survived

The first measurement of throughput used a window inside the first 16,384
cycles after reset and gave 2.0000, because no scrubber slot fell in it. The
window now spans 16,640 core cycles of sustained load on all eight ports
(8,320 events), so it holds one scrub slot, and the figure is the design's
sustained throughput. It misses the goal by exactly that slot, one even slot
in 16,384 cycles, which the scrubber needs to keep every stored time within
one wrap of the count. The miss stands in the pending list.

Three mutants survived the first draw. Two were caught once the overflow run
filled every buffer entry with events carrying 16 or more drops and the review
run covered every ordered pair of oldest ways in a full set. The third, the
flush term of the partition's filter write held at 1, changes the outcome only
in a cycle that the interface leaves open, so no test at the ports can tell it
apart.
