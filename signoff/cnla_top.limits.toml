# Top: the specification's limits

kind = "block"
kit = "asap7"

# twice the top's own estimate of 17,000 cells
cells = 34000

[limits]
# the top's share of the 3% static drop; each partition has the other 1%
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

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

[[timing.port]]
name = "mac*"
modes = ["func"]
input_ns = [0.060, 0.580]

[[timing.port]]
name = "ft_in_*"
modes = ["func"]
input_ns = [0.0, 0.490]

[[timing.port]]
name = "ft_out_*"
modes = ["func"]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "exp_t*"
modes = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# one event every two core cycles, from the workload run
[[goal]]
figure = "bench_core_cycles_per_event"
max = 2.0

# one packet into all eight ports: largest difference of its time stamps
[[goal]]
figure = "bench_deskew_counts"
max = 3

# outline that 46% utilization gives to the design frozen at commit 7d7096a:
# 26,360 um2 of top cells and SRAMs over 57,300 um2, plus eight partitions at
# their own goal, on a die as wide as the SRAM band and whole rows tall
[[goal]]
figure = "die_area_um2"
max = 86400
