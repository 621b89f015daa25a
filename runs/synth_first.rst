First synthesis of both levels
==============================

Both levels were synthesized at SS from the first complete RTL, with registers
kept and the partitions as black boxes at the top (``make synth-port``,
``make synth-top``). The question was the buffer depth ``EB_DEPTH``, which is
to be set so that the partition comes nearest 22,000 cells.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Flip-flops
     - Area (um²)
     - SLVT
   * - Partition, ``EB_DEPTH`` 16
     - 7,666
     - 3,207
     - 1,406
     - 0.2%
   * - Partition, ``EB_DEPTH`` 8
     - 6,211
     - 2,334
     - 1,081
     - 0.1%
   * - Top, own cells
     - 25,412
     - 7,227
     - 21,887 (with SRAMs)
     - 8.4%

The partition is far below the estimate at every accepted depth, so
``EB_DEPTH`` stays at 16, the largest value accepted, which also absorbs the
longest bursts. The estimate of 22,000 cells was not reached, and no logic was
added to reach it. The top's own logic is 49% above its estimate of 17,000 and
within its limit of 34,000. Most of its flip-flops are in the update pipeline
(3,133), the export FIFO (2,191) and the feed-through (1,026).

Synthesis's layout estimate met both clocks. The ideal-clock report of the top
showed the flow-table SRAM address pins 268 ps short, which the next run
addresses.
