# Top placement

source flow/lib/flow.tcl
source flow/cnla_top/settings.tcl
set_thread_count $thread_count
open_stage $level_dir 2_power $liberty_files $dont_use $sdc_file
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place globally for wire length and timing
global_placement -timing_driven -routability_driven -density $placement_density

# Stitch the scan chains by location
scan_stitch $scan_chains $scan_first_bit $scan_band $scan_buffer

# Place the spare islands on their grid over the spine, between the partition rows
# They come after the stitch, so that no spare flip-flop joins a chain.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set spine_bottom [$core yMin]
set spine_top [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition} {
    set box [$inst getBBox]
    if {[$box yMax] < $middle} {
      set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
    } else {
      set spine_top [expr {min($spine_top, [$box yMin])}]
    }
  }
}
set spine [lmap value [list [$core xMin] $spine_bottom [$core xMax] $spine_top] {expr {double($value) / $dbu}}]
puts [format "Spares: spine from y %.3f to %.3f um" [lindex $spine 1] [lindex $spine 3]]
place_spare_islands $spare_prefix $spare_island $spare_sequential $spine $spare_grid {} $macro_halo \
  $level_dir/reports/3_spares.tsv

# Report slack as placed, for the logic's own paths
estimate_parasitics -placement
report_clock_slack $level_dir/reports/3_global_paths.rpt $report_path_count "global placement"

# Repair slew, load and fanout, then setup, and legalise
repair_design
repair_timing -setup
detailed_placement

# Repair setup again on the legal placement
# Legalising moves the repeaters of the long spine wires, which cost one
# feed-through output 76 ps after the first repair.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
global_connect
require_connected_supplies
require_legal_placement $level_dir/reports/3_placement.rpt
require_clean_setup $level_dir/reports/3_setup.rpt $fatal_setup_checks
require_legal_macros

# Report utilisation, slack per clock and congestion
puts [format "Placement: utilisation %.1f%% outside the partitions" [expr {100 * [utilisation [list $partition]]}]]
report_flavours
estimate_parasitics -placement
report_clock_slack $level_dir/reports/3_paths.rpt $report_path_count "after repair"
report_congestion $level_dir/reports/3_congestion.rpt $congestion_iterations
set die [[ord::get_db_block] getDieArea]
set die_width [expr {double([$die xMax]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
lassign [worst_crossing $crossing_layers $side_margin [expr {$die_width - $side_margin}] $crossing_step] share x used tracks
puts [format "Congestion: worst east-west crossing at x %.1f um takes %d of %d tracks on %s (%.0f%%)" \
  $x $used $tracks [join $crossing_layers /] [expr {100 * $share}]]

save_stage $level_dir 3_place
