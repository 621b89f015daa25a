# Hummingbird-CNLA

The congestion notification loop analyzer (CNLA) watches the RoCEv2 traffic of
eight 200GbE ports of a fabric monitor ASIC. It pairs each congestion
notification packet (CNP) with the CE-marked data that caused it, measures how
long the sender took to cut its rate, and keeps histograms of both latencies.
The block is built in ASAP7 as a port partition (`cnla_port`), hardened once and
placed eight times on its own 781.25 MHz receive clock, and a top (`cnla_top`)
on a 1.125 GHz core clock that holds the flow table, the histograms, 18 SRAMs
and a 512-bit feed-through bus of the neighbouring block.

![The top after placement: four partitions on each long edge, the SRAM band in
the spine](doc/pictures/cnla_top_placed.png)

**Status: not signed off.** Both levels are placed on the designed floorplan at
the real clocks. The partition is routed to GDS and its whole sign-off run
gives SIGNOFF PASS. The top's clock tree and routing, its sign-off run and the
project's own target scripts (flat timing, Gray-bus skew, scan shift) are the
next work. Open items stand in `signoff/pending`.

## Targets

Each figure names the run that gave it. Run records are in `runs/`, and the
sign-off figures of the partition are in `runs/signoff.csv`. Slack is at SS,
0.63 V, 100 C with 5% derates and the specification's uncertainty, and hold is
at FF.

| Target | Specification | Measured | Run |
|---|---|---|---|
| `core_clk` setup, top | 0.8889 ns | +51.4 ps after placement repair | place_top_repository |
| `core_clk` / `rx_clk` setup, partition | 0.8889 / 1.2798 ns | +111.2 / +213.8 ps routed | route_port_scan_hold |
| Hold, partition, functional / scan mode | slack >= 0 | +7.0 / +5.4 ps, scan +2.3 ps routed | route_port_scan_hold |
| Hold, top | slack >= 0 | not built yet | |
| Throughput | 2.0 core cycles per event at most | 2.0002, open: the scrubber's slot | bench_first |
| Deskew of one packet on eight ports | 3 counts at most | 2 | bench_first |
| Partition size | about 22,000 cells (limit 44,000) | 7,666 synthesized, 9,586 routed | synth_first |
| Top's own size | about 17,000 cells (limit 34,000) | 26,661 synthesized | place_top_repository |
| Utilisation | 58% partition, 46% top | 57.7% routed, 45.5% placed | route_port_scan_hold, place_top_repository |
| Channels between partitions | 12 um at most | 9.94 um | place_top_repository |
| Feed-through crossing | under 60% of tracks | 32% | place_top_repository |
| Insertion delay | 350 ps partition, 595 ps `core_clk` | 173.9 / 238.6 ps partition; top not built | route_port_time_count |
| Clock skew | 80 ps per partition domain, 100 ps `core_clk` | 4.7 / 14.0 ps partition; top not built | route_port_time_count |
| Routing layers | M1-M5 partition, M7 top | partition: no wire above M5 | route_port_time_count |
| SLVT share | 32% of cells at most | 0.0% partition, 8.4% top | route_port_scan_hold, place_top_repository |
| Static IR drop | 1% partition, 2% top | 0.11% partition (0.80 mV); top not run | route_port_scan_hold |
| Gray bus skew and delay, time-count spread | 150 ps, 800 ps, 250 ps | not measured yet | |
| Sign-off | SIGNOFF PASS at both levels | partition: SIGNOFF PASS; top: early run only (PARTIAL, nothing failed) | route_port_scan_hold |

The partition is far below its estimate of 22,000 cells at the largest buffer
depth that the specification accepts (16), and the top's own logic is 57% above
its estimate. Neither was padded or cut.

## Using the repository

You need the machine's `signoff` command (the project's sign-off), the
synthesis, layout, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst), OpenROAD and KLayout for pictures and the
GDS merge, Verilator, and `rumur` for the protocol models (`apt-get install
rumur`). `build/` holds every result and may be a link to a cache folder.

| Command | What it does |
|---|---|
| `make test` | the landing checks that CI runs: the testbench and its mutants through sign-off, both unit benches, the partition through placement and the proof of its placed netlist against the RTL, the early sign-off of both placed levels and the floorplan checks |
| `make sim` | every run of the top-level testbench in Verilator |
| `make unit-port`, `make unit-top` | the unit benches of the partition and of the top's update pipeline |
| `make model` | the Murphi models of the flow-table rules (outside CI) |
| `make synth-port`, `make synth-top` | synthesis of each level |
| `make flow-port`, `make gds-port` | the partition through placement, then to a routed database and GDS |
| `make flow-top` | the top through placement |
| `make signoff` | both levels as far as the flow goes, then a whole sign-off run of each |
| `make pictures` | the README's pictures, scaled from the flow's own |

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
| `scripts/` | the project's own checks of the placed design |
| `signoff/`, `designs/` | sign-off configuration and the specification's limits |
| `doc/` | specification, interface, integration notes, review table, verification plan |
| `runs/` | the run table and a record of each run that decided something |
