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

Outline at 46%
--------------

The project's utilisation check reads the aimed top at 44.9% of the die less
the partitions, against 46% within a point. A run sized from the growth that
this layout showed (46.3% over the synthesized cells with scan flops, against
the 54% taken before) gave a die of 293.76 x 289.44 um (85,026 um²), and the
check then read 46.1%. Its sign-off slack check failed twice::

    fail setup/func/SS: -0.004479 ns (at least 0), u_port4/evt_valid to
      u_core.u_arbiter.a1_event[44]$_DFF_P_/D; 2 of 19889 endpoints miss
    fail output_hold/scan/SS: -0.018582 ns (at least 0), u_port5/mac_tready
      to mac5_tready; 8 of 687 endpoints miss

The second is the scan-mode minimum of 120 ps on the partitions' outputs,
which the layout's own timing cannot judge, since it reads that hold
about 77 ps worse than sign-off on every layout. The outline went back to
293.76 x 293.76 um, and the utilisation stays open in the pending list.

Flat timing in scan mode
------------------------

On the aimed layouts the project's flat timing failed scan-mode hold by
31.9 ps at SS, 21.8 ps at TT and 23.2 ps at FF, at the feed-through inputs
and at ``scan_en``, where the top's own sign-off passed. The flat constraints
took the reference of the top's scan budgets as the mean arrival of
``scan_clk`` over both levels, and the partitions' registers, which take it
about 90 ps earlier at SS, pulled that mean forward. The top's sign-off and
the integration notes count these budgets from the top's own registers, and
the flat constraints now name that reference. Flat scan-mode hold then passed
at SS (+30.4 ps) and TT (+16.5 ps), and missed by 4.8 ps at FF on three paths
from the elastic buffer of ``u_port2`` into the arbiter::

    FAIL: flat scan hold scan_clk at FF: worst slack -4.8 ps, TNS -6.7 ps over 4
      endpoints, limit +0.0 ps, at u_core.u_arbiter.a1_event[57]$_DFF_P_/D

The aim moved the top's registers later by about 55 ps, in scan mode as well,
while the partitions' registers take ``scan_clk`` through the delay cell at
each partition's pin. A run that gave each pin a second, smaller delay cell
(HB2xp67 behind the HB4xp67) moved every later stage a little, and its
sign-off slack check failed in functional mode on the partitions' event
outputs into the arbiter, which the layout's own timing read 7 ps better::

    fail setup/func/SS: -0.003874 ns (at least 0), u_port4/evt_valid to
      u_core.u_arbiter.a1_event[46]$_DFF_P_/D; 1 of 19889 endpoints miss

The layout went back to one delay cell, and the flat scan-mode hold at FF
stays open in the pending list.
