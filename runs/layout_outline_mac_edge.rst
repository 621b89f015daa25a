Outline goals, the MAC edge and the ECO stage
=============================================

These runs brought both outlines under their locked goals on ``die_area_um2``
and closed the ``mac_tready`` path at its cause. Each run went from the
synthesized netlists to GDS at four threads, in about a minute for the
partition and six for the top. The figures are the flow's own at SS for setup
and FF for hold, with 5% derates and the specification's uncertainty, unless a
line names sign-off or the flat check.

Outlines
--------

The partition is now sized from the growth that its routed cells showed over
the synthesized cells and scan flops, on whole rows first and whole M5 tracks
across. The first run took the 16.3% growth of the layouts of commit 107be32.
With the MAC budgets below, the hold pads on the MAC inputs fell from 1,102 to
896 cells, and the routed partition held 1,858.4 um² of cells, 13.7% over
synthesis, at 56.3%. The second run took 13.7% and routed at 58.2%. The top
takes its measured 61% in the same way, and it keeps the width of its rows of
partitions and its memory band.

.. list-table::
   :header-rows: 1

   * - Level
     - Before (107be32)
     - After
     - Goal
   * - ``cnla_port`` die
     - 63.072 x 60.480 um, 3,814.6 um²
     - 61.776 x 56.160 um, 3,469.3 um²
     - 3,580 um² at most
   * - ``cnla_port`` routed utilisation
     - 53.5%
     - 58.2%
     - 58%
   * - ``cnla_top`` die
     - 293.76 x 302.40 um, 88,833 um²
     - 293.76 x 291.60 um, 85,660 um²
     - 86,400 um² at most
   * - ``cnla_top`` routed utilisation
     - 45.2%
     - 45.9%
     - 46%

The MAC edge
------------

At the top, every port gets a buffer, and ``rx_clkN`` gets the tree builder's
root buffer. The top had rows only in the spine, so each of these buffers
stood about 60 um behind its partition, and each MAC net ran from the die edge
over the partition to the spine and back. In the sign-off of 107be32 the
``rx_clk1`` edge reached the partition's pin 95.4 ps after the port, and the
top's part of the ``mac1_tready`` path took 262 ps after the partition's pin::

     1   10.6179    0.0882    0.0416    0.0416 ^ rx_clk1 (in)
     1   10.0158    0.0249    0.0467    0.0883 ^ clkbuf_0_rx_clk1/Y (BUFx12f_ASAP7_75t_R)
     1   12.7214    0.0262    0.3104    0.4058 v u_port1/mac_tready (cnla_port)
     1    0.6742    0.0333    0.1190    0.5248 v hold42467/Y (HB4xp67_ASAP7_75t_R)
    ...
                                       -0.0023   slack (VIOLATED)

The top now keeps a strip of eight rows between each partition's MAC edge and
the die edge. The four rows next to the partition lie under the macro halo,
and the other four hold the port buffers and the ``rx_clkN`` root buffers
beside their pins. ``rx_clkN`` now reaches the partitions 35 ps after the port
at SS. Short empty rows at the core's west edge join the strips to the spine,
since sign-off's placement check stopped with an internal error on a band of
heights without a row (``vector::_M_range_check`` in ``check_placement``).

The partition's MAC budgets now count from the top's buffers beside its pins:
inputs 45 ps minimum and 600 ps maximum from its ``rx_clk`` pin, against 10 and
610 before, and ``mac_tready`` 630 ps against 710. The partition's receive
tree spends its 230 ps on the tree builder's root buffer ahead of the clock
mux (29 ps), the mux (25 ps), the first trunk buffer (33 ps), the clock gate
of the beat register (34 ps) and three levels of buffers behind it. The
ungated registers, the ``mac_tready`` register among them, get four levels, so
that they meet the gated ones within the 40 ps bound of the tree. Moving the
MAC interface registers to an earlier branch would spend the same skew that
the tree now bounds, so it was not done.

``mac_tready`` still carries about 200 ps of hold pads at the top, for scan
mode, where the port's minimum is counted from the mean arrival of
``scan_clk``. In functional mode the path now has +18 ps at SS in the flow,
and the top's sign-off on this layout had no slack item open.

The ECO stage
-------------

