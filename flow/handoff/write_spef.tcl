# Parasitics of a final layout

source flow/lib/setup.tcl
source flow/$::env(SPEF_LEVEL)/settings.tcl

# Read the final DEF over the level's views
# The open extractor runs here, as in sign-off and the flat check, because
# the router's own extraction reads about 12% more wire capacitance.
foreach lef $lef_files {
  read_lef $lef
}
read_def $level_dir/final.def

# Give the cuts the platform's via resistances in ohms, which the technology LEF lacks, with V9 as V8
foreach {layer ohms} {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Extract with the kit's one set of rules, which serves every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(FINAL_SPEF)
puts "Views: wrote $::env(FINAL_SPEF) from $level_dir/final.def"
