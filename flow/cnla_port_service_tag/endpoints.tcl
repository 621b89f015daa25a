# Tag-test endpoints

# The 52 beat-0 registers that the tag test selects for: format, header_ok,
# ce, source_fold and destination_fold[31:16], as name and lowest bit
set tag_endpoints {u_parser.format 0 u_parser.header_ok 0 u_parser.ce 0 u_parser.source_fold 0 u_parser.destination_fold 16}

# Report the worst setup slack at SS and hold slack at FF into those registers
proc report_tag_endpoints {moment report_file} {
  global tag_endpoints
  set pins {}
  foreach {register lowest} $tag_endpoints {
    foreach inst [get_cells -quiet ${register}*] {
      set name [get_full_name $inst]
      if {![regexp "^[string map {. \\.} $register](\\\[(\\d+)\\\])?\\\$" $name -> - bit]} {
        continue
      }
      if {$bit eq "" || $bit >= $lowest} {
        lappend pins [get_pins -of_objects $inst -filter "name==D"]
      }
    }
  }
  set pins [lsort -unique [concat {*}$pins]]
  set stream [open $report_file w]
  puts $stream "moment\tside\tcorner\tendpoints\tworst_slack_ps\tendpoint"
  foreach {side corner} {max SS min FF} {
    set paths [find_timing_paths -to $pins -path_delay $side -scenes $corner -group_path_count [llength $pins] -endpoint_path_count 1]
    set worst ""
    set pin ""
    foreach path $paths {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set pin [get_full_name [get_property $path endpoint]]
      }
    }
    if {$worst eq ""} {
      error "no $side path reaches the tag-test registers at $corner"
    }
    puts $stream [format "%s\t%s\t%s\t%d\t%.1f\t%s" $moment $side $corner [llength $pins] $worst $pin]
    puts [format "Timing: %s, tag-test registers (%d) at %s: worst %s slack %.1f ps at %s" \
      $moment [llength $pins] $corner [expr {$side eq "max" ? "setup" : "hold"}] $worst $pin]
  }
  close $stream
  if {[llength $pins] != 52} {
    error "[llength $pins] tag-test registers found, 52 expected"
  }
}
