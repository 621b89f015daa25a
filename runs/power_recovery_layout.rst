Power recovery: layout trials of release 1.4
=============================================

These runs build release 1.4's main line (the service tag in the RTL, the
gated SRAM clocks and the new gated register groups) from the RTL with the
flow's new clock and scan steps, and judge each step at the clock tree
stage. They ran in one working build at 4 threads for the partition and 8 for
the top, each stage redone when its inputs changed.

Chains ordered by clock leaf in the partition
---------------------------------------------

After the tree is built, the flow orders each chain by the clock leaf of its
flops and keeps each leaf's flops in their location order (specification,
section Test). With all four chains ordered, the hops between leaves fell
from 2,397 to 254, and the tree stage's hold repair inserted 929 pads against
1,434 in release 1.3. The final partition then had 1,875.8 um² of cells, or
56.9% of its core, below the band of one point around 58%. The removal was
44.7 um², over the bound of about 35 um² that the plan sets for the
partition.

The chains' flops toggle at about the same rate, 20.4, 19.1, 16.1 and
17.0 MHz on average in release 1.3's workload. Chain 2, whose flops toggled
least, keeps its location order, so its hops keep their pads. With chains 0,
1 and 3 ordered, the hops fell from 1,629 to 182, the tree stage inserted
1,181 pads, and the final partition stands at 1,893.2 um² (57.4%) with the
drop count gated as well.

==================================== ========== ========= ==========
Partition                            Release    All four  Chains 0,
                                     1.3        chains    1 and 3
==================================== ========== ========= ==========
hops between leaves (tree stage)     -          254       176
hold pads from the tree stage        1,434      929       1,181
final cell area (um²)                1,920.5    1,875.8   1,893.2
utilization of the core              58.2%      56.9%     57.4%
==================================== ========== ========= ==========

The pads that chain 2's order leaves, about 250 or 20 um² by the all-four
trial, are listed for the later area recovery in the run record of release
1.4.

Partition power
---------------

Sign-off's power check on the final partition (``--only power``, the top's
workload) read 1.3146 mW with chains 0, 1 and 3 ordered, above the goal of
1.312 mW (release 1.3: 1.2987 mW). With the drop count gated, it read
1.3067 mW, 5.3 uW under the goal. The rebuild from the RTL, not the change,
moves the figure by about 1%, as the plan expected.

Top clock tree, first trial
---------------------------

The SRAM clock gates were taken off the tree and hung on it beside their
SRAMs, aimed 35 ps ahead of the registers' mean latency at SS. The design's
ICGx2 drove each SRAM clock pin with a slew of 148 ps at SS, so the pins came
at 527 to 553 ps against the 480 to 490 ps that the flow foretold with 55 ps
for the gate. The SRAMs were clocked about 20 ps after the registers' mean
instead of 35 ps ahead, and the skew over the registers and SRAM pins read
200.7 ps at SS. The top's own chains fell from 5,002 hops between leaves to
718, and the tree stage's hold repair inserted 1,893 pads against 4,886 in
release 1.3 (54,345.9 um² against 54,388.4 um² after repair).

After repair the worst setup slack of ``core_clk`` was -91.4 ps, on 69
endpoints, to ``scan_out[31]``. Ordering the partition's chain 3 had left its
last flop far from its port, and the partition's clock-to-output arc of
``scan_out[3]`` read 440.8 ps::

   383.4 ^ u_port7/core_clk (cnla_port)
   440.8  824.2 v u_port7/scan_out[3] (cnla_port)
   ...
   -91.4   slack (VIOLATED)

The flow now keeps the leaves of a chain's first and last flops at its ends,
and sizes each SRAM clock gate up to an ICGx4 when it hangs the gate on the
tree, with 80 ps foretold for it. A chain's run to its output port is taken
as traced, since repair renames or shares the stitch's buffer.

Top clock tree, second trial
----------------------------

