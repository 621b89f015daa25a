# Partition views for the top

source flow/lib/flow.tcl
source flow/cnla_port/settings.tcl
set_thread_count $thread_count

# Load one corner per session, because with several loaded the fast view takes the slow clock-to-output times
set corner $::env(VIEW_CORNER)
set corner_liberty [kit_liberty $platform_dir $corner {R L SL}]
open_stage $level_dir 3_place $corner_liberty $dont_use $model_sdc_file
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# Write the timing model of this corner
write_timing_model -library_name ${design}_$corner $level_dir/${design}_$corner.lib
puts "Views: wrote $level_dir/${design}_$corner.lib"

# Write the abstract once, from the slow session
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $level_dir/$design.lef
  puts "Views: wrote $level_dir/$design.lef"
}
