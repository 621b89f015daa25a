# Hummingbird-CNLA

The congestion notification loop analyzer (CNLA) watches the RoCEv2 traffic of
eight 200GbE ports of a fabric monitor ASIC. It pairs each congestion
notification packet (CNP) with the CE-marked data that caused it, measures how
long the sender took to cut its rate, and keeps histograms of both latencies.
The block is built in ASAP7 as a port partition (`cnla_port`), hardened once and
placed eight times on its own 781.25 MHz receive clock, and a top (`cnla_top`)
on a 1.125 GHz core clock that holds the flow table, the histograms, 18 SRAMs
and a 512-bit feed-through bus of the neighbouring block.

![The routed top: four partitions on each long edge, the SRAM band across the
spine](doc/pictures/cnla_top_routed.png)

**Status: release 1.3 (commit 2439d5b) is signed off. The main line is
release 1.4, a power recovery with a 20-bit drop count, not yet released.
`make signoff SIGNOFF_RUN_ARGS=--release` from a fresh clone of commit
c03be45 gave SIGNOFF PASS in all three of its configurations with the
release bars (run record `drop_count_stall`).** Release 1.3's
`make signoff SIGNOFF_RUN_ARGS=--release` ran in one piece from a fresh clone
of its commit and gave SIGNOFF PASS in all four of its configurations with the
release bars (run record `release_1_3`). Release 1.3 takes an 802.1ad service
tag (0x88A8) as one tag, made as a metal-only ECO of release 1.2's final
partition (run record `service_tag_eco`).

Release 1.4 keeps release 1.3's outline, pins and partition places, and its
function but for the drop count, which grows from 16 to 20 bits so that a
stall of the export within the interface's limits loses no count. It cuts
the top's power on the workload from 93.95 mW to at most 80 mW. The
service-tag change now stands in the parser's RTL, the model and the
testbench, so the main line builds release 1.3's function from the RTL, and
the ECO's configurations, flow and patches are kept at release 1.3's commit.
Where the power goes before any change is in the run record
`power_recovery_before`.

**RTL freeze:** commit 7d7096a. The scrubber was changed after freeze (commit
aebc14c) for the open throughput goal and review findings SC1 to SC7, and it
takes no event slot. The outline is derived in the specification, section
Floorplan.

## Targets

Figures come from the main line of release 1.4 with the 20-bit drop count
(run record `drop_count_stall`): its sign-off runs of `cnla_port`,
`cnla_top` and `cnla_top_ir`, whose main figures are those of
`runs/signoff.csv`, and the project's checks on the same layouts. Rows that
this change leaves alone name the run of their figure.
Slack is at SS, 0.63 V, 100 C with 5% derates and the specification's
uncertainty, and hold is the worst of SS and FF in both modes.

