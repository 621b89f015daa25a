# Partition final layout

source flow/lib/flow.tcl
source flow/lib/clock.tcl
source flow/lib/route.tcl
source flow/cnla_port/settings.tcl
set_thread_count $thread_count
file mkdir $level_dir/reports

# Open the routed stage with the ports timed against the tree
set corners {SS FF}
open_stage_at_corners $level_dir 5_eco $platform_dir $corners {R L SL} $dont_use $sdc_file
read_constraints_on_tree $sdc_file func
source $platform_dir/setRC.tcl
set_extraction_rules_file $platform_dir/rcx_patterns.rules

# Check the routing once more on the final database
set top_layer [lindex [split $signal_layers -] end]
require_legal_placement $level_dir/reports/6_placement.rpt
require_clean_route $level_dir/reports/6_route_check.rpt
require_top_layer $top_layer

# Check the input buffers, leaving out the clock roots and test_mode, which every mode holds constant
require_input_buffers {rx_clk core_clk test_mode}

# Write the database, DEF and netlist before extraction, which drops the router's patches
# The netlist leaves out fillers, decoupling cells and taps, which have no logic.
save_stage $level_dir 6_final
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $level_dir/6_final.v
write_spare_list $spare_prefix $level_dir/spares.tsv
file copy -force $level_dir/6_final.def $level_dir/final.def
puts "Stage: wrote $level_dir/6_final.v and $level_dir/final.def"

# Merge the kit's cell layouts into the GDS with KLayout
set klayout [expr {[info exists ::env(KLAYOUT)] ? $::env(KLAYOUT) : "klayout"}]
set cell_gds [lmap flavour {R L SL} {file join $platform_dir gds asap7sc7p5t_28_${flavour}_220121a.gds}]
exec {*}$klayout -zz -rd def_file=$level_dir/6_final.def -rd out_file=$level_dir/6_final.gds \
  -rd tech_file=$platform_dir/KLayout/asap7.lyt -rd lef_files=$lef_files -rd gds_files=$cell_gds \
  -r flow/lib/merge_gds.py >@ stdout 2>@ stderr
file copy -force $level_dir/6_final.gds $level_dir/final.gds
puts "Stage: wrote $level_dir/final.gds"

# Report slack per clock on extracted wires, the trees and the area
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_corner_slack max SS $level_dir/reports/6_setup_paths.rpt "final"
report_corner_slack min FF $level_dir/reports/6_hold_paths.rpt "final"
report_corner_slack min SS $level_dir/reports/6_hold_slow_paths.rpt "final"
report_clock_trees "final" $corners $level_dir/reports/6_latencies.txt
report_cell_area "final"
