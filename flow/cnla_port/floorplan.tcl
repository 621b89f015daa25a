# Partition floorplan

source flow/lib/flow.tcl
source flow/cnla_port/settings.tcl
set_thread_count $thread_count
file mkdir $level_dir/reports

# Read the netlist and constraints
read_kit $lef_files $liberty_files $dont_use
read_verilog $netlist
link_design $design
read_constraints $sdc_file
source $platform_dir/setRC.tcl

# Stop on untimed paths
require_clean_setup $level_dir/reports/1_setup.rpt $fatal_setup_checks

# Report what the synthesized area asks of the held die
set cell_area [standard_cell_area]
set scan_growth [scan_area_growth $scan_swap_map $scan_exclude]
set core_needed [expr {($cell_area + $scan_growth) * (1.0 + $growth_allowance) / $target_utilisation}]
set core_area [expr {($die_width - 2 * $core_margin) * ($die_height - 2 * $core_margin)}]
puts [format "Floorplan: synthesized cells %.1f um2, scan swap adds %.1f um2, %.0f%% allowed for tree and repair" \
  $cell_area $scan_growth [expr {100 * $growth_allowance}]]
puts [format "Floorplan: core needs %.1f um2 at %.0f%%, die %.3f x %.3f um holds %.1f um2, %.1f%% foreseen" \
  $core_needed [expr {100 * $target_utilisation}] $die_width $die_height $core_area \
  [expr {100 * $target_utilisation * $core_needed / $core_area}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# Place the MAC stream on the outer edge, its clock and reset in the middle
set middle [expr {$die_width / 2}]
set mac [port_names $mac_ports]
set half [expr {[llength $mac] / 2}]
place_pin_row [lrange $mac 0 [expr {$half - 1}]] top $core_margin [expr {$middle - 1.0}] $pin_layer
place_edge_pin rx_clk top [expr {$middle - 0.24}] $pin_layer
place_edge_pin rx_rst_n top [expr {$middle + 0.24}] $pin_layer
place_pin_row [lrange $mac $half end] top [expr {$middle + 1.0}] [expr {$die_width - $core_margin}] $pin_layer

# Place the core side on the inner edge, time count west and test pins east
set event [port_names {evt_data*}]
set event_half [expr {[llength $event] / 2}]
place_pin_row [port_names {tc_gray*}] bottom $core_margin [expr {0.16 * $die_width}] $pin_layer
place_pin_row [lrange $event 0 [expr {$event_half - 1}]] bottom [expr {0.18 * $die_width}] [expr {$middle - 1.5}] $pin_layer
place_pin_row {evt_pop core_rst_n core_clk evt_valid} bottom [expr {$middle - 1.0}] [expr {$middle + 1.0}] $pin_layer
place_pin_row [lrange $event $event_half end] bottom [expr {$middle + 1.5}] [expr {0.82 * $die_width}] $pin_layer
place_pin_row [port_names $test_ports] bottom [expr {0.84 * $die_width}] [expr {$die_width - $core_margin}] $pin_layer

# Insert well taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master

# Swap flip-flops for scan flops
scan_swap $scan_swap_map $scan_exclude $scan_enable

save_stage $level_dir 1_floorplan
