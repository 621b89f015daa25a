# Top implementation: design, layout files, modes, macros and exceptions

include = ["signoff/cnla_top.bumps.toml"]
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

# Synthesis re-encodes the histogram's read-out id stages of A2 to A7, and
# with them the A9 id and the SRAM enables and write enables that are worked
# out from them. These eleven are the registers whose next states the
# sign-off finds to differ from the RTL, or to have no partner, without this
# entry. make signoff proves the synthesized top equal to the RTL (make
# equiv-top), and the sign-off's own equiv proves the final netlist equal to
# the synthesized one.
[[retimed]]
registers = [
  "u_core.u_histogram.readout_id[2]",
  "u_core.u_histogram.readout_id[3]",
  "u_core.u_histogram.readout_id[4]",
  "u_core.u_histogram.readout_id[5]",
  "u_core.u_histogram.readout_id[6]",
  "u_core.u_histogram.readout_id[7]",
  "u_core.u_histogram.a9_id",
  "u_core.u_histogram.hist_enable[0]",
  "u_core.u_histogram.hist_enable[1]",
  "u_core.u_histogram.hist_write[0]",
  "u_core.u_histogram.hist_write[1]",
]
reason = "synthesis re-encodes the histogram's read-out id stages, and the A9 id, SRAM enables and write enables worked out from them; make signoff proves the synthesized top equal to the RTL with make equiv-top"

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
