First sign-off of the top
=========================

The routed top of the layout run that closed its ports, scan mode and SRAM
clocks (commit 66f63a7 and the time count copies of commit 7d7096a) went
through the whole sign-off command once, in both modes at SS, TT and FF, with
the partition's own run of the same day at SIGNOFF PASS beside it. Four
threads, 2,852 s. Before it, a timing-only run (``--only`` with parasitics,
corners, slack, clocks, electrical, sdc, constrained and exceptions) had shown
the port buffers and the scan-mode hold misses that the layout run then fixed.

Verdict and failures
--------------------

::

    FAIL  crossings    2 of 4 items passed
            fail unlisted/func: 210 crossings with no [[crossing]] entry: core_rst_n (asynchronous) to u_port7.core_rst_n (core_clk), ...
            fail unlisted/scan: 18 crossings with no [[crossing]] entry: ...
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 2.2094 % (at most 2), 15.5 mV at u_core.u_hist_notify.u_macro (144.818, 169.008)
            fail drop/VSS: 2.6621 % (at most 2), 18.6 mV at input33705 (112.725, 61.56)
    FAIL  rtl          5 of 6 items passed
            fail registers: 11 of 7998 registers' next states differ from the RTL: u_core.u_histogram.hist_enable[0], ...
    FAIL  drc          3 of 4 items passed
            fail rule/M6.W.2: 294 of 'Max. vertical width of M6 : 640nm' at (137.35, 69.58) in cnla_top, ...
    SIGNOFF FAIL cnla_top (not signed off): 24 passed; failed: rtl, crossings, ir, drc, record; open: goals

Every timing check passed: setup and hold in both modes at each corner,
clocks, slew, capacitance, port buffers, the SDC and the exceptions. So did
equivalence, LVS (traced to the partitions' and SRAMs' pins, since the kit
has no LVS deck), the power grid, placement, routing, the bench, gate-level
simulation, coverage and mutants. The open goal is the throughput of 2.0002
core cycles per event, which stands in the pending list.

Causes and fixes
----------------

* Crossings. The top's reset ports and the time count enter the partitions'
  pins, behind which each partition's synchronizers stand. The sign-off
  command sees no synchronizer there, since it does not look inside a block.
  The configuration now lists them, with the top's own reset synchronizer,
  and the scan mode's raw resets, which ``test_mode`` keeps from every scan
  flip-flop.
* rtl. Synthesis joined ``readout_id`` with ``a1_readout_id`` and re-encoded
  the histogram's write enables. The equivalence job proved the synthesized
  top, partitions included, equal to the RTL (``make equiv-top``, exit 0), and
  the command's own equiv check passed. The registers are listed under
  ``[[retimed]]``.
* IR drop. Each rail's mesh on M8 and M9 was 1.6 um wide on a 25 um pitch, and
  VSS had five rows of bumps against VDD's six, because the rows were not
  centred on the die. The mesh is now 2.0 um wide (the widest M8 allows) on a
  12.5 um pitch, and both rails get six rows of bumps.
* DRC. Each via stack from an M5 strap to the M8 mesh was as tall as the M8
  strap, which left M6 pads 1.6 um tall against M6's 640 nm limit. The stacks
  are now at most four cuts tall.
* record. ``runs/signoff.csv`` had no row for the top yet.

The SRAMs count with 3.16 to 3.30 mW each in this run, from their Liberty
view's 1.345 pJ on each clock edge and 0.13 mW of leakage, which is above the
specification's 1.5 mW, so ``power.macro_mw`` adds nothing.
