Service-tag ECO of the partition
================================

The change of release 1.3 starts from release 1.2's final partition
database, which ``make`` rebuilds from that release's files byte for byte,
and ends in ``build/cnla_port_service_tag``. Every figure here comes from the
stages of ``make gds-port-eco`` and ``make eco-layers`` on commit 8fd3ae2
and the sign-off runs named below, except the routing trials, which ran on
earlier forms of the routing stage.

Patch point
-----------

``make eco-trace`` evaluates every net of release 1.2's final netlist that
is a function of bytes 12 and 13 alone, over all 65,536 values::

    trace: 56 nets are functions of bytes 12 and 13 alone, 2 carry the test
    trace: 52 registers depend on the test
    trace:   u_parser.ce: 1
    trace:   u_parser.destination_fold: 16
    trace:   u_parser.format: 2
    trace:   u_parser.header_ok: 1
    trace:   u_parser.source_fold: 32
    trace: root _05192_ (test) driven by _09651_ (AND3x1_ASAP7_75t_R/Y), 6 loads
    PASS: 1 roots carry the test to 52 registers

The second carrier is the complement, the output of an INVx1 on the root, so
the root is the only patch point. The AND3x1's inputs are the products of
byte 12's low nibble (0x1), its high nibble (0x8) and byte 13 (0x00). The
high nibble is 0x8 in the service tag too, so the compare shares that product.

Spares and the decision
-----------------------

The patch takes the four AND-capable gates (NAND2, NOR2, AOI22, OAI22) of
islands 4, 5 and 6 and the INVx4 of island 5: 12 of the 32 AND-capable gates
and 13 of the 104 spares. The merge stands in island 5, 11.4 um from the
AND3x1. The spares carry the patch, so the change is metal-only, decided
before any routing. ``make equiv-patch-eco`` proved the patched netlist equal
to the patched RTL, with the resynthesis's stage hints (EQUIVALENT, exit 0),
and ``make equiv-port-eco`` the resynthesized netlist. The same proof on
release 1.2's netlist (``make equiv-patch-eco-fail``) does not pass: it ends
with no answer (exit 2) after 5 min 20 s.

Routing
-------

The patch touches 30 nets: 13 new nets between the spares, the AND3x1's new
net, the three islands' tie nets, the 12 beat-register QN nets and the
high-nibble net that gain a load, and the old root. Every other net is held
as special wiring in a scratch session of its own. Four ways of routing the
touched nets were tried, each judged by ``detailed_route -check_only`` on the
spliced layout and by a comparison of its wiring with release 1.2's:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Method
     - Layers with changed wiring
     - Violations of the spliced layout
   * - every touched net routed whole, M2 and M3
     - M1 to M5 and V1 to V4: the 13 nets that gain a load lose their M4 and
       M5 wires
     - 0
   * - nets that gain a load keep their wires, router's span M2 to M5
     - M2 to M5 and V1 to V4: the new connections go up to M5
     - not judged
   * - branch net from the new pins to the parent's driver pin, M2 and M3
     - V1, M2, V2, M3
     - 21 (end-of-line, spacing and 3 shorts at the beat register's pins)
   * - branch net to a pin drawn over the parent's longest M2 or M3 segment,
       M2 and M3
     - V1, M2, V2, M3
     - 0, once branch runs along the landing segment are left out (27
       overlaps and 2 same-net cut shorts before)

The last method is the routing stage. The old root loses 5 wires on M2, M3,
V1 and V2 to the AND3x1, and its V3 via, which the cut leaves as a dead end,
is where the INVx4's branch lands. The router's session ends with 81
violations between branches and their own landing segments, which are
separate nets there; the spliced layout has none. The tool notes keep the
router's lines of each trial.

Layers
------

``make eco-layers`` compares the two GDS files, each layer merged:

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes in 1.2
     - Added
     - Removed
     - State
   * - M2
     - 54,592
     - 221
     - 17
     - changed
   * - V1
     - 423,088
     - 36
     - 23
     - changed
   * - V2
     - 51,755
     - 423
     - 18
     - changed
   * - M3
     - 27,229
     - 208
     - 4
     - changed
   * - M1, V3, M4, V4, M5 and every base layer
     - 
     - 0
     - 0
     - unchanged

The masks to renew are V1, M2, V2 and M3. The sign-off's frozen check also
counts the new V1 vias' M1 enclosures as changes on M1 (26 of them in the
first whole run), although they lie inside cell pins and leave the merged M1
as it was, so the configuration holds V3, M4, V4 and M5.