| Target | Specification | Measured | Run |
|---|---|---|---|
| `core_clk` setup, top | 0.8889 ns | +11.9 ps | drop_count_stall |
| Setup, partition | 0.8889 / 1.2798 ns | +46.2 ps | drop_count_stall |
| Hold, top / partition | slack >= 0 | +9.9 ps / +8.7 ps | drop_count_stall |
| Flat timing of both levels | slack >= 0 | passes in both modes at SS, TT and FF: functional setup +12.5 ps at SS, hold +8.7 ps at FF in both modes | drop_count_stall |
| Throughput | 2.0 core cycles per event at most | 2.0 with keys over all sets and in a few sets, 2.0002 with all flows in one physical way | drop_count_stall |
| Deskew of one packet on eight ports | 3 counts at most | 2 in the sign-off bench of both levels, on the RTL and the synthesized and final netlists, also with a service-tagged packet | drop_count_stall |
| Partition size | about 22,000 cells (limit 44,000) | 7,820 synthesized, 10,042 placed (104 spares) | drop_count_stall |
| Top's own size | about 17,000 cells (limit 34,000) | 28,880 synthesized, 56,605 placed (585 spares) | drop_count_stall |
| Whole design, placed | about 193,000 cells | 136,941 (8 x 10,042 + 56,605), taps, fillers and decap cells aside | drop_count_stall |
| Outline (locked goals) | 3,580 um² partition, 86,400 um² top | 3,552 um² (60.912 x 58.32 um), 85,026 um² (293.76 x 289.44 um) | drop_count_stall |
| Utilisation | 58% partition, 46% top, within a point | 58.6%, 46.1%, spares counted and decap cells not | drop_count_stall |
| Channels between partitions | 12 um at most | 9.94 um | release_1_2 |
| Insertion delay | 350 ps partition, 595 ps `core_clk` | 258.3 ps `rx_clkN` from the top's port (worst of eight); 560.0 ps `core_clk` from the top's port, both at SS | drop_count_stall |
| Clock skew | 80 ps per partition domain, 100 ps `core_clk` | 18.6 ps `rx_clkN`; 74.2 ps `core_clk` over both levels with the SRAM clock pins, both at SS | drop_count_stall |
| Port registers near the mean clock arrival | 5% of the period (sign-off) | 24.8 ps `core_clk` at SS | drop_count_stall |
| Routing layers | M1-M5 partition, M7 top, power M8-M9 | held by the flow and sign-off | release_1_3 |
| SLVT share | 32% of cells at most | 0.0% partition, 16.0% top, 7.1% whole | drop_count_stall |
| Static IR drop | 1% partition, 2% top | 0.14% partition; top 1.24% VDD and 1.60% VSS with the SRAMs' view, 1.35% and 1.61% with every SRAM 1.5 mW higher (`cnla_top_ir`) | drop_count_stall |
| Gray bus delay and skew | 800 ps, 150 ps | time count 210.5 ps / 65.9 ps at SS, worst partition | drop_count_stall |
| Time count spread | 250 ps | 62.5 ps at SS | drop_count_stall |
| Scan shift, 36 chains | every pattern intact | 36 of 36 (routed top), 4 of 4 (partition) | drop_count_stall |
| Four-state reset run | no control output unknown | 563 probes of 6,925 bits, 0 unknown | locked_drop_count |
| Mutants | 85% of 30, 70% of 20 | top 29 of 30 and 18 of 20, partition 30 of 30 and 20 of 20 | drop_count_stall |
| DRC, LVS | no error beyond a stock block's | both levels clean | drop_count_stall |
| Spare islands | about 1% of placed cells, every row point within 20 um (partition) and 30 um (top) | 8 islands, 104 cells (1.04%), 15.96 um; 45 islands, 585 cells (1.03%), 28.89 um | drop_count_stall |
| Decoupling | the rising edge with every clock gate open (derived in the specification) | 9.0 pF placed in the partition against 94.2 pF asked for (`signoff/pending`); 157.3 pF at the top, as asked for; dynamic drop is not judged | drop_count_stall |
| Top power on the workload (release 1.4 goal) | 80 mW at most | 63.119 mW (93.95 mW in release 1.3); estimates (typical-only SRAM view) | drop_count_stall |
| Partition power on the workload (release 1.4 goal) | 1.312 mW at most | 1.2679 mW (1.2987 mW in release 1.3) | drop_count_stall |
| Sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS of `cnla_port`, `cnla_top` and `cnla_top_ir` | drop_count_stall |
| Drop count through a stall within the interface | every drop counted | 65,635 of 65,635 drops carried and totalled in `make sim-drop-stall`; the 20-bit count saturates at 1,048,575, above the 366,629 of the longest stall | drop_count_stall |
| Service-tag change (release 1.3) | metal-only, no cell added or removed | 0 cells added, removed or moved, 13 spares used, 30 nets rerouted; masks V1, M2, V2 and M3 change | release_1_3 |

