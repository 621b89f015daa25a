# Port partition: the specification's limits

kind = "block"
kit = "asap7"

# twice the partition's estimate of 22,000 cells
cells = 44000

[limits]
# the partition's share of the 3% static drop; the top has the other 2%
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[timing]
# Gray buses (buffer pointers, time count)
max_delay_ns = 0.8

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.010, 0.025]

# fast end of 781.25 MHz +100 ppm
[[timing.clock]]
name = "rx_clk*"
modes = ["func"]
period_ns = 1.2798
uncertainty_ns = [0.010, 0.035]

# setup uncertainty not given for scan; the larger functional figure is used
[[timing.clock]]
name = "scan_clk"
modes = ["scan"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.035]

# outline that 58% utilization gives to the design frozen at commit 7d7096a:
# 1,900 um2 of routed cells over a core of 3,276 um2, with its 1.08 um margin
# and whole sites and rows
[[goal]]
figure = "die_area_um2"
max = 3580
