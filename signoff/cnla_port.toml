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
[[timing.port]]
name = "mac_t*"
modes = ["func"]
input_ns = [0.060, 0.610]
output_ns = [0.0, 0.610]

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