With the gates sized up and an offset of 35 ps, the SRAM pins came at 478 to
522 ps at SS, while a few gated groups (the scrub step's word and the side
queue's eviction registers) came up to 588 ps. The pins and those registers
stood 110 ps apart, over the 100 ps of skew across both levels that counts
the SRAM pins. The offset is now 20 ps.

Top clock tree, third trial
---------------------------

With an offset of 20 ps the SRAM pins come at 505.8 to 542.4 ps at SS, the
registers at up to 570.9 ps (mean 543.1 ps), and the partitions' ``core_clk``
pins earlier, as their views ask. The top's own chains fell from 4,987 hops
between leaves to 695, and the tree stage's hold repair inserted 1,543 pads
against 4,886 in release 1.3. The cells after repair take 46.6% of the top
outside the partitions (46.9% in release 1.3 at the same stage).

============================================ ============ ============
Top, tree stage                              Release 1.3  Release 1.4
============================================ ============ ============
hold pads inserted                           4,886        1,543
``core_clk`` mean register latency at SS     501.0 ps     543.1 ps
latest register at SS                        527.3 ps     570.9 ps
SRAM clock pins at SS                        479 to 523   506 to 542
worst ``core_clk`` setup after repair        met          -36.1 ps
utilization outside the partitions           46.9%        46.6%
============================================ ============ ============

The worst setup path after the tree's repair runs from ``exp_tready`` into
the export FIFO's count, whose register the tree clocks at 491 ps, 52 ps
ahead of the mean, while the port's budget counts from 584 ps. The routing
stage's repair takes it on.

Decoupling
----------

``make decap-budget-port`` on the final partition and ``make
decap-budget-top`` on the top's tree stage give the rising edge on which
every clock gate opens (specification, section Spare and decoupling cells):

=================================== ============ ============
Figure                              Partition    Top
=================================== ============ ============
quiet capacitance                   24.4 pF      222.2 pF
charge at the rising edge           5.76 pC      17.84 pC
capacitance for 49 mV               117.6 pF     364.0 pF
decap needed                        92.8 pF      141.9 pF
half of each free gap               558 um²      8,981 um²
decap placed                        9.5 pF       141.9 pF (asked)
=================================== ============ ============

The partition's rows hold 9.55 pF in half of each gap, and the flow places
9.5 pF, against 6.9 pF in release 1.3. The rest stands in
``signoff/pending``. The top's budget takes about 7,300 um² of rows, so the
flow reaches 20 um from the points instead of 10 um.

Working build to GDS and the partition's sign-off
-------------------------------------------------

The top then went on to GDS with the partition as above. The flow's own
timing at its final stage read ``core_clk`` setup +10.7 ps and hold +10.8 ps
at FF, and the cells took 47.1% of the top outside the partitions by the
flow's count (47.3% in release 1.3 by the same count). The ECO stage placed
31,953 decap cells, 141.9 pF, in gaps within 18.3 um of a point.

A whole sign-off run of ``cnla_port`` on this build passed every check but
``record``, whose wire length moved by more than its 2% (56,108 um against
52,289 um recorded)::

   figures: ... power_mw=1.3033 period_ns=0.8889 setup_slack_ns=0.044368 hold_slack_ns=0.008687 ...
   SIGNOFF FAIL cnla_port (not signed off): 27 passed; failed: record

The partition's power on the top's workload is 1.3033 mW, within its goal of
1.312 mW, with setup +44.4 ps and hold +8.7 ps. The figures are recorded
again at the release.

The top's whole sign-off run and the project's checks
-----------------------------------------------------

A whole sign-off run of ``cnla_top`` on the same build passed 29 checks,
``goals`` and ``faults`` among them, and failed ``levels``, because the
partition's run had failed ``record``, and ``record`` itself::

   record {'name': 'power_mw', 'status': 'fail', 'text': '62.873, recorded as 93.905 (within 1.88)'}
   record {'name': 'wire_length_um', 'status': 'fail', 'text': '8.5892e+05, recorded as 8.2822e+05 (within 1.66e+04)'}
   figures: ... power_mw=62.873 period_ns=0.8889 setup_slack_ns=0.00066 hold_slack_ns=0.009944 ...
   SIGNOFF FAIL cnla_top (not signed off): 29 passed; failed: levels, record

The top draws 62.873 mW on the workload against 93.95 mW in release 1.3, an
estimate because the SRAM view is typical-only. Its setup slack is +0.66 ps
at SS, against +9.9 ps in release 1.3, and hold +9.9 ps. Runs of the routing
and power checks with ``--record`` then wrote the moved figures into
``runs/signoff.csv``.

A run of the power and IR checks of ``cnla_top_ir`` on the same layout,
which adds 1.5 mW to every SRAM, read 89.873 mW and a static drop of 1.30%
on VDD and 1.56% on VSS, within the top's 2%::

   {'name': 'drop/VDD', 'status': 'pass', 'text': '1.3011 % (at most 2), 9.11 mV at clkbuf_leaf_5__10459_ (242.568, 157.41)'}
   {'name': 'drop/VSS', 'status': 'pass', 'text': '1.5597 % (at most 2), 10.9 mV at clkbuf_0_rx_clk0 (40.77, 287.82)'}

No whole run of ``cnla_top_ir`` was made.

``make checks`` on these results gave, among its items:

============================================ ============ ============
Check                                        Release 1.3  Working build
============================================ ============ ============
utilization, partition / top                 58.2% / 46.3% 57.4% / 46.0%
``core_clk`` insertion from the top at SS    509.4 ps     555.9 ps
``core_clk`` skew over both levels at SS     45.9 ps      71.4 ps
SRAM pins ahead of the registers' mean, SS   -            22.1 ps
SRAM pins ahead of the registers' mean, FF   -            12.3 ps
flat functional setup at SS                  +9.9 ps      +7.8 ps
SLVT share, whole design                     4.1%         3.9%
time count spread                            49.6 ps      61.3 ps
============================================ ============ ============

``make sim-deskew`` over its 20 seeds passed on the RTL with stamps at most
2 counts apart in every run.

Of the 302 items of ``make checks``, 7 failed, all in the comparison of the
partition's timing views with flat timing, whose tolerance is 6 ps::

   FAIL: evt_pop setup at SS, view against flat: worst difference -13.7 ps over 8 pins at u_port6/evt_pop (view 186.3, flat 200.1 ps), tolerance 6.0 ps
   FAIL: scan_inputs hold at SS, view against flat: worst difference +7.3 ps over 32 pins at u_port2/scan_in[3] (view 157.4, flat 150.1 ps), tolerance 6.0 ps

The other five are ``evt_pop`` setup at TT (-9.4 ps) and FF (-6.8 ps) and
the scan pins' setup and hold at SS (6.1 to 7.0 ps). Release 1.3 passed this
comparison. The cause is not found yet, and ``signoff/pending`` lists it
(row ``checks-view``).
