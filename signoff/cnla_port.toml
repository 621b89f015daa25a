include = "signoff/cnla_port.limits.toml"
design = "designs/cnla_port.json"

[files]
synth = "build/synth/cnla_port/netlist.v"
def = "build/cnla_port/final.def"
gds = "build/cnla_port/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cnla_port.func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/cnla_port.scan.sdc"]

# The top's SRAMs, which the partition's bench runs beside it
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and chained after global placement"

# Partition budgets, derived in the functional constraints from the top's
# The MAC stream counts from rx_clk at this pin, as it does at the top,
# where no register of the receive clocks stands
[[timing.port]]
name = "mac_t*"
modes = ["func"]
input_ns = [0.045, 0.600]
output_ns = [0.0, 0.630]
against = "pin"

[[timing.port]]
name = "evt_*"
modes = ["func"]
input_ns = [0.0, 0.290]
output_ns = [0.0, 0.550]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]

# Shift mode: every port gets the budget of a 5 ns shift clock
[[timing.port]]
name = "*"
modes = ["scan"]
input_ns = [0.0, 2.250]
output_ns = [0.0, 2.250]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["tc_gray"]
to = ["u_time_sync.u_tc_sync.sync_q1"]
reason = "Gray-coded time count from the top's core_clk register, one bit changing per count"

[[crossing]]
scheme = "synchroniser"
from = ["u_eb_read.read_gray", "u_eb_write.write_gray"]
reason = "Gray-coded buffer pointers, each crossing to the other side through two stages"

[[crossing]]
scheme = "qualified"
from = ["u_eb_array.g_entry[*].stored"]
to = ["u_eb_read.next"]
reason = "buffer words, read only once the synchronised write pointer shows them written"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rx_rst_n"]
to = ["u_rx_reset_sync.sync_q1", "u_rx_reset_sync.sync_q2"]
reason = "receive reset, asserted at any time and released through its synchroniser"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_core_reset_sync.sync_q1", "u_core_reset_sync.sync_q2"]
reason = "core reset, asserted at any time and released through its synchroniser"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_core_reset_sync.sync_q2", "u_rx_reset_sync.sync_q2"]
reason = "each domain's synchronised reset flushes the buffer side of the other domain through a synchroniser"

[[crossing]]
scheme = "other"
modes = ["scan"]
from = ["rx_rst_n", "core_rst_n"]
to = ["u_rx_reset_sync.sync_q1", "u_rx_reset_sync.sync_q2", "u_core_reset_sync.sync_q1", "u_core_reset_sync.sync_q2"]
reason = "in scan mode test_mode holds every synchronised reset released, so the raw resets reach no scan flip-flop"

# Structure
[[allow]]
what = "unread_input"
names = ["mac_tkeep"]
reason = "tkeep is contiguous from byte 0, so the parser reads only the bits that mark the last byte of the transport header and of the configuration payload in each header format"

# Power on the top's workload, at most 1% over release 1.3's 1.2987 mW. The
# partition counts eight times in the top's figure, and a rebuild from the
# RTL moves it by about that much.
[[goal]]
figure = "power_mw"
max = 1.312