The first estimate of 193,000 placed cells was corrected to the design as
built (the specification's table of levels), not
met by padding. The partition is far below its estimate of 22,000 cells at the
largest buffer depth that the specification accepts (16), and the top's own
logic is above its estimate. Neither was padded or cut.

## Release

### Release 1.4, in progress

What the main line changes over 1.3:

- The drop count that an event carries is 20 bits, in event bits [79:64]
  and [107:104], and saturates at 1,048,575. The longest stall of the export
  that the interface allows makes a busy port drop up to 366,629 events
  (specification, section Drop count), which the former 16 bits cut at
  65,535 with nothing to show it. The partition's buffer entries hold all
  112 bits of the event word, and the top's drop totals add the whole count.
  The partition's unit bench, the top's core bench and `make sim-drop-stall`
  carry counts above 65,535 and fail on release 1.3's RTL.
- The top's `[[retimed]]` entry names the eleven histogram registers that
  synthesis re-encodes, in place of the whole histogram, and `make signoff`
  proves the synthesized top equal to the RTL (`make equiv-top`).
- The service-tag rule stands in the parser's RTL (`rtl/port/port_parser.sv`),
  in the reference model and in the testbench. Both designs' benches run the
  service-tag cases and the deskew run with a tagged packet, 12 runs in all.
  The partition's unit bench takes 0x88A8 as a tag. The ECO's
  configurations, flow, patches and make targets are gone from the main
  line.
- Each SRAM wrapper gates its macro's clock by the chip enable, with
  `scan_en` as test enable (specification, section Memories and wrappers).
  Two faults of the top's configuration drop the sweep and the scrub step
  from one SRAM's enable. The bench catches the first, and the update
  pipeline's unit bench the second, which no run of the locked bench
  reaches (verification plan, section Lost SRAM accesses).
- Six more register groups load behind clock gates: five in the scrub step
  (113 bits) and the partition's drop count (20 bits).
- The flow hangs each SRAM's clock gate on the tree beside its SRAM, sized up
  to an ICGx4 and aimed 20 ps ahead of the registers' mean at SS, and orders
  the scan chains by clock leaf once the tree stands (all four of the top's,
  and chains 0, 1 and 3 of the partition's). At the tree stage this took the
  top's hold pads from 4,886 to 1,412 and the partition's from 1,434 to
  1,181 (run record `power_recovery_layout`).
- The partition's die stays at release 1.2's 60.912 x 58.320 um, which the
  top's floorplan and the pins rest on, rather than following the
  synthesized area, which the wider buffer entries would take over the
  3,580 um² goal (specification, section Partition area).
- The top has a power goal of 80 mW and the partition one of 1.312 mW. A
  second top configuration, `cnla_top_ir`, signs off the same layout with
  1.5 mW added to every SRAM, for the IR drop.
- `make views` also holds every value of the hand-off Liberty to views
  written afresh from the final layout, within 1% or 0.5 ps, and
  `make views-check-fail` shows it failing on one changed arc.
- The decap budget is derived from the rising edge on which every clock
  gate opens (`make decap-budget-port`, `make decap-budget-top`). The top's
  157.3 pF is placed. The partition needs 94.2 pF beyond its quiet
  capacitance, and its rows hold 9.1 pF, of which the flow places 9.0 pF.
  `signoff/pending` lists the shortfall.
- `make power-table` gives each level's power by group, cell class and cause
  from a build's sign-off results (run record `power_recovery_before`).

Release 1.4 has not been released. `make signoff SIGNOFF_RUN_ARGS=--release`
ran once in one piece from a fresh clone of commit c03be45 with an empty
`build/`. It built both levels from the RTL to GDS, byte for byte as the
working build before it, and `cnla_port`, `cnla_top` and `cnla_top_ir` each
gave SIGNOFF PASS with the release bars, their figures matching
`runs/signoff.csv` (run record `drop_count_stall`). The top draws 63.119 mW
on the workload (goal 80 mW), with setup +11.9 ps and hold +9.9 ps, and the
partition 1.2679 mW (goal 1.312 mW), with setup +46.2 ps and hold +8.7 ps.
The run then proved the synthesized top equal to its RTL and ran the
project's checks, which passed but for the views' comparison with flat
timing (below), so the run ended with make's error status. The locked
testbench has since taken the 20-bit drop count into its reference model,
scoreboard and four-state probes, so at commit c03be45 the lock check fails
on those three files. The main line carries them, and its lock check, the
bench of every configuration and the four-state run pass (run record
`locked_drop_count`).

Open in release 1.4:

- The partition's timing views are more pessimistic than flat timing by up
  to 7.8 ps, over the check's tolerance of 6 ps, at `evt_pop`, `mac_tvalid`
  and `mac_tready` (`signoff/pending`, row `checks-view`).
- The partition's decap is 9.0 pF against 94.2 pF that the rising edge with
  every gate open asks for (`signoff/pending`, row `decap-port`).
- The top mutant 29, port 5's drop-total update inverted, survives the
  locked bench, with its 20-bit drop count too (run record
  `locked_drop_count`). The core bench and `make sim-drop-stall` catch it.
- The locked bench does not catch a scrub step lost from an SRAM's enable.
  The update pipeline's unit bench and the long scrub run do, and the fault
  `sram_step_lost` uses the unit bench.
- The partition's chain 2 keeps its stitched order, so about 250 hold pads
  (about 20 um²) that ordering it would remove stay, for a later area
  recovery with a smaller outline.
- The histogram's read-out bins (56 bits), the top registers' settings
  (32 bits) and the read-out sequencer's bins (16 bits) still load on the
  free-running clock.
- `make sim` lists ten of the twelve bench runs that the designs hold, and
  leaves out the two service-tag runs, which the sign-off's bench runs.

### Rebuilding releases 1.2 and 1.3

Each release is rebuilt from its own commit, in a clone of its own with an
empty `build/`:

    git clone REPOSITORY cnla-1.3
    cd cnla-1.3
    git checkout 2439d5b
    make signoff SIGNOFF_RUN_ARGS=--release

At commit 2439d5b this builds release 1.2's two levels to GDS, makes the
service-tag change on release 1.2's final partition, signs off all four
configurations and runs the project's checks of both releases, as in the run
record `release_1_3`. Check out edc1450 in place of 2439d5b for hand-off
views whose top Liberty is written around the changed partition (Release 1.3,
below); every other file is as at 2439d5b. For release 1.2 alone, check out
89c28af. The
sign-off's lock check now compares the testbench too, which holds release
1.3's service-tag cases and the 20-bit drop count, so at either commit that
one check fails on `tb/cnla_frame_pkg.sv`, `tb/cnla_model_pkg.sv`,
`tb/cnla_scoreboard_pkg.sv`, `tb/cnla_tb.sv` and `tb/cnla_xcheck.sv`. The
layouts, views and every other check are rebuilt as they were.

### Release 1.3

Release 1.3 is commit 2439d5b. `make signoff SIGNOFF_RUN_ARGS=--release` ran
once in one piece from a fresh clone with an empty `build/`, in 3 hours 30
minutes. It built release 1.2's two levels to GDS, made the service-tag change
on release 1.2's final partition, merged the changed partition into the top's
GDS, ran sign-off with the release bars on all four configurations, and then
the project's checks of both releases, the hand-off views of both and their
checks, the scan shifts, the four-state runs, the long scrub runs and the
proof of the patched netlist. Every one of them passed (run record
`release_1_3`).

What 1.3 changes over 1.2:

- The parser takes a frame whose Ethertype at bytes 12 and 13 is 0x88A8 (an
  802.1ad service tag) as it takes one with 0x8100, for data frames, CNPs and
  configuration frames (interface, section Headers). Two tags in a row and
  any other tag Ethertype still give no event. Release 1.2 gave no event for
  a service-tagged frame.
- The change is a metal-only ECO of release 1.2's final partition. It ORs a
  0x88A8 compare into the one root of the tag test with 12 AND-capable spare
  gates of islands 4, 5 and 6 and island 5's INVx4, and reroutes 30 nets on M2
  and M3. No cell is added, removed or moved, and the masks to renew are V1,
  M2, V2 and M3 (run record `service_tag_eco`). The top's own layout, netlist
  and clock tree are release 1.2's.
- The model and the testbench carried the service-tag cases as a patch, with
  a deskew run whose packet carries a service tag. Their positive cases
  passed on the patched RTL and failed on release 1.2's (run record
  `eco_service_tag_bench`).

Signed off: `cnla_port_service_tag` and `cnla_top_service_tag`, each SIGNOFF
PASS with the release bars, and release 1.2's `cnla_port` and `cnla_top` again
from the same checkout. Sign-off's frozen check held the partition's base
layers, ports, pins, pin order, outline and the layers V3 to M5, and the top's
netlist, placement, base layers, clock tree, pins, pin order and outline, to
release 1.2's layouts. `signoff/pending` held no row.

Open, besides release 1.2's items below:

- The release run's hand-off of 1.3 carried release 1.2's top Liberty views.
  The top's `macN_tdata` setup arcs at SS are up to 9.1 ps tighter around the
  changed partition. Commit e8ee5eb, after the release commit, writes the
  top's Liberty views again around it. The signed-off layouts and sign-off
  figures do not depend on those views.
- `make sim-4state-tag`, the four-state run of the service-tag bench with the
  probes bound, fails on port 6's opcode register. Its first frame, 64 bytes
  behind two tags, ends before the opcode's beat, so the register keeps its
  start-up value. The frame cannot commit and the next frame reloads the
  register, so no control output sees it (verification plan, section
  Service-tag bench). The row `sim-4state-tag` of `signoff/pending` lists it.

Release 1.2 is commit 89c28af. `make signoff SIGNOFF_RUN_ARGS=--release` ran
once in one piece from a fresh clone with an empty `build/`: it built both
levels from the RTL to GDS, ECO stages included, ran sign-off with the release
bars on each, and then the project's checks, the hand-off views and their
checks, the scan shift, the four-state run and the long scrub runs. Every one
of them passed, and the final DEFs came out byte for byte as in the runs
before it from the same files (run record `release_1_2`).

What 1.2 adds over 1.1 (commit bd9db30):

- Spare cells for metal-only fixes: islands of 13 cells (inverters and
  buffers of two strengths, NAND2, NOR2, AOI22, OAI22, XOR2, a scan flip-flop,
  a clock gate and two tie cells) on a grid, 8 in the partition and 45 in the
  top's spine, with every input tied low and every output open, off the scan
  chains. Each level's spare list is a hand-off view, and `make checks` holds
  the final layouts to the grid, the ties, the open outputs and the sites.
- Decap cells near the clock trees' buffers and, at the top, the feed-through
  stages, the arbiter and the SRAM pins: 6.9 pF in the partition and 88.0 pF
  at the top, derived in the specification, section Spare and decoupling
  cells. No check judges dynamic drop.
- One `scan_clk` delay cell at each partition's pin instead of two, since
  the top's tree came out about 55 ps faster with the spares (run record
  `scan_delay_spares`).
