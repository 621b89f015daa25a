# Top power grid

source flow/lib/flow.tcl
source flow/cnla_top/settings.tcl
set_thread_count $thread_count
open_stage $level_dir 1_floorplan $liberty_files $dont_use $sdc_file

# Connect every supply pin, memories and partitions included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
require_connected_supplies

# Rails and M5 straps as in the partition, under a mesh on M8 and M9 fed from the bumps
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $mesh_pitch -offset $mesh_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $strap_layer]
# Space the cuts of the stacks up to the mesh wider than the via generator
# would, since its arrays break the cut spacing rules of V6 and V8. Keep each
# stack from the M5 straps a few rows tall, because a stack as wide as the
# mesh strap leaves M6 pads taller than M6's 640 nm width limit (M6.W.2).
add_pdn_connect -grid core -layers [list $strap_layer M8] -cut_pitch $mesh_cut_pitch -max_rows $mesh_via_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $mesh_cut_pitch

# Join the memories' M4 pins to the M5 straps that cross them
define_pdn_grid -name memories -voltage_domains CORE -macro -cells [list $tag_sram $sum_sram] \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid memories -layers [list M4 $strap_layer]

# Join the partitions' M5 straps to the mesh from above
# Stop the top's own M5 straps a halo short of the partitions: one that ran
# up to a partition's edge beside a 24 nm pin left the router no way to the
# pin on M5, and its via from M6 shorted the partition's obstruction.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells [list $partition] \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid partitions -layers [list $strap_layer M8] -cut_pitch $mesh_cut_pitch -max_rows $mesh_via_rows
pdngen

# Stop on a broken grid
require_power_grid $level_dir {VDD VSS}

save_stage $level_dir 2_power
