# Both levels flat, functional mode

set here [file dirname [info script]]

# Top
# The top bounds the time count to the partitions' tc_gray pins and drops
# hold there. Once the partitions are flat those are hierarchical pins and no
# endpoints, so the reader warns on each (message 1551) and the two
# constraints match no path. Hold the warning back while the top's file is
# read, and bound the whole bus below instead.
suppress_msg 1551
source [file join $here cnla_top.func.sdc]
unsuppress_msg 1551

foreach n {0 1 2 3 4 5 6 7} {
  set port u_port$n

  # Time count
  # Bound the Gray time count from the top's register through the
  # partition's pin to its first synchronizer stage at the bus's 800 ps, which
  # the top's 550 ps and the partition's 250 ps share out.
  set_max_delay 800 -ignore_clock_latency -through [get_pins $port/tc_gray*]
  # Drop hold on the time count: each bit enters a synchronizer on the
  # partition's rx_clk, where a value taken one edge early is as good as one
  # taken on time.
  set_false_path -hold -through [get_pins $port/tc_gray*]

  # Resets
  # Bound each asynchronous reset from the top's port through the
  # partition's pin to the clear pins of its synchronizers at 800 ps, the
  # top's 500 ps and the partition's 300 ps together. The top's own bound of
  # 500 ps from the ports stays for its own reset synchronizer. Hold is
  # already dropped from the ports.
  set_max_delay 800 -ignore_clock_latency -from [get_ports core_rst_n] -through [get_pins $port/core_rst_n]
  set_max_delay 800 -ignore_clock_latency -from [get_ports rx_rst_n$n] -through [get_pins $port/rx_rst_n]

  # Elastic buffer
  # Bound every path between the partition's receive clock and core_clk at
  # the Gray bus limit, as the partition's own constraints do: the write
  # pointer, the entries that the synchronized pointer qualifies and the
  # receive reset's flush level one way, the read pointer and the core
  # reset's flush level the other. rx_clkN clocks registers of u_portN alone.
  set_max_delay 800 -ignore_clock_latency -from [get_clocks rx_clk$n] -to [get_clocks core_clk]
  set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk$n]
  # Drop hold between the two clocks: each of these paths ends in a
  # synchronizer or in a register that reads only words held still for
  # several cycles.
  set_false_path -hold -from [get_clocks rx_clk$n] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk$n]
}
