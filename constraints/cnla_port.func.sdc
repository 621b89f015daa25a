# Port partition, functional mode

set here [file dirname [info script]]

# Clocks
create_clock -name core_clk -period 888.9 [get_ports core_clk]
create_clock -name rx_clk -period 1279.8 [get_ports rx_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -setup 35 [get_clocks rx_clk]
set_clock_uncertainty -hold 10 [get_clocks {core_clk rx_clk}]

# Test controls
# Hold test_mode at 0 so that both clock muxes pass the functional clocks
# and the reset synchronizers drive their outputs.
set_case_analysis 0 [get_ports test_mode]
# Hold scan_en at 0 so that the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

source [file join $here derates.tcl]
source [file join $here drive_load.tcl]

# Port budgets
source /opt/signoff/sdc.tcl

# MAC stream
# The MAC launches on rx_clk as it reaches the top's port, where the top has
# no register of its own on that clock, so the stream is timed from the clock
# at this pin rather than from the registers' mean arrival. At the top, each
# MAC port and rx_clk pass one buffer in the row strip between the die edge
# and this edge, about 2 um of wire each. The maximum adds 20 ps to the top's
# 580 ps for the data buffer, and the minimum takes 15 ps off the top's 60 ps
# for a clock buffer faster than the data's. mac_tready gets the mirror of
# the MAC's own 580 ps, plus 20 ps for the top's clock buffer ahead of this
# pin, 20 ps for its output buffer and 10 ps of wire.
set mac_inputs [get_ports {mac_tdata* mac_tkeep* mac_tvalid mac_tlast mac_tuser}]
set_input_delay -clock rx_clk -max 600 $mac_inputs
set_input_delay -clock rx_clk -min 45 $mac_inputs
set_output_delay -clock rx_clk -max 630 [get_ports mac_tready]
set_output_delay -clock rx_clk -min 0 [get_ports mac_tready]

# Event interface
# evt_pop leaves a top register (clock to output about 100 ps at SS), crosses
# up to 190 um of buffered wire to the farthest partition (140 ps) and may
# launch up to 50 ps after this partition's mean arrival (half the 100 ps
# core_clk skew): 290 ps. That leaves about 570 ps for the read pointer and
# the head select. evt_data and evt_valid leave registers here and need about
# 130 ps to the pin. At the top they cross the same 140 ps of wire and 50 ps
# of skew, then take the round-robin grant and the fan-out of the event
# select (about 330 ps) and the register's setup (30 ps): the top keeps
# 550 ps, which leaves the partition 314 ps. Hold at the arbiter is closed at
# the top, where the wire lies, so both minimums are 0.
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 290 [get_ports evt_pop]
set_input_delay {*}$outside -min 0 [get_ports evt_pop]
set_output_delay {*}$outside -max 550 [get_ports {evt_data* evt_valid}]
set_output_delay {*}$outside -min 0 [get_ports {evt_data* evt_valid}]

# Scan ports
# Chains 0 to 2 run on rx_clk and chain 3 on core_clk. In this mode the ports
# only carry shift data that nothing captures, so each gets half its chain's
# period, and the top keeps a tenth of the period for its wire.
set outside [at_mean_arrival rx_clk]
set_input_delay {*}$outside -max 640 [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_output_delay {*}$outside -max 640 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 444 [get_ports {scan_in[3]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[3]}]
set_output_delay {*}$outside -max 444 [get_ports {scan_out[3]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[3]}]

# Time count
# The Gray time count has 800 ps from the top's core_clk register to the
# first synchronizer stage. The top keeps 550 ps of it for clock to output,
# 190 um of wire and the fan-out to eight partitions, so 250 ps remain from
# the pin. The bus is sampled at any phase of rx_clk, so it is timed as an
# asynchronous input.
# Bound the time count from the pin as a Gray bus.
set_max_delay 250 -ignore_clock_latency -from [get_ports tc_gray*]
# Drop hold on the time count: each bit enters a synchronizer, where a value
# taken one edge early is as good as one taken on time.
set_false_path -hold -from [get_ports tc_gray*]

# Resets
# Bound each asynchronous reset from the pin to the clear pins of its
# synchronizer. The top keeps 500 ps of the 800 ps for its wire.
set_max_delay 300 -ignore_clock_latency -from [get_ports {rx_rst_n core_rst_n}]
# Drop hold on the resets: they assert at any phase and release through
# their synchronizers.
set_false_path -hold -from [get_ports {rx_rst_n core_rst_n}]

# Elastic buffer
# Bound every path from the receive domain to the core domain at the Gray bus
# limit: the write pointer into its synchronizer, the buffer entries that the
# synchronized pointer qualifies, and the receive reset's flush level.
set_max_delay 800 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk]
# Drop hold from rx_clk to core_clk: each of these paths ends in a synchronizer
# or in a register that reads only words held still for several cycles.
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]
# Bound every path from the core domain to the receive domain likewise: the
# read pointer and the core reset's flush level, both into synchronizers.
set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk]
# Drop hold from core_clk to rx_clk: each of these paths ends in a synchronizer.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]
