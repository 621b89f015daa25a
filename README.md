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

**Status: not signed off.** Release 1.0 (commit e1b3d48, run record
`release_1_0`) rebuilt both levels to GDS from a fresh clone with an empty
`build/` and ran sign-off with the release bars on each. Both levels give
SIGNOFF PASS. Two of the project's own checks stay open, so the design is not
signed off: the top's utilisation reads 44.9% against 46% within a point, and
flat timing of both levels misses scan-mode hold at FF by 4.8 ps on three
paths from one partition into the arbiter. Both stand in `signoff/pending`
with their causes, and the section Release gives the detail.

**RTL freeze:** commit 7d7096a. The scrubber was changed after freeze (commit
aebc14c) for the open throughput goal and review findings SC1 to SC7, and it
takes no event slot. The outline is derived in the specification, section
Floorplan.

## Targets

Figures come from the release run of commit e1b3d48 (run record
`release_1_0`, `runs/signoff.csv`) unless a row names another run. Slack is
at SS, 0.63 V, 100 C with 5% derates and the specification's uncertainty, and
hold is the worst of SS and FF in both modes.

| Target | Specification | Measured | Run |
|---|---|---|---|
| `core_clk` setup, top | 0.8889 ns | +3.1 ps | release_1_0 |
| Setup, partition | 0.8889 / 1.2798 ns | +43.6 ps | release_1_0 |
| Hold, top / partition | slack >= 0 | +2.8 ps / +8.3 ps | release_1_0 |
| Flat timing of both levels | slack >= 0 | functional mode passes at SS, TT and FF; scan mode passes at SS and TT, hold -4.8 ps at FF (open) | release_1_0 |
| Throughput | 2.0 core cycles per event at most | 2.0 with keys over all sets and in a few sets, 2.00025 with all flows in one physical way | release_1_0 |
| Deskew of one packet on eight ports | 3 counts at most | 2 | release_1_0 |
| Partition size | about 22,000 cells (limit 44,000) | 7,666 synthesized, 10,133 placed | release_1_0 |
| Top's own size | about 17,000 cells (limit 34,000) | 28,904 synthesized, 56,645 placed | release_1_0 |
| Whole design, placed | about 193,000 cells | 137,709 by sign-off's count (8 x 10,133 + 56,645); 152,991 standard cells with taps, fillers aside | release_1_0 |
| Outline (locked goals) | 3,580 um² partition, 86,400 um² top | 3,552 um² (60.912 x 58.32 um), 86,295 um² (293.76 x 293.76 um) | release_1_0 |
| Utilisation | 58% partition, 46% top, within a point | 57.9%, 44.9% (open) | release_1_0 |
| Channels between partitions | 12 um at most | 9.94 um | release_1_0 |
| Insertion delay | 350 ps partition, 595 ps `core_clk` | 254.0 ps `rx_clkN` from the top's port; 564.1 ps `core_clk` from the top's port, both at SS | release_1_0 |
| Clock skew | 80 ps per partition domain, 100 ps `core_clk` | 13.7 ps `rx_clkN`; 54.7 ps `core_clk` over both levels, both at SS | release_1_0 |
| Port registers near the mean clock arrival | 5% of the period (sign-off) | 21.6 ps `core_clk` at SS | release_1_0 |
| Routing layers | M1-M5 partition, M7 top, power M8-M9 | held by the flow and sign-off | release_1_0 |
| SLVT share | 32% of cells at most | 0.0% partition, 10.3% top, 4.5% whole | release_1_0 |
| Static IR drop | 1% partition, 2% top | 0.15% partition, 1.33% top (SRAMs at about 3.2 mW each, an estimate) | release_1_0 |
| Gray bus delay and skew | 800 ps, 150 ps | time count 192.1 ps / 43.4 ps at SS, worst partition | release_1_0 |
| Time count spread | 250 ps | 38.9 ps | release_1_0 |
| Scan shift, 36 chains | every pattern intact | 36 of 36 (routed top), 4 of 4 (partition) | release_1_0 |
| Four-state reset run | no control output unknown | 563 probes, 0 unknown | release_1_0 |
| Mutants | 85% of 30, 70% of 20 | top 30 of 30 and 18 of 20, partition 30 of 30 and 20 of 20 | release_1_0 |
| DRC, LVS | no error beyond a stock block's | both levels clean | release_1_0 |
| Sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS at both levels, with the release bars | release_1_0 |