Timing
------

The 52 tag-test registers, timed by the flow's own extraction:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - worst setup slack at SS
     - +495.8 ps
     - +352.6 ps
   * - worst hold slack at FF
     - +53.0 ps
     - +53.0 ps

The worst path still ends at ``source_fold[27]``, now through the compare,
and the rest of the partition is as in release 1.2. The first whole sign-off
of the partition's ECO configuration gave setup +43.2 ps and hold +8.7 ps,
release 1.2's figures, with 23 checks passed. It failed the bench, gatesim,
coverage and mutants on release 1.2's bench, whose ``config`` run sends a
bare 0x88A8 as a header fault and then sees an event (the bench patch now
puts a second tag behind it), the frozen layer M1 (above) and the record,
which had no row. The first whole run of the top's ECO configuration failed
frozen (its start was its final DEF itself, so the top now keeps a copy of
release 1.2's DEF as its own) and levels, besides the same bench checks, and
passed slack, IR drop, DRC and LVS with the changed partition inside.

Sign-off
--------

With the bench patch in the design lists and M1 off the held layers, the
partition's configuration gave, in a whole run with ``--record``::

    PASS  frozen       9 of 9 items passed, 36 s
    PASS  slack        36 of 36 items passed, 40 s
    PASS  equiv        5 of 5 items passed, 56 s
    PASS  bench        16 of 16 items passed, 584 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS cnla_port_service_tag: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

Its frozen figures are 0 cells added, removed, resized or moved and 30 nets
rerouted, the patch's own. Against release 1.2's row of ``runs/signoff.csv``
the wire length rose from 52,288.9 um to 52,779.8 um and the power from
1.2928 mW to 1.2987 mW; setup (+43.2 ps), hold (+8.7 ps) and cell area
(1,902.3 um²) are unchanged.

The top's configuration, with the ECO top's DEF written by the layout tool
and the partition's report of that run, gave in a whole run with
``--record``::

    PASS  frozen       7 of 7 items passed, 199 s
    PASS  slack        42 of 42 items passed, 178 s
    PASS  power        11 of 11 items passed, 619 s
    PASS  drc          3 of 3 items passed, 1088 s
    PASS  levels       1 of 1 items passed
    SIGNOFF PASS cnla_top_service_tag: 30 passed; not applicable: antenna, rebuilt, faults, record

Its recorded figures equal release 1.2's top row but for power, 93.95 mW
against 93.91 mW, since each copy counts the changed partition's power: setup +9.9 ps, hold
+10.0 ps, 28,904 cells synthesized. An earlier top run failed power and IR
drop, because it started while the partition's run was still writing the
report that both read; the runs are now made one after the other.

Project checks
--------------

On those two runs' outputs, ``make checks-eco`` passed every target check:
flat timing of both levels in both modes at SS, TT and FF (functional setup
+9.9 ps at SS, hold +8.6 ps at FF in both modes), ``core_clk`` 509.4 ps of
insertion and 45.9 ps of skew, ``rx_clkN`` at most 253.0 ps and 13.5 ps, the
partition's views against flat timing at every corner, and the spare check
with the used list (10 passed). ``make checks-spares-eco-fail`` saw that
check fail when the list lacks ``spare_6_nand2``. ``make scan-sim-eco``
shifted 4 of 4 chains of the changed partition and 36 of 36 of the top
around it, and ``make sim-4state-eco`` ended with 563 probes and 0 unknown.
``make views-eco`` and ``make views-check-eco`` wrote release 1.3's views and
found them consistent (24 and 27 checks passed).

From a fresh clone of commit 5efb0be with an empty ``build/``, ``make
gds-port-eco eco-layers`` rebuilt release 1.2's partition and the change in
about ten minutes, and release 1.2's final DEF, the ECO's final DEF, netlist
and used-spare list and the layer table came out byte for byte as in the
working build.

The release run of 1.3 then built both releases from a fresh clone with an
empty ``build/`` and signed off all four configurations in one piece, with
the figures above (run record Release 1.3).
