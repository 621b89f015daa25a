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

**Status: not signed off.** Both levels are routed to GDS at the outlines of
the locked goals (partition 60.912 x 58.32 um, 3,552 um²; top 293.76 x
293.76 um, 86,295 um²), with an ECO stage on each routed database. On the
final layouts the partition's whole sign-off run gives SIGNOFF PASS. The top's
whole run passes every check and goal, the throughput of 2.0 core cycles per
event included, but one: `core_clk` port skew at the feed-through's first
stage, 47.8 ps against 44.4 ps. That run also failed on a scan-output bound
pattern that matched no port, which is mended but not yet run again. The
project's flat timing passes in both modes at SS, TT and FF, the scan shift
passes through all 36 chains, and the four-state run passes. The top's routed
utilisation is 45.0% against 46% within a point. Open items stand in
`signoff/pending` with their figures and causes, and the run records are in
`runs/` (`layout_outline_mac_edge`).

**RTL freeze:** commit 7d7096a. The scrubber was changed after freeze (commit
aebc14c) for the open throughput goal and review findings SC1 to SC7; it now
takes no event slot. The outline is derived in the specification, section
Floorplan.

## Targets

The table below still gives the figures of the layouts of commit 107be32 unless
a row says otherwise; the final layouts' figures are in the status above,
`runs/signoff.csv` and `runs/layout_outline_mac_edge.rst`. Run records are in `runs/`, and the sign-off figures in
`runs/signoff.csv`. Slack is at SS, 0.63 V, 100 C with 5% derates and the
specification's uncertainty, and hold is at FF.

| Target | Specification | Measured | Run |
|---|---|---|---|
| `core_clk` setup, top | 0.8889 ns | -2.3 ps at SS (one `mac_tready` output), +131.4 ps TT, +195.7 ps FF | signoff_final |
| Setup, partition | 0.8889 / 1.2798 ns | +48.0 ps | signoff_final |
| Hold, top / partition | slack >= 0 | +9.8 ps / +4.7 ps at FF, both modes | signoff_final |
| Flat timing of both levels | slack >= 0 | hold +4.7 ps; setup -53.9 ps at `mac1_tready`, `core_clk` +4.6 ps | checks_final |
| Throughput | 2.0 core cycles per event at most | 2.0 (keys over all sets and in a few sets), 2.00025 with all flows in one physical way, final layouts | runs/signoff.csv |
| Deskew of one packet on eight ports | 3 counts at most | 2 | signoff_final |
| Partition size | about 22,000 cells (limit 44,000) | 7,668 synthesized, 10,576 routed | signoff_final |
| Top's own size | about 17,000 cells (limit 34,000) | 26,878 synthesized | signoff_final |
| Utilisation | 58% partition, 46% top | 57.9%, 45.0% routed, final layouts | layout_outline_mac_edge |
| Channels between partitions | 12 um at most | 9.94 um | route_top_first |
| Feed-through crossing | under 60% of tracks | 29% at placement | final layout of 107be32, `build/cnla_top/logs/3_place.log` |
| Insertion delay | 350 ps partition, 595 ps `core_clk` | 238.3 ps `rx_clk` in the partition; 486.3 ps `core_clk` flat from the top's port | checks_final |
| Clock skew | 80 ps per partition domain, 100 ps `core_clk` | 16.3 ps `rx_clk`; 53.4 ps `core_clk` over both levels, SRAMs included | checks_final |
| Routing layers | M1-M5 partition, M7 top, power M8-M9 | held by the flow and sign-off | signoff_final |
| SLVT share | 32% of cells at most | 0.1% partition, 9.0% top, 4.1% whole | checks_final |
| Static IR drop | 1% partition, 2% top | 0.14% partition, 1.44% top (SRAMs at 3.2 mW each, an estimate) | signoff_final |
| Gray bus delay and skew | 800 ps, 150 ps | time count 199.1 / 45.7 ps, pointers 239.2 / 11.0 ps | checks_final |
| Time count spread | 250 ps | 63.7 ps | checks_final |
| Scan shift, 36 chains | every pattern intact | 36 of 36 (routed top), 4 of 4 (partition) | scan_shift_first |
| Four-state reset run | no control output unknown | passes | scan_shift_first |
| DRC, LVS | no error beyond a stock block's | both levels clean | signoff_final |
| Sign-off | SIGNOFF PASS at both levels | partition: SIGNOFF PASS; top: SIGNOFF FAIL on one slack item and the first record | signoff_final |

The partition is far below its estimate of 22,000 cells at the largest buffer
depth that the specification accepts (16), and the top's own logic is above
its estimate. Neither was padded or cut.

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
| `make signoff` | both levels to GDS, a whole sign-off run of each, then the checks, the scan shift and the four-state run |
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
