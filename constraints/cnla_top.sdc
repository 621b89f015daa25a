# Top, layout

source [file join [file dirname [info script]] cnla_top.func.sdc]

# Scan enable
# Free scan_en during layout and time it on core_clk, so that repair builds
# its tree to every scan flop and clock gate. The tester side takes 30% of
# the period. Sign-off holds scan_en at 0 in functional mode and times it on
# scan_clk in scan mode.
unset_case_analysis [get_ports scan_en]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 260 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# Partition scan outputs
# Ask 15 ps more of the partitions' scan outputs than the functional budget,
# because sign-off's extraction read their long wires to the north pins up to
# 9 ps slower than the router's, which left scan_out[18] and scan_out[30] a
# few ps short at SS once routed.
for {set bit 0} {$bit < 32} {incr bit} {
  if {$bit % 4 == 3} {
    set outside [at_mean_arrival core_clk]
    set budget 356
  } else {
    set outside [list -clock rx_clk[expr {$bit / 4}]]
    set budget 512
  }
  set_output_delay {*}$outside -max [expr {$budget + 15}] [get_ports "scan_out\[$bit\]"]
}

# Slew
# Aim repair at 280 ps, under the kit's 320 ps, because sign-off's extraction
# read the feed-through's scan wires up to 56 ps slower than the router's.
set_max_transition 280 [current_design]

# Scan clock tree
# Before the tree is built, define scan_clk at its port alone, so that the
# tree builder gives the partitions' scan_clk pins a balanced tree of their
# own. Repair buffers alone brought it to the south partitions up to 340 ps
# after the north ones, and flat timing in scan mode then missed hold by up to
# 102 ps into the partitions' elastic buffer read side. test_mode at 0 stops
# it at the clock muxes.
if {!([info exists ::clock_tree_built] && $::clock_tree_built)} {
  create_clock -name scan_clk -period 5000 [get_ports scan_clk]
}

# Scan clock
# Once the tree stands, free test_mode and add scan_clk beside the functional
# clocks, at the same ports as the scan mode defines it, so that hold repair
# also sees the scan mode's paths: the partitions' event outputs into the
# arbiter and their mac_tready outputs, all on one clock. Placement and the
# tree builder need only the functional clocks. Sign-off holds test_mode by
# case analysis in each mode.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  unset_case_analysis [get_ports test_mode]
  create_clock -name scan_clk -period 5000 -add [get_ports {scan_clk core_clk rx_clk*}]
  set_clock_uncertainty -setup 35 [get_clocks scan_clk]
  set_clock_uncertainty -hold 10 [get_clocks scan_clk]
  # Keep scan_clk apart from the functional clocks, since each clock mux
  # passes only one of them at a time.
  set_clock_groups -physically_exclusive -group scan_clk -group [get_clocks {core_clk rx_clk*}]
  # Stop scan_clk at the core clock mux's core_clk input, which test_mode at 1
  # shuts in scan mode. With test_mode free, the top's registers took scan_clk
  # by both inputs, and hold repair padded every feed-through input for a
  # spread of about 108 ps at FF between the two, which the scan mode does not
  # have. The partitions' core_clk pins, which hang ahead of the mux, keep it.
  set_sense -stop_propagation -clocks [get_clocks scan_clk] [get_pins u_core_clock_mux.u_mux/A1]

  # Time the data and scan ports on scan_clk too, with the scan mode's
  # budgets: 2000 ps on each side of the 5000 ps period and a minimum of 0.
  # The inputs' minimum is taken 5 ps under that, because sign-off's
  # extraction leaves short paths a few ps shorter than the router's.
  set outside [at_mean_arrival scan_clk]
  set scan_inputs [get_ports {mac*_tdata* mac*_tkeep* mac*_tvalid mac*_tlast mac*_tuser ft_in_* exp_tready scan_en scan_in*}]
  set_input_delay {*}$outside -max 2000 -add_delay $scan_inputs
  set_input_delay {*}$outside -min -5 -add_delay $scan_inputs
  set scan_outputs [get_ports {mac*_tready ft_out_* exp_tdata* exp_tvalid exp_tlast scan_out*}]
  set_output_delay {*}$outside -max 2000 -add_delay $scan_outputs
  set late_scan_outputs [get_ports mac*_tready]
  set other_scan_outputs [get_ports {ft_out_* exp_tdata* exp_tvalid exp_tlast}]
  for {set bit 0} {$bit < 36} {incr bit} {
    if {$bit < 32} {
      lappend late_scan_outputs [get_ports "scan_out\[$bit\]"]
    } else {
      lappend other_scan_outputs [get_ports "scan_out\[$bit\]"]
    }
  }
  set_output_delay {*}$outside -min 0 -add_delay $other_scan_outputs
  # Give mac_tready and the partitions' scan outputs a minimum of 120 ps as
  # the scan mode does, since the views read their change early by the
  # partitions' later scan clock, but ask 80 ps less of them. For an output's
  # minimum the router's timing takes the reference register's late clock
  # arrival, where sign-off takes its early one, 87 ps apart at SS on the
  # layouts of release 1.0, and it read mac_tready 77 ps short where sign-off
  # passed. The other outputs keep the stricter reading, which they meet.
  set reference_spread 80
  set_output_delay {*}$outside -min [expr {120 + $reference_spread}] -add_delay $late_scan_outputs
}
