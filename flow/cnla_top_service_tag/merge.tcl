# Service-tag ECO: top layout with the changed partition

source flow/lib/flow.tcl
source flow/cnla_top_service_tag/settings.tcl
file mkdir $level_dir

# Read release 1.2's top over the changed partition's abstract and save it as
# the ECO's own database, DEF and netlist, which sign-off holds to release 1.2's
foreach lef $lef_files {
  read_lef $lef
}
read_def $start_dir/6_final.def
write_db $level_dir/6_final.odb
write_def $level_dir/6_final.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $level_dir/6_final.v
file copy -force $level_dir/6_final.def $level_dir/final.def
puts "Stage: wrote $level_dir/6_final.odb, 6_final.def, final.def and 6_final.v from release 1.2's top"

# Merge the kit's cells and the changed partition into the top's layout
set klayout [expr {[info exists ::env(KLAYOUT)] ? $::env(KLAYOUT) : "klayout"}]
set layouts [lmap flavour {R L SL} {file join $platform_dir gds asap7sc7p5t_28_${flavour}_220121a.gds}]
lappend layouts $partition_dir/final.gds
exec {*}$klayout -zz -rd def_file=$level_dir/6_final.def -rd out_file=$level_dir/6_final.gds \
  -rd tech_file=$platform_dir/KLayout/asap7.lyt -rd lef_files=$lef_files -rd gds_files=$layouts \
  -rd abstract_cells=[list $tag_sram $sum_sram] -r flow/lib/merge_gds.py >@ stdout 2>@ stderr
file copy -force $level_dir/6_final.gds $level_dir/final.gds
puts "Stage: wrote $level_dir/final.gds with $partition_dir/final.gds merged in"
