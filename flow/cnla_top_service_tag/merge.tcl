# Service-tag ECO: top GDS with the changed partition

source flow/lib/flow.tcl
source flow/cnla_top_service_tag/settings.tcl
file mkdir $level_dir

# Merge the kit's cells and the changed partition into release 1.2's top layout
set klayout [expr {[info exists ::env(KLAYOUT)] ? $::env(KLAYOUT) : "klayout"}]
set layouts [lmap flavour {R L SL} {file join $platform_dir gds asap7sc7p5t_28_${flavour}_220121a.gds}]
lappend layouts $partition_dir/final.gds
exec {*}$klayout -zz -rd def_file=$start_dir/6_final.def -rd out_file=$level_dir/6_final.gds \
  -rd tech_file=$platform_dir/KLayout/asap7.lyt -rd lef_files=$lef_files -rd gds_files=$layouts \
  -rd abstract_cells=[list $tag_sram $sum_sram] -r flow/lib/merge_gds.py >@ stdout 2>@ stderr
file copy -force $level_dir/6_final.gds $level_dir/final.gds
puts "Stage: wrote $level_dir/final.gds from $start_dir/6_final.def and $partition_dir/final.gds"

# Keep the top's DEF and netlist beside it, as the ECO's final layout, which
# sign-off holds to release 1.2's
file copy -force $start_dir/6_final.def $level_dir/final.def
file copy -force $start_dir/6_final.v $level_dir/6_final.v
puts "Stage: wrote $level_dir/final.def and 6_final.v, release 1.2's top unchanged"