- A count of each level's cells by class from synthesis to the final layout
  (`make cell-growth`, tables in the run record `release_1_2`).

The function, the outline, the pins and the partition views' interface are
those of release 1.1. A later metal-only change starts from the final database
that `make` rebuilds from commit 89c28af (integration notes, section Spare and
decoupling cells).

Signed off: `cnla_port` and `cnla_top`, each SIGNOFF PASS with the release
bars at SS, TT and FF in both modes, with the goals on throughput, deskew and
the outline met. The project's checks pass on the same layouts, and
`signoff/pending` holds no row. The deskew test gave stamps at most 2 counts
apart in every run.

Open, with its figure and cause:

- Two mutants of the top's draw survive (92 and 108 in the scrub step, 18 of
  20 control mutants caught against a bar of 14). Each acts only on an entry
  idle for 2^23 counts, which the sign-off's short bench runs cannot reach.
  The long run `scrub` catches mutant 92, and no test within the interface
  reaches mutant 108 (verification plan, section Coverage and mutants).
- The scan-mode minimum of 120 ps on the partitions' outputs corrects the
  partitions' functional views rather than timing them on `scan_clk`. The
  layout constraints ask 80 ps less of that minimum, because the router's
  timing reads the reference register's late clock arrival where sign-off
  reads its early one.
