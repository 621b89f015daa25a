# Service-tag ECO: final layout

source flow/lib/flow.tcl
source flow/lib/clock.tcl
source flow/lib/route.tcl
source flow/cnla_port_service_tag/settings.tcl
source flow/cnla_port_service_tag/endpoints.tcl
set_thread_count $thread_count
file mkdir $level_dir/reports

# Read the spliced layout at the slow and fast corners
set corners {SS FF}
define_corners {*}$corners
foreach corner $corners {
  foreach file [corner_liberty $platform_dir $corner {R L SL}] {
    read_liberty -corner $corner $file
  }
}
foreach lef $lef_files {
  read_lef $lef
}
read_def $level_dir/5_spliced.def
set_dont_use $dont_use
read_constraints_on_tree $sdc_file func
source $platform_dir/setRC.tcl
set_extraction_rules_file $platform_dir/rcx_patterns.rules

# Check placement, routing and the top layer once more
set top_layer [lindex [split $signal_layers -] end]
require_legal_placement $level_dir/reports/6_placement.rpt
require_clean_route $level_dir/reports/6_route_check.rpt
require_top_layer $top_layer

# Write the database, DEF and netlist, the netlist without fill, decap and taps
save_stage $level_dir 6_final
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $level_dir/6_final.v
file copy -force $level_dir/6_final.def $level_dir/final.def
puts "Stage: wrote $level_dir/6_final.v and $level_dir/final.def"

# Write the spare list with the patch's spares marked
set stream [open $level_dir/used_spares.tsv]
set used [lsort -unique [lmap line [lrange [split [read $stream] "\n"] 1 end] {lindex [split $line "\t"] 0}]]
close $stream
write_spare_list $spare_prefix $level_dir/spares_all.tsv
set in [open $level_dir/spares_all.tsv]
set out [open $level_dir/spares.tsv w]
set header 1
set marked 0
foreach line [split [string trimright [read $in] "\n"] "\n"] {
  if {$header} {
    puts $out "$line\tuse"
    set header 0
    continue
  }
  set name [lindex [split $line "\t"] 0]
  set use [expr {$name in $used ? "service_tag" : "spare"}]
  if {$use ne "spare"} {
    incr marked
  }
  puts $out "$line\t$use"
}
close $in
close $out
file delete $level_dir/spares_all.tsv
if {$marked != [llength [lsearch -all -inline -not $used {}]]} {
  error "$marked spares marked, [llength $used] used"
}
puts "Spares: marked $marked used spares in $level_dir/spares.tsv"

# Merge the kit's cell layouts into the GDS with KLayout
set klayout [expr {[info exists ::env(KLAYOUT)] ? $::env(KLAYOUT) : "klayout"}]
set cell_gds [lmap flavour {R L SL} {file join $platform_dir gds asap7sc7p5t_28_${flavour}_220121a.gds}]
exec {*}$klayout -zz -rd def_file=$level_dir/6_final.def -rd out_file=$level_dir/6_final.gds \
  -rd tech_file=$platform_dir/KLayout/asap7.lyt -rd lef_files=$lef_files -rd gds_files=$cell_gds \
  -r flow/lib/merge_gds.py >@ stdout 2>@ stderr
file copy -force $level_dir/6_final.gds $level_dir/final.gds
puts "Stage: wrote $level_dir/final.gds"

# Report slack on extracted wires, the tag-test registers apart
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_corner_slack max SS $level_dir/reports/6_setup_paths.rpt "final"
report_corner_slack min FF $level_dir/reports/6_hold_paths.rpt "final"
report_corner_slack min SS $level_dir/reports/6_hold_slow_paths.rpt "final"
report_tag_endpoints "final" $level_dir/reports/6_tag_endpoints.tsv
report_clock_trees "final" $corners $level_dir/reports/6_latencies.txt
report_cell_area "final"
