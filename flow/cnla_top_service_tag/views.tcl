# Service-tag ECO: top timing views

source flow/lib/flow.tcl
source flow/lib/clock.tcl
source flow/lib/views.tcl
source flow/cnla_top_service_tag/settings.tcl
set_thread_count $thread_count

# Load one corner per session, because with several loaded the fast view takes the slow clock-to-output times
# The top's layout is release 1.2's, but its arcs into the partitions follow
# the changed partition's views, so the top's views are written again.
set corner $::env(VIEW_CORNER)
set corner_liberty [concat [corner_liberty $platform_dir $corner {R L SL}] [dict get [corner_views $corner] $corner]]
open_stage $level_dir 6_final $corner_liberty $dont_use $model_sdc_file
read_constraints_on_tree $model_sdc_file func

# Time the view on an extraction of the routed wires
read_signoff_parasitics $level_dir $corner $lef_files $platform_dir $thread_count

# Write the timing model of this corner
write_timing_model -library_name ${design}_$corner $level_dir/${design}_$corner.lib
puts "Views: wrote $level_dir/${design}_$corner.lib from the top around the changed partition"
