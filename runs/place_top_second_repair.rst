Top placement: legalisation undid the repair
============================================

The first top placement ran on a netlist synthesized from a working copy of the
RTL, before the top's constraints were complete. Timing repair after global
placement reached +31.5 ps on ``core_clk``, and legalisation then took it to
-45.0 ps on a feed-through output:

::

   Timing: after repair, core_clk  worst slack  -45.0 ps ... to ft_out_data[187]

The repair had sized and buffered against estimated positions that the
legaliser then moved. The placement script now estimates parasitics again
after the first legalisation, repairs setup once more and legalises again. On
the same netlist the second pass ended at +50.1 ps.

.. list-table::
   :header-rows: 1

   * - Step
     - ``core_clk`` worst slack
   * - After the first repair
     - +31.5 ps
   * - After legalisation
     - -45.0 ps
   * - After the second repair and legalisation
     - +50.1 ps

This run also showed that the top's reset bounds at the partitions' pins did
not constrain the partitions' reset checks. The constraints were changed as
the next run records.