- The SRAMs have a typical view only, so the paths through them, their power
  (about 3.2 mW each) and the IR drop are estimates.
- The decoupling rests on the specification's derivation alone, because no
  check judges dynamic drop. The top's spare grid leaves 1.1 um of its 30 um
  bound, at the spine's west edge beside the band.

The testbench carries the scrub cases TB14 and TB15, which were added after
release 1.1 with the RTL unchanged (verification plan, section Cases from the
model check).

Hand-off: `make views` writes `build/handoff`, with a folder for each level
that holds the GDS merged with the cells and SRAMs, the LEF abstract, Liberty
at SS, TT and FF, the signed-off netlist with its scan chains, SPEF, the SDC
of each mode with the clock latencies to balance, the chain list and the
spare cell list, beside a README and SHA256SUMS. The integration notes
describe each view.

Release 1.1 (commit bd9db30, run record `release_1_1`) and release 1.0
(commit e1b3d48, run record `release_1_0`) gave SIGNOFF PASS at both levels
without spare or decap cells. Release 1.0 left the top's utilisation (44.9%)
and flat scan-mode hold at FF (-4.8 ps) open.

## Using the repository

You need the machine's `signoff` command (the project's sign-off), the
synthesis, layout, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst), OpenROAD and KLayout for pictures and the
GDS merge, Verilator, and `rumur` for the protocol models (`apt-get install
rumur`). `build/` holds every result and may be a link to a cache folder.

