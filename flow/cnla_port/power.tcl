# Partition power grid

source flow/lib/flow.tcl
source flow/cnla_port/settings.tcl
set_thread_count $thread_count
open_stage $level_dir 1_floorplan $liberty_files $dont_use $sdc_file

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
require_connected_supplies

# Rails on M1 and M2, straps on M5 that the top joins from above
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $strap_layer]
pdngen

# Stop on a broken grid
require_power_grid $level_dir {VDD VSS}

save_stage $level_dir 2_power
