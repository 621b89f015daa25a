# Service-tag ECO settings of the top

source flow/cnla_top/settings.tcl

# The top's layout is release 1.2's, around the changed partition
set start_dir $level_dir
set level_dir $build_root/cnla_top_service_tag
set partition_dir $build_root/cnla_port_service_tag
set lef_files [lreplace $lef_files end end $partition_dir/$partition.lef]
