# Port partition, scan mode

set here [file dirname [info script]]

# Clocks
create_clock -name scan_clk -period 5000 [get_ports scan_clk]
set_clock_uncertainty -setup 35 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# Test controls
# Hold test_mode at 1 so that both clock muxes pass scan_clk to every
# register and the reset synchronizers hold their outputs released.
set_case_analysis 1 [get_ports test_mode]

source [file join $here derates.tcl]
source [file join $here drive_load.tcl]

# Port budgets
source /opt/signoff/sdc.tcl

# Data and scan ports
# scan_en stays free and is timed like data, so that shift and capture are
# both checked and the clock gates pass scan_clk. The tester gets 2000 ps of
# the 5000 ps period on each side, and the top keeps 250 ps for its wire.
set outside [at_mean_arrival scan_clk]
set scan_inputs [get_ports {mac_tdata* mac_tkeep* mac_tvalid mac_tlast mac_tuser evt_pop scan_en scan_in*}]
set_input_delay {*}$outside -max 2250 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set scan_outputs [get_ports {mac_tready evt_data* evt_valid scan_out*}]
set_output_delay {*}$outside -max 2250 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# Resets
# Bound the asynchronous resets as in functional mode. The top keeps 500 ps
# of the 800 ps for its wire.
set_max_delay 300 -ignore_clock_latency -from [get_ports {rx_rst_n core_rst_n}]
# Drop hold on the resets: they assert at any phase, and test_mode holds the
# synchronizer outputs released.
set_false_path -hold -from [get_ports {rx_rst_n core_rst_n}]

# Time count
# The time count enters only synchronizers, which are outside the chains, so
# it is timed as an asynchronous input in this mode too.
# Bound the time count from the pin as in functional mode.
set_max_delay 250 -ignore_clock_latency -from [get_ports tc_gray*]
# Drop hold on the time count: a synchronizer's first stage is as well
# served by a value taken one edge early.
set_false_path -hold -from [get_ports tc_gray*]
