# Partition ECO

source flow/lib/flow.tcl
source flow/lib/clock.tcl
source flow/lib/route.tcl
source flow/cnla_port/settings.tcl
source flow/cnla_port/decap.tcl
source $::env(ROUTE_HOOKS)
set_thread_count $thread_count
file mkdir $level_dir/reports

# Open the routed stage with the ports timed against the tree
set corners {SS FF}
open_stage_at_corners $level_dir 5_route $platform_dir $corners {R L SL} $dont_use $sdc_file
read_constraints_on_tree $sdc_file func
source $platform_dir/setRC.tcl
set_extraction_rules_file $platform_dir/rcx_patterns.rules
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer

# Report what the routes leave on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_corner_slack max SS $level_dir/reports/5_eco_setup_before.rpt "before the ECO"
report_corner_slack min FF $level_dir/reports/5_eco_hold_before.rpt "before the ECO"
report_electrical $level_dir/reports/5_eco_electrical_before.rpt "before the ECO"

# Repair setup and hold on extracted wires, routing again after each round
repair_on_routes $hold_margin $platform_dir/rcx_patterns.rules $bottom_layer $top_layer

# Report the slew, capacitance and fanout that the rounds leave
# The rounds repair these limits too and take back a round that breaks a met
# check. A separate repair of the limits, with incremental global routing,
# buffered 85 nets over the blocks at the top and lost 90 ps of setup.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_electrical $level_dir/reports/5_eco_electrical_rounds.rpt "after the timing rounds"

# Place decoupling cells in the gaps nearest the clock trees' buffers, ahead of the last routing pass
# The repair rounds lay the rows' spacer cells again with the masters that
# they find there. Decap cells are all of an even number of sites and cannot
# fill an odd gap, so with decaps in place every round was undone.
place_decaps $decap_prefix $decap_cells $decap_budget_ff [clock_tree_points] $decap_reach \
  $decap_gap_share $decap_gap_keep $level_dir/reports/5_eco_decap.tsv
global_connect
require_legal_placement $level_dir/reports/5_eco_decap_placement.rpt

# Route once more where the rounds and the decap cells left violations, then route the named nets afresh, and stop unless none remain
if {[route_violations $level_dir/reports/5_eco_route_left.rpt] > 0} {
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $level_dir/reports/5_eco_route_drc.rpt
}
if {[route_violations $level_dir/reports/5_eco_route_again.rpt] > 0} {
  reroute_violating_nets $level_dir/reports/5_eco_route_again.rpt $bottom_layer $top_layer \
    $level_dir/reports/5_eco_reroute_drc.rpt
}
require_clean_route $level_dir/reports/5_eco_route_check.rpt
require_clean_antennas $level_dir/reports/5_antenna.rpt
require_top_layer $top_layer

# Fill every gap in the rows with fillers of each threshold flavour
# Filler cells alone, since decap cells laid after routing can break spacing to wires.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
require_connected_supplies
require_legal_placement $level_dir/reports/5_eco_placement.rpt
require_clean_route $level_dir/reports/5_eco_route_check_filled.rpt

# Save before extraction, which drops the router's patches
save_stage $level_dir 5_eco

# Report slack per clock, electrical limits, the trees and the area after the ECO
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_corner_slack max SS $level_dir/reports/5_eco_setup_paths.rpt "after the ECO"
report_corner_slack min FF $level_dir/reports/5_eco_hold_paths.rpt "after the ECO"
report_corner_slack min SS $level_dir/reports/5_eco_hold_slow_paths.rpt "after the ECO"
report_electrical $level_dir/reports/5_eco_electrical.rpt "after the ECO"
report_clock_trees "after the ECO" $corners $level_dir/reports/5_eco_latencies.txt
report_cell_area "after the ECO"
