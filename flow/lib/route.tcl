# Routing checks and figures

# Route globally and stop on overflow
proc global_route_clean {report_file} {
  tee -file $report_file {global_route -verbose -allow_congestion}
  set stream [open $report_file]
  set lines [split [read $stream] "\n"]
  close $stream

  # Read the final congestion table, whose last column is the overflow
  set final 0
  set overflow ""
  foreach line $lines {
    if {[string match "*Final congestion report*" $line]} {
      set final 1
    }
    if {$final && [regexp {^\s*(M\d+|Total)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+\d+\s+/\s+\d+\s+/\s+(\d+)} $line -> layer resource demand usage total]} {
      puts [format "Routing: global route, %-5s %6.2f%% of %d tracks used, overflow %d" $layer $usage $resource $total]
      if {$layer eq "Total"} {
        set overflow $total
      }
    }
    if {[string match "*GRT-9011*" $line]} {
      puts "Routing: [string trim [regsub {^\[INFO GRT-9011\]} $line {}]]"
    }
  }
  if {$overflow eq ""} {
    error "no final congestion table in $report_file"
  }
  if {$overflow > 0} {
    error "global route ends with an overflow of $overflow, see $report_file"
  }
}

# Count the router's violations that are left
proc route_violations {report_file} {
  tee -variable printed [list detailed_route -check_only -output_drc $report_file]
  set counts [regexp -all -inline {Number of violations = (\d+)} $printed]
  if {[llength $counts] == 0} {
    error "the router's check printed no count of violations"
  }
  set count [lindex $counts end]
  puts "Routing: $count violations left after detailed routing"
  return $count
}

# Stop unless the router's check finds no violation
proc require_clean_route {report_file} {
  set count [route_violations $report_file]
  if {$count > 0} {
    error "$count routing violations remain, see $report_file"
  }
}

# Stop on antenna violations
# Say so where the technology gives no antenna rule, since the check can then find nothing.
proc require_clean_antennas {report_file} {
  set ruled {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer hasDefaultAntennaRule]} {
      lappend ruled [$layer getName]
    }
  }
  set count [check_antennas -report_file $report_file]
  if {[llength $ruled] == 0} {
    puts "Routing: $count antenna violations, with no antenna rule in the technology LEF to check against"
  } else {
    puts "Routing: $count antenna violations against the rules of [join $ruled {, }]"
  }
  if {$count > 0} {
    error "$count nets break the antenna rules, see $report_file"
  }
}

# Stop where a signal wire or via lies above the top routing layer
proc require_top_layer {top_layer} {
  set tech [ord::get_db_tech]
  set top_level [[$tech findLayer $top_layer] getRoutingLevel]
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  set above {}
  set lengths [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set layer [[$shape getTechVia] getTopLayer]
      } else {
        set layer [$shape getTechLayer]
        dict incr lengths [$layer getName] [$shape getLength]
      }
      if {[$layer getRoutingLevel] > $top_level && [$net getName] ni $above} {
        lappend above [$net getName]
      }
    }
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach layer [lsort [dict keys $lengths]] {
    puts [format "Routing: %s carries %.0f um of signal and clock wire" $layer [expr {double([dict get $lengths $layer]) / $dbu}]]
  }
  if {[llength $above] > 0} {
    error "[llength $above] nets are routed above $top_layer: [lrange $above 0 7]"
  }
  puts "Routing: no signal or clock wire above $top_layer"
}

# Stop where an input port meets logic without a buffer of its own
proc require_input_buffers {exempt} {
  set bare {}
  set buffered 0
  foreach port [[ord::get_db_block] getBTerms] {
    set name [$port getName]
    set net [$port getNet]
    if {[$port getIoType] ne "INPUT" || $name in $exempt || $net eq "NULL" || [$net getITermCount] == 0} {
      continue
    }
    # Hold repair may put the kit's hold buffers (HB) in front of a port's own buffer
    set loads [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
    if {[llength [lsearch -all -inline -not -regexp $loads {^(BUF|HB)}]] > 0} {
      lappend bare $name
    } else {
      incr buffered
    }
  }
  if {[llength $bare] > 0} {
    error "[llength $bare] input ports meet logic without a buffer: [lrange $bare 0 7]"
  }
  puts "Ports: each of $buffered loaded inputs drives buffers alone"
}

# Count slew, capacitance and fanout violations at the loaded corners and write them out
proc report_electrical {report_file moment} {
  tee -file $report_file {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  set counts [dict create \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count] \
    fanout [sta::max_fanout_violation_count]]
  puts "Electrical: $moment, [join [lmap {kind count} $counts {format "%d %s" $count $kind}] {, }] violations"
  return [expr {[dict get $counts slew] + [dict get $counts capacitance] + [dict get $counts fanout]}]
}

# Take the wires off the nets that the router's report names, and route them again
# The router keeps a short against a partition's edge through its own
# repair passes, but routes such a net clean from its guides.
proc reroute_violating_nets {report_file bottom_layer top_layer drc_file} {
  set stream [open $report_file]
  set names [lsort -unique [regexp -all -inline {net:[^ \t\n]+} [read $stream]]]
  close $stream
  set block [ord::get_db_block]
  set cleared 0
  foreach name $names {
    set net [$block findNet [string range $name 4 end]]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  puts "Routing: took the wires off $cleared nets that the router's check names, to route them again"
  if {$cleared == 0} {
    error "no signal net to route again in $report_file"
  }
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -output_drc $drc_file
}
