include = ["signoff/cnla_top.limits.toml", "signoff/cnla_top.bumps.toml"]
design = "designs/cnla_top.json"
patience = 3

[files]
synth = "build/synth/cnla_top/netlist.v"
def = "build/cnla_top/final.def"
gds = "build/cnla_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cnla_top.func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/cnla_top.scan.sdc"]

# The project's SRAM models: a write replaces the word, and read data is
# valid only in the cycle after the read edge
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# The hardened partition, placed eight times
[[macro]]
name = "cnla_port"
lef = "build/cnla_port/cnla_port.lef"
gds = "build/cnla_port/final.gds"
lib = { slow = "build/cnla_port/cnla_port_SS.lib", typical = "build/cnla_port/cnla_port_TT.lib", fast = "build/cnla_port/cnla_port_FF.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and chained after global placement"

# Budgets that the specification leaves to the design
[[timing.port]]
name = "exp_tready"
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "mac*_tready"
modes = ["func"]
output_ns = [0.0, 0.580]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.356]
output_ns = [0.0, 0.356]

# Shift mode: mac_tready's and the partitions' scan outputs' minimum is
# 120 ps where the budget has 0, as the scan constraints explain: the
# partitions' views read their change early by the partitions' later scan
# clock, and flat timing holds them to 0
[[timing.port]]
name = "mac*_tready"
modes = ["scan"]
output_ns = [0.120, 2.000]

# The top's own chains, scan_out[32] to [35], keep a minimum of 0 in the
# constraints, within this bound
[[timing.port]]
name = "scan_out*"
modes = ["scan"]
output_ns = [0.120, 2.000]

# Shift mode: every port gets the budget of a 5 ns shift clock
[[timing.port]]
name = "*"
modes = ["scan"]
input_ns = [0.0, 2.000]
output_ns = [0.0, 2.000]

# Synthesis moves the histogram's read-out and write-enable registers across
# their logic (readout_id and a1_readout_id join, hist_enable and hist_write
# are re-encoded). The equivalence job proves the synthesized top equal to
# the RTL (make equiv-top), and the sign-off's own equiv proves the final
# netlist equal to the synthesized one.
[[retimed]]
registers = ["u_core.u_histogram.*", "u_core.u_readout.a1_readout_id"]
reason = "synthesis joins and re-encodes the histogram's read-out id and write enables; proved equal to the RTL by the equivalence job"

# Crossings at the partitions' pins, whose synchronizers stand inside each
# partition and are judged in the partition's own run
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_core_reset_sync.sync_q1", "u_core_reset_sync.sync_q2"]
reason = "core reset, asserted at any time and released through the top's synchroniser"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["u_core.u_time_count.tc_gray"]
to = ["u_port*.tc_gray"]
reason = "Gray-coded time count, one bit changing per count, into each partition's two-stage synchroniser on its rx_clk"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["rx_rst_n*", "core_rst_n"]
to = ["u_port*.rx_rst_n", "u_port*.core_rst_n"]
reason = "raw resets into each partition's reset synchronisers, which assert at any time and release on the partition's own clock"

[[crossing]]
scheme = "other"
modes = ["scan"]
from = ["rx_rst_n*", "core_rst_n"]
to = ["u_port*.rx_rst_n", "u_port*.core_rst_n", "u_core_reset_sync.sync_q1", "u_core_reset_sync.sync_q2"]
reason = "in scan mode test_mode holds every synchronised reset released, so the raw resets reach no scan flip-flop"

# Each SRAM counts with 3.16 to 3.30 mW from its Liberty view in the workload
# run (1.345 pJ on each clock edge and 0.13 mW of leakage), above the
# specification's 1.5 mW, so power.macro_mw adds nothing.

# Each SRAM's chip enable also gates its clock, so an access kind left out of
# one enable is lost: the sweep on the notification histogram, the scrub step
# on way 0's pair. The bench catches the first in its runs resets and
# reset_min. The second passes the bench, because no scrub step of its runs
# comes near the idle limit, so a step that decides on a stale word and never
# writes its invalidation gives the same records. The update pipeline's unit
# bench (make unit-top) and the full-count scrub run (make sim-scrub) catch it.
[[fault]]
patch = "tests/faults/sram_sweep_lost.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/sram_step_lost.patch"
fails = "bench"
