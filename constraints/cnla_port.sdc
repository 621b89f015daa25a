# Port partition, layout

source [file join [file dirname [info script]] cnla_port.func.sdc]

# Scan enable
# Free scan_en during layout and time it on both functional clocks, so that
# repair builds its tree to every scan flop and clock gate. The tester side
# takes 30% of each period. Sign-off holds scan_en at 0 in functional mode
# and times it on scan_clk in scan mode.
unset_case_analysis [get_ports scan_en]
set outside [at_mean_arrival rx_clk]
set_input_delay {*}$outside -max 380 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 260 -add_delay [get_ports scan_en]
set_input_delay {*}$outside -min 0 -add_delay [get_ports scan_en]
# Cut scan_en from one functional clock to the other. Its two input delays
# stand for two tester timings, and the rx_clk to core_clk bound would
# otherwise hold the rx_clk timing to core_clk flops.
set_false_path -from [get_clocks rx_clk] -through [get_ports scan_en] -to [get_clocks core_clk]
set_false_path -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks rx_clk]

# Scan clock
# Once the trees stand, free test_mode and add scan_clk beside the
# functional clocks, so that hold repair also sees the scan mode's paths:
# both trees on one clock, where rx registers feed core registers, and data
# ports with a minimum of 0. Placement and the tree builder need only the
# functional clocks, and a tree built from scan_clk would only add buffers
# ahead of the two clock muxes. Sign-off holds test_mode by case analysis in
# each mode.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  unset_case_analysis [get_ports test_mode]
  create_clock -name scan_clk -period 5000 [get_ports scan_clk]
  set_clock_uncertainty -setup 35 [get_clocks scan_clk]
  set_clock_uncertainty -hold 10 [get_clocks scan_clk]
  # Keep scan_clk apart from the functional clocks, since each clock mux
  # passes only one of them at a time.
  set_clock_groups -physically_exclusive -group scan_clk -group {rx_clk core_clk}

  # Time the data and scan ports on scan_clk too, with the scan mode's
  # budgets: 2250 ps on each side of the 5000 ps period and a minimum of 0.
  # The inputs' minimum is taken 5 ps under that, because sign-off's
  # extraction leaves the MAC paths up to 2 ps shorter than the router's.
  set outside [at_mean_arrival scan_clk]
  set scan_inputs [get_ports {mac_tdata* mac_tkeep* mac_tvalid mac_tlast mac_tuser evt_pop scan_en scan_in*}]
  set_input_delay {*}$outside -max 2250 -add_delay $scan_inputs
  set_input_delay {*}$outside -min -5 -add_delay $scan_inputs
  set scan_outputs [get_ports {mac_tready evt_data* evt_valid scan_out*}]
  set_output_delay {*}$outside -max 2250 -add_delay $scan_outputs
  set_output_delay {*}$outside -min 0 -add_delay $scan_outputs
}
