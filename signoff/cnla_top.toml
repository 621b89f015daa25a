include = ["signoff/cnla_top.limits.toml", "signoff/cnla_top.base.toml"]

# Power on the workload, at most about 15% below release 1.3's 93.95 mW. The
# SRAMs count with their own view's figure, since the IR drop at 1.5 mW each
# is judged in signoff/cnla_top_ir.toml on the same layout.
[[goal]]
figure = "power_mw"
max = 80
