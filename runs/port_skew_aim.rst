Port registers aimed in the top's clock tree
============================================

The whole sign-off of the closure layouts failed on one clock item, the skew
of ``core_clk`` at the top's port registers. These runs moved those registers
to the tree's mean arrival and then closed the two timing misses that the move
uncovered. Each layout run went from the synthesized netlists to GDS at four
threads. Figures are the flow's own at SS, with 5% derates and the
specification's uncertainty, unless a line names sign-off.

Cause
-----

Sign-off holds every register on a port path within 5% of the period
(44.4 ps) of the mean arrival of its clock. The top's 1,165 such registers are
the feed-through's two stages and the export's output and ``exp_tready``
registers. On the closure layouts 37 of them, all in the feed-through's first
stage in the north strip, came up to 47.8 ps after the mean::

    fail port_skew/func/SS/core_clk: 0.047845 ns (at most 0.044445 ns),
      u_core.u_feedthrough.stage1_data[259]$_DFF_P_/CLK at 0.5204, mean 0.4725;
      37 of 1170 port registers over

The flow's latency report showed the same registers +48.1 ps from the mean
already at the tree, so routing was not the cause. The first stage's clock
passed eight buffers behind the clock mux, one of them loaded with 46.7 fF and
a slew of 74 ps, while the gated registers met their clock gates' trees after
four. The tree builder balanced the gated branches against the free ones only
to its overall skew bound of 40 ps.

Trials at the tree
------------------

Each trial built the tree on the same placement and read the port registers
against the mean of the top's registers. A tighter skew bound changed nothing,
and evening out the routed tree took back its only round, which lost setup and
hold. Asking for the port registers ahead of the clock's latency, which the
tree builder builds as skew (see the tools' notes on the clock tree hook),
brought them within 31 ps in every trial. The trials aimed only the registers
behind the inputs (523), and the layout aims all 1,165.

.. list-table::
   :header-rows: 1

   * - Trial
     - Port registers from the mean (ps)
     - Over 44.4 ps
     - Latest register (ps)
   * - no aim, skew bound 40 ps
     - -11.9 to +48.1
     - 37
     - 567.4
   * - no aim, skew bound 25 ps
     - -11.9 to +48.1
     - 37
     - 567.4
   * - aim -10 ps
     - -10.8 to +30.4
     - 0
     - 595.4
   * - aim -15 ps
     - -10.1 to +27.3
     - 0
     - 612.4
   * - aim -20 ps
     - -20.8 to +24.2
     - 0
     - 522.8
   * - aim -25 ps
     - -26.8 to +28.1
     - 0
     - 543.0
   * - aim -30 ps
     - -27.7 to +25.5
     - 0
     - 592.7

The aim of -20 ps centred the registers with the least insertion, and the top
now uses it (``port_register_aim``).

What the move uncovered
-----------------------

With the first stage no longer late, its inputs lost about 60 ps of setup
margin, and the first layout with the aim ended its ECO at -42.2 ps on 523
feed-through inputs. Hold repair had padded every one of them for the scan
mode: during layout ``test_mode`` is free, so the top's registers took
``scan_clk`` through both inputs of the core clock mux, and the reference
register saw it 108 ps earlier at FF than the first stage did. In scan mode
``test_mode`` is 1 and shuts the mux's ``core_clk`` input, so the layout
constraints now stop ``scan_clk`` at that input.

Sign-off then found two partition scan outputs short in functional mode at SS,
``scan_out[30]`` by 2.4 ps and, on the next layout, ``scan_out[18]`` by 0.8 ps.
The router's extraction read them 9 ps and 3 ps better. A setup margin of
12 ps in the ECO's repair gained nothing, since the repair rounds were judged
also on a scan-mode hold figure at SS on ``mac_tready`` (-77 ps) that only the
layout session reads, and were undone. The layout constraints instead ask
15 ps more of the 32 partition scan outputs.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Closure layouts
     - Aimed layouts
   * - Port registers from the mean, flow after the ECO
     - -20.9 to +47.7 ps
     - -20.6 to +8.5 ps
   * - ``core_clk`` latest register, flow after the ECO
     - 535.4 ps
     - 562.0 ps
   * - Sign-off slack check (setup / hold)
     - passed
     - passed, +3.1 / +2.8 ps
   * - Sign-off port skew at ``core_clk``, SS / TT / FF
     - 47.8 ps at SS, 37 registers over
     - 21.6 / 15.7 / 13.4 ps, none over
   * - Sign-off port skew at ``scan_clk``, SS
     - passed
     - 33.1 ps (250 ps allowed)

The whole sign-off run of ``cnla_top`` on the aimed layouts passed every
check but one, a clock item that failed only because the pending row of the
old port skew still stood::

    PASS  slack        42 of 42 items passed, 406 s
    FAIL  clocks       10 of 11 items passed, 3168 s
            fail pending/port_skew/func/SS/core_clk: nothing fails under the
            pending row cnla_top:clocks:port_skew/func/SS/core_clk: remove the row
    SIGNOFF FAIL cnla_top (not signed off): 28 passed; failed: clocks

    port_skew/func/SS/core_clk: 0.021643 ns (at most 0.044445),
      u_core.u_export.exp_tdata[30]$_DFF_P_/CLK at 0.5094, mean 0.5311;
      0 of 1170 port registers over

The row is removed. The aim also moved the mean arrival of ``core_clk`` at the
top's registers from 472.5 ps to 531.1 ps at SS, and the latest register is
now 564.3 ps after the port against the specification's 595 ps. The
partition's whole run on the same commit gave SIGNOFF PASS with the figures of
the closure layouts, which the partition's rebuild reproduced.
