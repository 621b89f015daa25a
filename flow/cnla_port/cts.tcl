# Partition clock trees

source flow/lib/flow.tcl
source flow/lib/clock.tcl
source flow/cnla_port/settings.tcl
set_thread_count $thread_count
file mkdir $level_dir/reports

# Open the placement timed at the slow corner for setup and the fast one for hold
set corners {SS FF}
open_stage_at_corners $level_dir 3_place $platform_dir $corners {R L SL} $dont_use $sdc_file
source $platform_dir/setRC.tcl
set_extraction_rules_file $platform_dir/rcx_patterns.rules
set_routing_layers -signal $signal_layers -clock $clock_layers

# Give every input port a buffer of its own
# Constant inputs and clock roots are left as they are.
buffer_ports -inputs -buffer_cell BUFx2_ASAP7_75t_R
keep_input_buffers
detailed_placement

# Price clock wires as M5, where the trunks run
set_wire_rc -clock -layer M5

# Build both trees from large buffers with a bounded skew
# The bound keeps room below the 80 ps limit for routing and for the
# registers behind clock gates, which the builder balances with the rest.
# Gates in the clock network are not copied, so that each clock keeps the one
# clock mux and the clock gates that the netlist has.
set clock_buffers {BUFx12_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_root_buffer BUFx12f_ASAP7_75t_R
set clock_skew_bound 40
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_skew_bound \
  -no_gate_clones

# Order the chains by clock leaf
scan_order_by_leaf $scan_leaf_chains
detailed_placement

# Time the ports against the tree
read_constraints_on_tree $sdc_file func
estimate_parasitics -placement
report_clock_trees "clock tree" $corners $level_dir/reports/4_latencies_built.txt
report_corner_slack max SS $level_dir/reports/4_setup_built.rpt "clock tree"
report_corner_slack min FF $level_dir/reports/4_hold_built.rpt "clock tree"

# Repair setup, then hold at both corners
repair_timing -setup
# Free the kit's largest hold buffer (about 34 ps at FF) for this repair
# alone, since each MAC input needs about 130 ps of padding at FF. Pad only
# the ends that miss the margin: padding every shift path took about 560 more
# buffers.
set hold_buffer HB4xp67_ASAP7_75t_R
unset_dont_use $hold_buffer
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
set_dont_use $hold_buffer
detailed_placement
global_connect
require_connected_supplies
require_legal_placement $level_dir/reports/4_placement.rpt
require_clean_setup_on_tree $level_dir/reports/4_setup.rpt $fatal_setup_checks

# Report slack per clock, the trees and the area
estimate_parasitics -placement
report_corner_slack max SS $level_dir/reports/4_setup_paths.rpt "after repair"
report_corner_slack min FF $level_dir/reports/4_hold_paths.rpt "after repair"
report_corner_slack min SS $level_dir/reports/4_hold_slow_paths.rpt "after repair"
report_clock_trees "after repair" $corners $level_dir/reports/4_latencies.txt
report_cell_area "after repair"

save_stage $level_dir 4_cts
