First whole sign-off of the partition
=====================================

The routed partition went through a whole sign-off run twice
(``signoff run signoff/cnla_port.toml``, 8 cores, about 25 minutes each).

The first run failed on seven checks:

::

   FAIL  structure    fail constant_output: evt_data[104] ... evt_data[107]
                      fail unread_input: 25 unread inputs: mac_tkeep[0], mac_tkeep[10] ...
   FAIL  design       fail macros: fakeram_256x128, fakeram_256x64 missing from "macros"
   FAIL  crossings    fail unlisted/func: 1768 crossings with no [[crossing]] entry
   FAIL  parasitics   8 of 8911 loaded nets have no or partial parasitics: scan_out[0] ...
   ERROR power, ir    the parasitics do not fit the layout (instance scan_out\[0\]_buffer:Y not found)
   FAIL  slack        hold/scan/SS: -0.056 ns, tc_gray[9] to u_time_sync.u_tc_sync.sync_q1[9]

The reserved event bits and the tkeep bits that the parser does not need are
now listed with their reasons, the partition's design file names the SRAMs of
the top that its bench runs beside, and every crossing is listed with its
scheme. The scan chains' output buffers were named after their ports, brackets
included, and the extraction and power tools read the bracket as a bus index,
so the stitching script now names them without brackets. In scan mode the time
count is bounded like the other asynchronous inputs.

.. list-table::
   :header-rows: 1

   * - Check
     - First run
     - Second run
   * - structure, design, parasitics
     - fail
     - pass
   * - power, ir
     - error
     - pass (1.12 mW)
   * - crossings
     - fail
     - pass after the scan-mode reset entry named both stages
   * - slack, hold in scan mode at SS
     - -56 ps, 293 endpoints
     - -48 ps, 269 endpoints
   * - setup slack
     - +115 ps
     - +115 ps
   * - bench, coverage, mutants, gatesim, equiv, rtl
     - pass
     - pass
   * - placement, grid, routing, drc, lvs
     - pass
     - pass

The deck's DRC ran on 36 of the die's 42 windows, and its 11,688 markers lie in
rules that stock blocks break too. LVS on ASAP7 traces metal and vias to the
cells' pins and extracts no device. Scan-mode hold is still open: the layout
flow repairs hold in functional mode only, the MAC inputs have a minimum delay
of 0 in scan mode, and the receive tree arrives about 70 ps after the core tree
on ``scan_clk``. The second run wrote ``runs/signoff.csv``.
