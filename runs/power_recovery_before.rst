Power recovery: where release 1.3's power goes, before any change
=================================================================

Source. Every figure here is read from release 1.3's final results, as
``make signoff SIGNOFF_RUN_ARGS=--release`` built them from a fresh clone of
commit 2439d5b in the release run (run record ``release_1_3``):
the sign-off power tables of ``cnla_top_service_tag`` and
``cnla_port_service_tag`` (``signoff/CONFIG/power/instances.tsv`` and
``clocks.log``, TT, with the activity of ``+test=workload +seed=1`` in
``signoff/CONFIG/activity/activity.tcl``), their ``report.json``, their final
netlists and DEFs (``signoff/CONFIG/layout/final.v``, ``final.def``), the
synthesized netlists ``synth/cnla_top`` and ``synth/cnla_port`` (the patched
partition was built from the latter) and the kit's, memories' and partition's
LEFs. ``signoff/cnla_top.toml`` has no ``[power]`` section, so the power window
is the whole workload run: 16,550.6 ns, 18,619 ``core_clk`` cycles. The SRAM
accesses by kind come from the RTL bench at commit 70a2cfc (release 1.3's function)
with ``tests/power/sram_access_count.sv`` bound in; they agree with the
``ce_in`` duty of sign-off's activity within 2 edges for every SRAM. The
SRAMs have a typical-only view (1.345 pJ on each clock edge, whatever
``ce_in`` is, and 0.13 mW leakage), so every SRAM figure and the top's total
are estimates. Each partition counts at the top with its own run's 1.2987 mW.

``make power-table POWER_RESULTS=FOLDER POWER_TOP=cnla_top_service_tag
POWER_PORT=cnla_port_service_tag``, with FOLDER the release run's build, writes the
full tables to ``build/power/cnla_top_service_tag.rst`` and
``build/power/cnla_port_service_tag.rst`` (scripts/power_table.py, mk/power.mk);
the tables below are cut from them. The script checks its group sums against
``report.json`` and stops on any difference.

By group
--------

============= ======== ========= =============
Group         Top mW   Share %   Partition mW
============= ======== ========= =============
clock            4.922       5.2         0.316
sequential       6.623       7.0         0.516
combinational   13.743      14.6         0.467
macro           68.666      73.1         0.000
total           93.953     100.0         1.299
============= ======== ========= =============

The top's macro group is the 18 SRAMs (58.276 mW) and the eight partitions
(10.390 mW).

By class
--------

Top (cells, area in um² from the LEFs, power in mW, toggle rate the mean of
each cell's fastest output in MHz):

========================= ======= ========= ======== ======= ======
Class                       Cells      Area       mW Share %    MHz
========================= ======= ========= ======== ======= ======
SRAMs                          18  18,258.2   58.276    62.0      -
partitions                      8  28,419.1   10.390    11.1      -
clock tree buffers            931     224.9    4.882     5.2  965.2
clock gates (ICG)              38      10.5    0.037     0.0  334.6
clock mux (RTL)                 1       0.1    0.003     0.0 2250.0
registers                   7,873   2,870.1    6.623     7.0  141.0
synthesized logic          20,345   2,096.4    2.679     2.9  150.3
repair buffers             17,730   1,525.3    9.206     9.8  207.1
repair restructured logic     830      85.3    0.113     0.1  121.3
hold pads                   7,488     514.0    0.567     0.6  131.2
port buffers                3,026     220.8    1.179     1.3  390.5
tie copies                    113       4.9    0.000     0.0    0.0
spares                        585      75.5    0.000     0.0    0.0
taps, caps, decap, fill   557,744  19,984.7    0.000     0.0      -
========================= ======= ========= ======== ======= ======

Partition (one copy):

========================= ======= ========= ======== ======= ======
Class                       Cells      Area       mW Share %    MHz
========================= ======= ========= ======== ======= ======
clock tree buffers            217      55.7    0.293    22.6  256.0
clock gates (ICG)              38      10.5    0.014     1.1   59.3
clock muxes (RTL)               2       0.3    0.008     0.6 1906.2
registers                   3,207   1,164.1    0.516    39.8   18.8
synthesized logic           4,410     462.4    0.168    12.9   49.0
repair buffers                263      27.1    0.012     0.9    8.8
repair restructured logic       3       0.3    0.000     0.0   61.6
hold pads                   1,641     146.3    0.163    12.5  194.5
port buffers                  302      22.0    0.123     9.5  344.7
tie copies                      2       0.1    0.000     0.0    0.0
spares (13 used by 1.3)       104      13.4    0.001     0.1   43.7
taps, caps, decap, fill    38,647   1,397.3    0.000     0.0      -
========================= ======= ========= ======== ======= ======

The flow names its cells: ``clkbuf_*``, ``clock_macro_buffer_N`` and
``scan_clk_delayN`` (clock tree), ``rebufferN``, ``load_slewN``,
``max_lengthN`` (repair buffers), ``remapN`` (cones rebuilt by the repair),
``holdN``, ``inputN``/``outputN`` and ``scan_out_N_buffer`` (port buffers),
tie copies named after their load with ``_N`` added, ``spare_*``, ``decap_*``, ``TAP_*``/``PHY_EDGE_ROW_*``,
``FILLER_*``. Cells named as in the synthesized netlist are registers, ICGs,
the clock mux and synthesized logic. At the top, 647 of the 28,904
synthesized cells were removed (buffers), and 30,118 cells of function were
added (931 clock tree, 18,560 repair of which 830 restructured, 7,488 hold,
3,026 port buffers, 113 tie copies); with 585 spares, placed cells grew by
30,056.

SRAM accesses and clock gating by chip enable (top, estimates)
---------------------------------------------------------------

Accesses are rising edges with ``ce_in`` high in the 18,620 cycles of the
RTL run (``u_entry`` and ``u_sums`` of a way share one enable, so their
counts are equal). Saving is per SRAM: the view's 1.345 pJ on each of the two
edges of every cycle with ``ce_in`` low, over the window; a way's row holds
one SRAM's saving.

=========== ========= ========== =========== ========== ========== ========= ========== ============ ===== =========
SRAM        Enabled % Event read Event write Init sweep Scrub step Hist read Hist write Hist readout Reset Saving mW
=========== ========= ========== =========== ========== ========== ========= ========== ============ ===== =========
way[0]           51.9      8,336       1,043        255          1         0          0            0    22     1.457
way[1]           49.3      8,336         570        255          1         0          0            0    22     1.534
way[2]           49.1      8,336         522        255          1         0          0            0    22     1.541
way[3]           53.5      8,336       1,339        255          1         0          0            0    22     1.409
way[4]           54.7      8,336       1,570        255          1         0          0            0    22     1.371
way[5]           51.8      8,336       1,040        255          1         0          0            0    22     1.457
way[6]           54.4      8,336       1,508        255          1         0          0            0    22     1.381
way[7]           50.3      8,336         744        255          1         0          0            0    22     1.505
hist_notify      23.8          0           0        255          0     1,565      1,565        1,024    22     2.306
hist_react        5.8          0           0        255          0       698         96            0    22     2.852
=========== ========= ========== =========== ========== ========== ========= ========== ============ ===== =========

Edges in the window: 37,240 per SRAM by the RTL count, 37,239 by the
activity; the clock edges alone cost 3.026 mW per SRAM, 54.47 mW for all 18
of the SRAMs' 58.28 mW. Gating each clock by its chip enable would save
**23.3 mW on the 16 ways** (8 x 2 x the way's saving) and 5.2 mW on the two
histograms, 28.5 mW in all, before the gates' own power (about 1 uW each for
the top's present ICGs). Every event reads all eight ways (8,336 of the 9,136 to
10,184 enabled cycles of a way); writes, the initialisation sweep (255), reset (22
cycles with the enables held high) and the scrub step (1) are the rest.

Clock-gating coverage
---------------------

======================================== ========= ========== ==========
Gates                                    Registers ENA duty   Regs' mW
======================================== ========= ========== ==========
top: ``u_update`` a2 to a9, retired      3,142     0.448      2.667
top: ``u_update`` wdata west and east    382       0.463      0.315
top: ``u_arbiter`` event                 111       0.453      0.098
top: ``u_export`` output                 129       0.117      0.029
top: ``u_export`` slot[0..15] (each)     128       0.0073     0.007
top: ``u_drop_totals`` port[0..7] (each) 32        0.0011     0.000
top: ``u_side_queue`` scrub              56        0.0000     0.000
top total: 6,124 of 7,873 (77.8%)
part: ``u_beat_reg`` beat                289       0.357      0.231
part: ``u_eb_array`` entry[0..15] (each) 108       0.0051     0.002
part: ``u_eb_read`` head, next (each)    108       0.057      0.012
part: ``u_classify``, ``u_event``        95, 92    0.08-0.10  0.026
part: ``u_parser`` five gates            204       0.11-0.21  0.063
part: ``u_filter`` 12 gates (each)       32 or 48  0.0012     0.001
part total: 3,072 of 3,207 (95.8%)
======================================== ========= ========== ==========

Ungated groups. At the top 1,749 registers are ungated and draw 3.405 mW; the
largest are the feed-through stages ``u_feedthrough.stage1_data`` and
``ft_out_data`` (1,024 bits, 2.282 mW, outputs change on 0.50 of the cycles,
with ``ft_in_valid`` high 0.504 of the time) and ``u_update.way_address`` (64
bits, 0.141 mW, 0.48). The candidates that load rarely (8 bits or more,
outputs changing on under 5% of the cycles):

====================================== ==== ================= ========== =====
Group (top)                            Bits Changes per cycle RTL enable    mW
====================================== ==== ================= ========== =====
``u_time_count.tc_gray[*]`` (8 copies)  192            0.0416         no 0.265
``u_histogram.readout_bin``              56            0.0068         no 0.076
``u_update.u_step``, seven groups       106            0.0001        yes 0.148
``u_registers`` cut thresholds           24            0.0000        yes 0.033
``u_slot_control`` weight, sweep addr.   24            0.0034      mixed 0.033
``u_readout`` bin, a1_readout_bin        16            0.0068      mixed 0.022
====================================== ==== ================= ========== =====

In the partition 135 registers are ungated (0.138 mW); the only candidate is
``u_eb_write.drops`` (16 bits, 0.015 mW, never changed in the workload).

Hold pads by cause
------------------

================================================ ===== ====== ===== ======
Endpoint (launch and capture)                    Pads  um²    mW    MHz
================================================ ===== ====== ===== ======
top: scan inputs SI (core to core, other leaf)   5,345 369.7  0.202 74.8
top: scan inputs SI (same leaf)                  1     0.1    0.000 181.9
top: other functional inputs (other leaf)        1,199 79.6   0.091 150.8
top: other functional (partly same, untraced)    43    3.0    0.006 -
top: input ports ft_in_data, ft_in_valid         603   39.9   0.227 562.4
top: input ports scan_in, scan_en                33    2.7    0.000 0.0
top: SRAM inputs (addr 37, ce 8, wd 213, we 6)   264   19.1   0.041 -
top: partition pins (inputs or outputs)          0     0      0     -
top total                                        7,488 514.0  0.567 131.2
part: MAC inputs (tdata, tkeep, tlast, tuser)    812   82.4   0.158 ~387
part: scan inputs SI (rx to rx, other leaf)      705   51.4   0.002 3.3
part: scan inputs SI from scan_in ports          4     0.4    0.000 0.0
part: output ports (evt_data, evt_valid, scan)   110   11.2   0.003 17.2
part: other functional (core/rx to rx)           10    1.0    0.000 -
part total                                       1,641 146.3  0.163 194.5
================================================ ===== ====== ===== ======

Other leaf: the launch and capture registers' clock pins are on different
clock nets. Only 1 of the top's pads sits between registers on one leaf, and
10 more where some of the launch registers share the capture's leaf.

Repair cells by the net that they drive (top; the partition's 266 are 154 on
nets of 32 sinks or more, 104 on other logic, 8 others, 0.012 mW):

================================================ ====== ======= ===== ======
Net class                                        Cells  um²     mW    MHz
================================================ ====== ======= ===== ======
feed-through repeaters                           4,379  396.6   5.000 476.4
partition pins (MAC, time count, events)         2,776  246.4   0.121 15.1
other logic (datapath, compares, control)        2,760  215.3   0.721 118.7
SRAM input buses (address, data, enables)        2,180  201.2   0.799 119.8
register outputs into logic and the next SI      1,679  131.1   0.483 124.0
SRAM read data into the way multiplexer          919    73.7    1.215 517.2
high fanout, 32 sinks or more (enables, resets)  919    86.5    0.372 92.7
restructured logic (remap)                       830    85.3    0.113 121.3
way multiplexer (within 3 cells of read data)    782    60.1    0.160 77.5
SRAM write-data registers                        513    41.8    0.199 151.0
export FIFO slots                                353    31.9    0.076 75.3
time count copies (tc_gray)                      307    27.3    0.046 50.9
level ports                                      163    13.4    0.013 34.1
total                                            18,560 1,610.6 9.319 -
================================================ ====== ======= ===== ======

The plan's figures, checked
---------------------------

- Top 93.9 mW, 18 SRAMs 58.3 mW, partitions 10.4 mW (1.2987 mW each): as
  measured (93.953, 58.276, 10.390).
- About 54 mW of SRAM clock edges: 54.47 mW (3.026 mW per SRAM).
- 30,056 cells added to 28,904: placed cells grew by 30,056, but that is net
  of 647 synthesized cells removed and counts the 585 spares; the flow added
  18,560 repair (as planned, 830 of them restructured logic), 7,488 hold pads,
  3,026 port buffers (2,336 input, 687 output, 3 scan-out) and 931 clock tree
  cells (905 ``clkbuf``, 18 SRAM clock buffers, 8 scan clock delays), as
  planned, and 113 tie copies.
- Gating the ways' clocks by chip enable: 23.3 mW, not about 21 mW; the ways
  are enabled 49.1% to 54.7% of the cycles.
- Partition: 1.2987 mW and 1,641 hold pads as planned, but 812 (not about
  900) are on MAC inputs, and no pad sits on a receive-to-core scan path: the
  705 SI pads are launched and captured on the receive clock (on different
  leaves), none from receive to core (not about 370).

Not measured
------------

- Any corner but TT, and any workload but ``+test=workload +seed=1``: the
  sign-off measures power there alone.
- The SRAMs' real access energy: the view charges the same 1.345 pJ on each
  clock edge whether ``ce_in`` is high or low and whether it reads or writes,
  so the saving is what this view would show, not a silicon figure.
- The partitions inside the top's figures: each counts with its own run's
  1.2987 mW; no per-copy activity was taken.
- The gates' own power and the clock tree's change if the SRAM clocks were
  gated; glitches (sign-off counts none).
- Hold pads' launch registers behind logic are searched through at most 400
  nets, and 34 of the top's pads end in logic whose capture register was not
  traced. The way multiplexer is found by structure (within 3 cells of SRAM
  read data), since the synthesized logic is flattened and carries no
  module names.

Rerunning and a bad input
-------------------------

``make power-table POWER_RESULTS=DIR`` (with ``POWER_TOP``, ``POWER_PORT``,
``POWER_TOP_SYNTH``, ``POWER_PORT_SYNTH`` for other names) builds the counter
bench once (about 10 minutes), runs the workload, and writes both levels'
tables. The script stops with an error naming the file and line on any line
that it cannot parse, a missing file, an instance list that differs between
``instances.tsv`` and the DEF, an instance that fits no class, or group sums
that differ from ``report.json``. ``make power-fail-check`` copies the
partition's results with ``instances.tsv`` cut in the middle: the script
stopped with ``instances.tsv:31426: the file does not end in a newline
(truncated?)``, and with ``final.def`` removed it stopped with ``missing file:
.../layout/final.def``.