| Command | What it does |
|---|---|
| `make test` | the landing checks that CI runs: the testbench, its mutants and coverage through sign-off, both unit benches, the long-stall run, the partition through placement and the proof of its placed netlist against the RTL, the early sign-off of both placed levels and the floorplan checks |
| `make sim` | ten of the top-level testbench's twelve runs in Verilator, all but the two service-tag runs |
| `make unit-port`, `make unit-top` | the unit benches of the partition and of the top's update pipeline |
| `make model` | the Murphi models of the flow-table rules (outside CI) |
| `make synth-port`, `make synth-top` | synthesis of each level |
| `make flow-port`, `make gds-port` | the partition through placement, then to a routed database and GDS |
| `make flow-top`, `make gds-top` | the top through placement, then to a routed database and GDS |
| `make equiv-port`, `make equiv-top` | proofs of each level's synthesized netlist against its RTL |
| `make views` | the hand-off views of both levels in `build/handoff`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC |
| `make views-check-fail` | the Liberty value comparison on a copy of the top's SS view with one setup entry moved by 5 ps, which must fail it |
| `make checks` | the project's own target checks on both levels' sign-off outputs, flat timing of both levels and the spare islands included |
| `make checks-spares-fail` | the spare check on changed copies of the partition's final DEF and netlist, each of which must fail it |
| `make cell-growth` | each level's placed cells by class at every stage from synthesis, in `build/checks` |
| `make scan-sim`, `make sim-4state` | a scan shift through every chain of both routed netlists, and the four-state reset run |
| `make sim-4state-tag` | the service-tag run with the four-state probes, which fails on port 6's opcode register (listed in `signoff/pending`) |
| `make sim-scrub`, `make sim-deskew` | the long scrub runs, and the deskew test over 20 seeds |
| `make sim-drop-stall` | a directed top-level run in which one port drops 65,635 events under a long export stall, then carries and totals the count (`DROP_STALL_PORT`, 3 by default) |
| `make signoff` | both levels to GDS, a whole sign-off run of every configuration (`SIGNOFF_RUN_ARGS=--release` for the release bars), then the project's checks, the top's equivalence proof against its RTL, the hand-off views, the scan shift, the four-state run, the long-stall run and the long scrub runs |
| `make power-table` | each level's power by group, cell class and cause from a build's sign-off results, with the SRAM accesses of the workload by kind, in `build/power` |
| `make decap-budget-port`, `make decap-budget-top` | each level's decoupling budget for the rising edge on which every clock gate opens, from the clocked cells' Liberty rise energy and its tree stage or final database (`DECAP_STAGE`, `DECAP_BUILD`), in `build/decap`; `make decap-budget-fail-check` shows that it stops on bad inputs |
| `make bumps` | the bump feed points of the final top, written into the sign-off configuration |
| `make pictures` | the README's picture, scaled from the flow's own |

Each stage is redone only when the content of its inputs changes, so one
`make` command rebuilds every result from the committed files.

## Contents

| Folder | Holds |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers, `port/` the partition, `top/` the top |
| `tb/`, `tests/` | the top-level testbench and its reference model, unit benches, the SRAM access counters of the power tables |
| `model/` | Murphi models of the flow-table rules |
| `constraints/` | SDC of each level in functional and scan mode |
| `flow/` | the layout flow: a Tcl library and the stage scripts of each level |
| `tools/` | tool commands, the synthesis script and the equivalence job |
| `scripts/` | the project's own checks: floorplan and scan targets, flat timing, clock and Gray-bus targets, utilisation, chains, bump points |
| `signoff/`, `designs/` | sign-off configuration and the specification's limits |
| `doc/` | specification, interface, integration notes, review table, verification plan |
| `runs/` | the run table and a record of each run that decided something |