Each level now has an ECO stage (``flow/LEVEL/eco.tcl``, ``make eco-port``,
``make eco-top``) on the routed database. It reports setup, hold, slew,
capacitance and fanout on extracted wires, repairs timing in rounds that
route again and take back a round that breaks a met check, routes once more
where the rounds left router violations, fills the rows and checks the
result. A first version also repaired slew and capacitance on its own, with
incremental global routing. At the top it buffered 85 nets over the blocks,
and setup went from +14.9 ps to -75.6 ps at ``a4_row_sums[59]``, so that step
was taken out. The rounds repair these limits too.

Scan clock at the partitions
----------------------------

Flat timing of the layouts of 107be32 in scan mode missed hold by up to
102.5 ps at SS, into the elastic buffer read side of ``u_port4`` to
``u_port7``. ``scan_clk`` reached the partitions' ``scan_clk`` pins through
repair buffers alone, from 166 to 554 ps after the port. The layout
constraints now define ``scan_clk`` at its port before the tree is built, so
the tree builder gives the eight pins and the top's clock mux a tree of their
own (173.6 ps, no skew), and each partition pin then gets one delay cell
towards its ``core_clk`` arrival. With the tree alone, the flat check in scan
mode passed at SS and missed hold by 3.3 ps at FF into
``u_core.u_arbiter.a1_event[56]``. With the delay cells it passed in both
modes at SS, TT and FF, with ``core_clk`` at +0.7 ps at SS.

The partitions' views time their ports from ``rx_clk`` and ``core_clk``, which
stand for ``scan_clk`` in scan mode, while their registers take ``scan_clk``
through that tree, the delay cell and their ``scan_clk`` pins, about 230 ps
later at SS and 125 ps at FF. The top's own timing therefore read the
partitions' outputs in scan mode early, and its hold repair padded
``mac_tready`` by about 200 ps and still left it 61 ps short at FF. These
outputs (``mac_tready`` and the partitions' 32 scan outputs) now get a
scan-mode minimum of 120 ps in the top's constraints and sign-off
configuration, under the fast corner's 125 ps, and the flat constraints hold
them to 0 with the real clocks.

Routing at the partitions' edges
--------------------------------

The top's first detailed route of this floorplan left one or two shorts on M5
at a partition's inner edge, which neither the router's own passes nor a
fresh route of the net mended::

    violation type: Short
        srcs: net:_08766_ inst:u_port0
        bbox = (50.6400, 232.2000) - (50.6640, 232.2990) on Layer M5

The pin ``evt_data[85]`` is 24 nm wide, and a top M5 strap ran up to the
partition's edge 36 nm beside it, so the router reached the pin with a via
from M6, whose enclosure crossed into the partition's obstruction. A V5
obstruction along the edges made it worse (267 violations, the router put its
pin vias into it). The top's M5 straps now stop a halo (1 um) short of the
partitions, and the route is clean.

Sign-off of the final layouts
-----------------------------

The partition's whole run gave SIGNOFF PASS (setup +43.6 ps, hold +8.3 ps,
3,552.4 um²). The top's whole run on its final layout (45 minutes at eight
jobs) ended::

    FAIL  clocks       9 of 10 items passed
            fail port_skew/func/SS/core_clk: 0.047845 ns (at most 0.044445 ns), u_core.u_feedthrough.stage1_data[259]$_DFF_P_/CLK at 0.5204, mean 0.4725; 37 of 1170 port registers over
    FAIL  sdc          29 of 31 items passed
    SIGNOFF FAIL cnla_top (not signed off): 27 passed; failed: clocks, sdc

The throughput goal passed at 2.0 cycles per event. The sdc item failed on
bracket ranges in the scan outputs' bound, which matched no port; a single
``scan_out*`` bound passes an early run, but the whole run has not been
repeated. The port skew at the feed-through's first stage stands in
``signoff/pending``. The project's flat check passed in both modes at SS, TT
and FF on this layout (``core_clk`` +10.6 ps at SS), the scan shift passed
through 36 of 36 chains, and the four-state run passed with 563 probes.

What was not checked
--------------------

The flat figures come from the project's flat check on these layouts with the
hand-off extraction, not from sign-off's outputs. ``make signoff`` has not
been run in one piece from a clean checkout, and the top's whole sign-off has
not been repeated after the scan bound was mended.
