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

# Shift mode: every port gets the budget of a 5 ns shift clock
[[timing.port]]
name = "*"
modes = ["scan"]
input_ns = [0.0, 2.000]
output_ns = [0.0, 2.000]
