# Partition views for the top

source flow/lib/flow.tcl
source flow/lib/clock.tcl
source flow/lib/views.tcl
source flow/cnla_port/settings.tcl
set_thread_count $thread_count

# Load one corner per session, because with several loaded the fast view takes the slow clock-to-output times
# The routed partition is used, so that the views carry its built clock
# trees and extracted wires. A view of the placement would give the top
# ideal clocks inside the partition.
set corner $::env(VIEW_CORNER)
set corner_liberty [corner_liberty $platform_dir $corner {R L SL}]
open_stage $level_dir 6_final $corner_liberty $dont_use $model_sdc_file
read_constraints_on_tree $model_sdc_file func

# Write into VIEW_DIR where it is given, beside the level's database otherwise
set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : $level_dir}]
file mkdir $view_dir

# Time the view on sign-off's extraction of the routed wires
read_signoff_parasitics $level_dir $view_dir $corner $lef_files $platform_dir $thread_count

# Write the timing model of this corner
write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib
puts "Views: wrote $view_dir/${design}_$corner.lib from the routed partition"

# Write the abstract once, from the slow session
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  puts "Views: wrote $view_dir/$design.lef"
}