The first estimate of 193,000 placed cells was corrected to the design as
built (the specification's table of levels), not
met by padding. The partition is far below its estimate of 22,000 cells at the
largest buffer depth that the specification accepts (16), and the top's own
logic is above its estimate. Neither was padded or cut.

## Release

Release 1.0 is commit e1b3d48. `make signoff SIGNOFF_RUN_ARGS=--release` ran
once in one piece from a fresh clone with an empty `build/`: it built both
levels from the RTL to GDS, ECO stages included, ran sign-off with the
release bars on each, and then the project's checks, the hand-off views, the
scan shift, the four-state run and the long scrub runs.

Signed off by the sign-off command: `cnla_port` and `cnla_top`, each SIGNOFF
PASS with the release bars, at SS, TT and FF in both modes, with the goals on
throughput, deskew and the outline met.

Open, and the reason that the design is not signed off:

- The top's utilisation is 44.9% of the die less the partitions, against 46%
  within a point. The outline was sized with the 54% growth of an earlier
  layout, and the final cells grew 46.3%. An outline sized from 46.3% read
  46.1% but missed functional setup by 4.5 ps and scan-mode output hold by
  18.6 ps in sign-off, so the release keeps the larger outline.
- Flat timing of both levels misses scan-mode hold at FF by 4.8 ps on three
  paths from the elastic buffer of `u_port2` into the arbiter. Aiming the
  port registers in the clock tree, which closed the port skew, moved the
  top's registers about 55 ps later in scan mode too. A second delay cell on
  each partition's `scan_clk` pin fixed the cause but cost 3.9 ps of
  functional setup on `evt_valid` into the arbiter.
- Known weaknesses: two mutants of the top's draw survive (92 and 108 in the
  scrub step, reasons in the verification plan), the top-level testbench
  lacks the specification's cases TB14 and TB15, and the scan-mode minimum of
  120 ps on the partitions' outputs corrects the partitions' functional views
  rather than timing them on `scan_clk`.

The hand-off set is in `build/handoff` after `make views`: for each level the
GDS merged with the cells, the LEF abstract, Liberty at SS, TT and FF, the
netlist with its scan chains, SPEF, the SDC of each mode with the clock
latencies to balance, and the chain list. The integration notes describe
each view.

## Using the repository

You need the machine's `signoff` command (the project's sign-off), the
synthesis, layout, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst), OpenROAD and KLayout for pictures and the
GDS merge, Verilator, and `rumur` for the protocol models (`apt-get install
rumur`). `build/` holds every result and may be a link to a cache folder.

| Command | What it does |
|---|---|
| `make test` | the landing checks that CI runs: the testbench, its mutants and coverage through sign-off, both unit benches, the partition through placement and the proof of its placed netlist against the RTL, the early sign-off of both placed levels and the floorplan checks |
| `make sim` | every run of the top-level testbench in Verilator |
| `make unit-port`, `make unit-top` | the unit benches of the partition and of the top's update pipeline |
| `make model` | the Murphi models of the flow-table rules (outside CI) |
| `make synth-port`, `make synth-top` | synthesis of each level |
| `make flow-port`, `make gds-port` | the partition through placement, then to a routed database and GDS |
| `make flow-top`, `make gds-top` | the top through placement, then to a routed database and GDS |
| `make equiv-port`, `make equiv-top` | proofs of each level's synthesized netlist against its RTL |
| `make views` | the hand-off views of both levels in `build/handoff`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC |
| `make checks` | the project's own target checks on both levels' sign-off outputs, flat timing of both levels included |
| `make scan-sim`, `make sim-4state` | a scan shift through every chain of both routed netlists, and the four-state reset run |
| `make signoff` | both levels to GDS, a whole sign-off run of each (`SIGNOFF_RUN_ARGS=--release` for the release bars), then the checks, the hand-off views, the scan shift, the four-state run and the long scrub runs |
| `make bumps` | the bump feed points of the final top, written into the sign-off configuration |
| `make pictures` | the README's picture, scaled from the flow's own |

Each stage is redone only when the content of its inputs changes, so one
`make` command rebuilds every result from the committed files.

## Contents

| Folder | Holds |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers, `port/` the partition, `top/` the top |
| `tb/`, `tests/` | the top-level testbench and its reference model, unit benches |
| `model/` | Murphi models of the flow-table rules |
| `constraints/` | SDC of each level in functional and scan mode |
| `flow/` | the layout flow: a Tcl library and the stage scripts of each level |
| `tools/` | tool commands, the synthesis script and the equivalence job |
| `scripts/` | the project's own checks: floorplan and scan targets, flat timing, clock and Gray-bus targets, utilisation, chains, bump points |
| `signoff/`, `designs/` | sign-off configuration and the specification's limits |
| `doc/` | specification, interface, integration notes, review table, verification plan |
| `runs/` | the run table and a record of each run that decided something |
