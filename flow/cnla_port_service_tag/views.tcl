# Service-tag ECO: partition views for the top

source flow/lib/flow.tcl
source flow/lib/clock.tcl
source flow/lib/views.tcl
source flow/cnla_port_service_tag/settings.tcl
set_thread_count $thread_count

# Load one corner per session, because with several loaded the fast view takes the slow clock-to-output times
set corner $::env(VIEW_CORNER)
set corner_liberty [corner_liberty $platform_dir $corner {R L SL}]
open_stage $level_dir 6_final $corner_liberty $dont_use $model_sdc_file
read_constraints_on_tree $model_sdc_file func

# Time the view on an extraction of the routed wires
read_signoff_parasitics $level_dir $corner $lef_files $platform_dir $thread_count

# Write the timing model of this corner
write_timing_model -library_name ${design}_$corner $level_dir/${design}_$corner.lib
puts "Views: wrote $level_dir/${design}_$corner.lib from the changed partition"

# Write the abstract once, from the slow session
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $level_dir/$design.lef
  puts "Views: wrote $level_dir/$design.lef"
}
