# Timing views

# Extract the routed wires as sign-off does, read them and stop where a driver with a load has none
# The router's extraction reaches the timer only through a parasitics file,
# and without one the partition's views saw no wires (mac_tready 52 ps early
# at SS against flat timing). It also reads about 12% more wire capacitance
# than the open extractor that sign-off and the flat check run, which left
# the MAC inputs' checks up to 16 ps off, so that extractor runs on the final
# DEF, in a session of its own because it cannot read the router's database.
# Each corner writes files of its own into the session's view folder, since
# the sessions may run side by side.
proc read_signoff_parasitics {level_dir view_dir corner lef_files platform_dir thread_count} {
  set parasitics_file $view_dir/views_$corner.spef
  set extraction_script $view_dir/views_${corner}_parasitics.tcl
  set stream [open $extraction_script w]
  foreach lef $lef_files {
    puts $stream [list read_lef $lef]
  }
  puts $stream [list read_def $level_dir/6_final.def]
  # Give the cuts the platform's via resistances in ohms, which the technology
  # LEF lacks, with V9 as V8
  foreach {layer ohms} {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    puts $stream "\[\[ord::get_db_tech\] findLayer $layer\] setResistance $ohms"
  }
  puts $stream "define_process_corner -ext_model_index 0 X"
  puts $stream [list extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules]
  puts $stream [list write_spef $parasitics_file]
  close $stream
  set extractor [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
  file mkdir $view_dir/logs
  exec $extractor -no_init -no_splash -threads $thread_count -exit $extraction_script \
    > $view_dir/logs/views_${corner}_parasitics.log 2>@1
  read_spef $parasitics_file

  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set bare {}
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {[string match "Found *" $name] || $name eq ""} {
      continue
    }
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
      set driver [get_ports -quiet $name]
    }
    if {$driver eq ""} {
      lappend bare $name
      continue
    }
    set net [get_nets -quiet -of_objects $driver]
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      lappend bare $name
    }
  }
  if {[llength $bare] > 0} {
    error "Views: [llength $bare] drivers with a load have no parasitics: [lrange $bare 0 4]"
  }
  puts "Views: timed with the extracted wires of $parasitics_file"
}
