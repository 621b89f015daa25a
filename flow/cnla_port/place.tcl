# Partition placement

source flow/lib/flow.tcl
source flow/cnla_port/settings.tcl
set_thread_count $thread_count
open_stage $level_dir 2_power $liberty_files $dont_use $sdc_file
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place globally for wire length and timing
global_placement -timing_driven -routability_driven -density $placement_density

# Stitch the scan chains by location
scan_stitch $scan_chains $scan_first_bit $scan_band $scan_buffer

# Place the spare islands on their grid over the core, clear of the MAC strip
# They come after the stitch, so that no spare flip-flop joins a chain.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {double($value) / $dbu}}]
lassign $core_box core_left core_bottom core_right core_top
set mac_strip [list $core_left [expr {$core_top - $spare_mac_strip}] $core_right $core_top]
place_spare_islands $spare_prefix $spare_island $spare_sequential $core_box $spare_grid [list $mac_strip] 0 \
  $level_dir/reports/3_spares.tsv

# Report slack as placed, for the logic's own paths
estimate_parasitics -placement
report_clock_slack $level_dir/reports/3_global_paths.rpt $report_path_count "global placement"

# Repair slew, load and fanout, then setup, and legalise
repair_design
repair_timing -setup
detailed_placement
global_connect
require_connected_supplies
require_legal_placement $level_dir/reports/3_placement.rpt
require_clean_setup $level_dir/reports/3_setup.rpt $fatal_setup_checks

# Report utilisation, slack per clock and congestion
puts [format "Placement: utilisation %.1f%%" [expr {100 * [utilisation {}]}]]
report_flavours
estimate_parasitics -placement
report_clock_slack $level_dir/reports/3_paths.rpt $report_path_count "after repair"
report_congestion $level_dir/reports/3_congestion.rpt $congestion_iterations

save_stage $level_dir 3_place
