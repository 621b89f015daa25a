# Top, scan mode

set here [file dirname [info script]]

# Clocks
# The partitions' timing views time their ports against their rx_clk and
# core_clk pins only, and in this mode their own muxes pass scan_clk to those
# registers. Define the scan clock also at the ports that feed those pins, so
# that the partitions' ports are timed on scan_clk like the top's registers.
create_clock -name scan_clk -period 5000 [get_ports {scan_clk core_clk rx_clk*}]
set_clock_uncertainty -setup 35 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# Test controls
# Hold test_mode at 1 so that every clock mux, here and in the partitions,
# passes scan_clk and the reset synchronizers hold their outputs released.
set_case_analysis 1 [get_ports test_mode]

source [file join $here derates.tcl]
# Derate the SRAMs by 10% each way: their only Liberty view is typical.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
source [file join $here drive_load.tcl]

# Port budgets
source /opt/signoff/sdc.tcl

# Data and scan ports
# scan_en stays free and is timed like data, so that shift and capture are
# both checked and the clock gates pass scan_clk. The tester gets 2000 ps of
# the 5000 ps period on each side. The budgets count from the mean arrival
# at the top's own registers, which flat timing of both levels names through
# top_scan_reference.
if {[info procs ::top_scan_reference] ne ""} {
  set outside [::top_scan_reference]
} else {
  set outside [at_mean_arrival scan_clk]
}
set scan_inputs [get_ports {mac*_tdata* mac*_tkeep* mac*_tvalid mac*_tlast mac*_tuser ft_in_* exp_tready scan_en scan_in*}]
set_input_delay {*}$outside -max 2000 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set scan_outputs [get_ports {mac*_tready ft_out_* exp_tdata* exp_tvalid exp_tlast scan_out*}]
set_output_delay {*}$outside -max 2000 $scan_outputs
set top_scan_outputs {}
set partition_scan_outputs {}
for {set bit 0} {$bit < 36} {incr bit} {
  if {$bit < 32} {
    lappend partition_scan_outputs [get_ports "scan_out\[$bit\]"]
  } else {
    lappend top_scan_outputs [get_ports "scan_out\[$bit\]"]
  }
}
set_output_delay {*}$outside -min 0 [concat [get_ports {ft_out_* exp_tdata* exp_tvalid exp_tlast}] $top_scan_outputs]
# Give mac_tready and the partitions' scan outputs a minimum of 120 ps where
# the budget has 0. The partitions' views time them from rx_clkN and
# core_clk, which stand for scan_clk in this mode, but the
# partitions' registers take scan_clk through the top's scan tree, a delay
# cell and their scan_clk pins, about 230 ps later at SS and 125 ps at FF, so
# the views read the outputs' change that much early. 120 ps stays under the
# fast figure, so this check is still stricter than the real clocks at every
# corner, and flat timing in scan mode holds the outputs to 0 with them.
set_output_delay {*}$outside -min 120 -add_delay [concat [get_ports mac*_tready] $partition_scan_outputs]

# Resets
# Bound the asynchronous resets as in functional mode.
set_max_delay 500 -ignore_clock_latency -from [get_ports {core_rst_n rx_rst_n*}]
# Drop hold on the resets: they assert at any phase, and test_mode holds the
# synchronizer outputs released.
set_false_path -hold -from [get_ports {core_rst_n rx_rst_n*}]
