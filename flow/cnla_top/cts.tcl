# Top clock trees

source flow/lib/flow.tcl
source flow/lib/clock.tcl
source flow/cnla_top/settings.tcl
source $::env(CLOCK_HOOKS)
set_thread_count $thread_count
file mkdir $level_dir/reports

# Open the placement timed at the slow corner for setup and the fast one for hold
set corners {SS FF}
open_stage_at_corners $level_dir 3_place $platform_dir $corners {R L SL} $dont_use $sdc_file [corner_views $corners]
source $platform_dir/setRC.tcl
set_extraction_rules_file $platform_dir/rcx_patterns.rules
set_routing_layers -signal $signal_layers -clock $clock_layers

# Give every port a buffer of its own
# The MAC inputs and mac_tready would otherwise join the partitions' pins
# straight from the die edge. Constant inputs and clock roots are left as
# they are.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
keep_input_buffers
detailed_placement

# Price clock wires as M5, where the trunks run
set_wire_rc -clock -layer M5

# Take the SRAM clock gates off the tree builder's view
set sram_gates [detach_gate_clock_pins [list $tag_sram $sum_sram] $sram_clock_pin $sram_gate_clock_pin]

# Aim the feed-through and export registers ahead of the clock's latency
# Port budgets count from the mean arrival of core_clk at the registers, and
# the port registers must lie within 5% of the period of it. Built without an
# aim, the tree clocked the feed-through's first stage in the north strip
# 48 ps after the mean, on a branch of eight buffers past the clock mux. The
# builder removes the latencies once it has built them.
set port_clock_pins [port_register_clock_pins [concat $feedthrough_in exp_tready] \
  [concat $feedthrough_out [lsearch -all -inline -not $export_ports exp_tready]]]
set_clock_latency $port_register_aim $port_clock_pins
puts "Clocks: aimed [llength $port_clock_pins] port registers at $port_register_aim ps"

# Build the core clock tree from large buffers along the spine
# The partitions' core_clk pins are sinks whose own insertion comes from
# their views, so the builder reaches them earlier than the top's registers.
# Gates in the clock network are not copied, so that the clock keeps its one
# clock mux and the clock gates that the netlist has.
build_clock_tree -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_skew_bound \
  -no_gate_clones

# Feed the core clock mux's scan input from the root of the scan_clk tree
# The builder balanced the mux with the partitions' scan_clk pins at the far
# ends of the rows, about 145 ps after the root at SS. The top's scan budgets
# count from the registers behind the mux, and that delay made mac_tready's
# scan-mode minimum ask for hold pads that its functional setup could not
# spare on an outline of 289.44 um. The partitions' pins are delayed further
# below, which keeps their side of the boundary late.
set block [ord::get_db_block]
set scan_root_net ""
foreach iterm [[[$block findBTerm scan_clk] getNet] getITerms] {
  if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] eq $clock_root_buffer} {
    set scan_root_net [[[$iterm getInst] findITerm Y] getNet]
  }
}
if {$scan_root_net eq ""} {
  error "no $clock_root_buffer at the root of scan_clk"
}
set mux_scan_input [[$block findInst u_core_clock_mux.u_mux] findITerm B1]
set mux_scan_net [[$mux_scan_input getNet] getName]
$mux_scan_input disconnect
$mux_scan_input connect $scan_root_net
puts "Clocks: moved the core clock mux's scan input from $mux_scan_net to [$scan_root_net getName]"

# Remove the tree buffers that now drive nothing
set net [$block findNet $mux_scan_net]
while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
  set buffer [[$net getFirstOutput] getInst]
  set input_net [[$buffer findITerm A] getNet]
  puts "Clocks: removed [$buffer getName], which drove nothing"
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  set net $input_net
}

# Hang the SRAM clock gates on the register tree beside their SRAMs, timed on the built tree
set_propagated_clock [all_clocks]
estimate_parasitics -placement
attach_gate_clock_pins $sram_gates $sram_gate_master core_clk SS $sram_gate_delay $sram_wire_delay $sram_reach $sram_tolerance $sram_clock_offset

# Order the top's own chains by clock leaf
scan_order_by_leaf $scan_leaf_chains
detailed_placement

# Delay scan_clk at each partition's pin towards its core_clk arrival
# The builder gives the partitions' scan_clk pins a tree of their own, which
# reaches them at about 175 ps at SS against about 300 ps for their core_clk
# pins. In scan mode the partitions then launched early into the top's
# arbiter, and flat timing missed hold there by 3.3 ps at FF, where the top's
# own timing, through the partitions' functional views, cannot see it.
unset_dont_use $scan_clock_delay_cell
for {set column 0} {$column < 8} {incr column} {
  insert_buffer -load_pins [get_pins u_port$column/scan_clk] -buffer_cell $scan_clock_delay_cell \
    -buffer_name scan_clk_delay$column -net_name scan_clk_delayed$column
}
set_dont_use $scan_clock_delay_cell
detailed_placement

# Time the ports against the tree
read_constraints_on_tree $sdc_file func
estimate_parasitics -placement
report_clock_trees "clock tree" $corners $level_dir/reports/4_latencies_built.txt
report_corner_slack max SS $level_dir/reports/4_setup_built.rpt "clock tree"
report_corner_slack min FF $level_dir/reports/4_hold_built.rpt "clock tree"

# Repair setup, then hold at both corners
# The SRAM inputs need about 50 ps of hold at every corner. The kit's hold
# buffers are freed for this repair alone, so that each input gets a few
# delay cells rather than chains of small buffers. Hold gets a margin,
# because sign-off's extraction left the feed-through inputs up to 5 ps
# shorter than the router's.
repair_timing -setup
unset_dont_use $hold_buffers
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_buffers
detailed_placement
global_connect
require_connected_supplies
require_legal_placement $level_dir/reports/4_placement.rpt
require_clean_setup_on_tree $level_dir/reports/4_setup.rpt $fatal_setup_checks
require_legal_macros

# Report slack per clock, the trees and the area
estimate_parasitics -placement
report_corner_slack max SS $level_dir/reports/4_setup_paths.rpt "after repair"
report_corner_slack min FF $level_dir/reports/4_hold_paths.rpt "after repair"
report_corner_slack min SS $level_dir/reports/4_hold_slow_paths.rpt "after repair"
report_clock_trees "after repair" $corners $level_dir/reports/4_latencies.txt
report_cell_area "after repair"
puts [format "Area: after repair, utilisation %.1f%% outside the partitions" [expr {100 * [utilisation [list $partition]]}]]

save_stage $level_dir 4_cts
