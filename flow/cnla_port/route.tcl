# Partition routing

source flow/lib/flow.tcl
source flow/lib/clock.tcl
source flow/lib/route.tcl
source flow/cnla_port/settings.tcl
set_thread_count $thread_count
file mkdir $level_dir/reports

# Open the clock tree stage with the ports timed against the tree
set corners {SS FF}
open_stage_at_corners $level_dir 4_cts $platform_dir $corners {R L SL} $dont_use $sdc_file
read_constraints_on_tree $sdc_file func
source $platform_dir/setRC.tcl
set_extraction_rules_file $platform_dir/rcx_patterns.rules
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route globally and time the routes
global_route_clean $level_dir/reports/5_global_route.rpt
estimate_parasitics -global_routing
report_corner_slack max SS $level_dir/reports/5_setup_global.rpt "global route"
report_corner_slack min FF $level_dir/reports/5_hold_global.rpt "global route"

# Route in detail on the signal layers alone
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $level_dir/reports/5_route_drc.rpt

# Count what the router left, which the ECO stage routes again
route_violations $level_dir/reports/5_route_check.rpt
require_top_layer $top_layer

# Save before extraction, which drops the router's patches
save_stage $level_dir 5_route

# Report slack per clock on extracted wires, the trees and the area
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_corner_slack max SS $level_dir/reports/5_setup_paths.rpt "routed"
report_corner_slack min FF $level_dir/reports/5_hold_paths.rpt "routed"
report_corner_slack min SS $level_dir/reports/5_hold_slow_paths.rpt "routed"
report_clock_trees "routed" $corners $level_dir/reports/5_latencies.txt
report_cell_area "routed"
