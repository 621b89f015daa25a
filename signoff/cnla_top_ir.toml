include = ["signoff/cnla_top.limits.toml", "signoff/cnla_top.base.toml"]

# Judge the static IR drop with every SRAM at no less than the
# specification's 1.5 mW. The gated SRAMs draw less than that in the
# workload, and this setting adds its figure to every instance of a master,
# so it stands in a configuration of its own, and the top's power figure
# comes from signoff/cnla_top.toml. Both sign off the same layout.
[power]
macro_mw.fakeram_256x128 = 1.5
macro_mw.fakeram_256x64 = 1.5
