# Stage reports

# Work out utilisation over the core less the footprints of hardened blocks
proc utilisation {footprint_masters} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set footprint [block_area $footprint_masters]
  set used [expr {[standard_cell_area] + [block_area [macro_masters]] - $footprint}]
  return [expr {$used / ($core_area - $footprint)}]
}

# List the masters of all block instances
proc macro_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ni $masters} {
      lappend masters [$master getName]
    }
  }
  return $masters
}

# Count the standard cells of each threshold flavour
proc flavour_counts {} {
  set counts [dict create R 0 L 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]} {
      dict incr counts $flavour
    }
  }
  return $counts
}

# Report the share of each threshold flavour
proc report_flavours {} {
  set counts [flavour_counts]
  set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
  puts [format "Placement: %d cells, RVT %.1f%%, LVT %.1f%%, SLVT %.1f%%" $total \
    [expr {100.0 * [dict get $counts R] / $total}] [expr {100.0 * [dict get $counts L] / $total}] \
    [expr {100.0 * [dict get $counts SL] / $total}]]
}

# Report the worst setup slack of each clock and write its worst paths
proc report_clock_slack {report_file path_count moment} {
  set stream [open $report_file w]
  close $stream
  foreach clock [get_clocks *] {
    set name [get_full_name $clock]
    set ends [find_timing_paths -path_group $name -path_delay max -sort_by_slack -group_path_count 1]
    if {[llength $ends] == 0} {
      puts "Timing: $moment, $name has no constrained setup path"
      continue
    }
    set end [lindex $ends 0]
    set slack [get_property $end slack]
    set startpoint [get_full_name [get_property $end startpoint]]
    set endpoint [get_full_name [get_property $end endpoint]]
    set failing_paths [find_timing_paths -path_group $name -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
    set failing [llength $failing_paths]
    set total 0.0
    foreach path $failing_paths {
      set total [expr {$total + [get_property $path slack]}]
    }
    puts [format "Timing: %s, %-9s worst slack %8.1f ps, total %.1f ps, %d failing endpoints, from %s to %s" \
      $moment $name $slack $total $failing $startpoint $endpoint]
    report_checks -path_group $name -path_delay max -group_path_count $path_count -endpoint_path_count 1 \
      -fields {fanout capacitance slew} -digits 1 >> $report_file
  }
}

# Route globally for a short while and report the congestion
proc report_congestion {report_file iterations} {
  tee -file $report_file [list global_route -congestion_iterations $iterations -allow_congestion -verbose]
  set stream [open $report_file]
  set text [read $stream]
  close $stream
  set found 0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(M\d+|Total)\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s+/\s+\d+\s+/\s+\d+} $line]} {
      puts "Congestion: [string trim $line]"
      set found 1
    }
  }
  if {!$found} {
    error "no congestion table in $report_file"
  }
}

# Find the worst share of east-west tracks that global routes take across vertical cuts of a span
proc worst_crossing {layers from to step} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set cuts {}
  for {set x [expr {round($from * $dbu)}]} {$x <= round($to * $dbu)} {incr x [expr {round($step * $dbu)}]} {
    lappend cuts $x
  }

  # Count the tracks of each layer that no macro blocks at each cut
  set capacity [dict create]
  foreach x $cuts {
    dict set capacity $x 0
    foreach name $layers {
      set layer [$tech findLayer $name]
      set blocked {}
      foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
          continue
        }
        set box [$inst getBBox]
        if {[$box xMin] >= $x || [$box xMax] <= $x} {
          continue
        }
        foreach obstruction [[$inst getMaster] getObstructions] {
          if {[$obstruction getTechLayer] eq $layer} {
            lappend blocked [list [$box yMin] [$box yMax]]
            break
          }
        }
      }
      foreach y [[$block findTrackGrid $layer] getGridY] {
        set free [expr {$y > [$core yMin] && $y < [$core yMax]}]
        foreach span $blocked {
          if {$y >= [lindex $span 0] && $y <= [lindex $span 1]} {
            set free 0
          }
        }
        dict incr capacity $x $free
      }
    }
  }

  # Count the guides that run through each cut on those layers
  set used [dict create]
  foreach x $cuts {
    dict set used $x 0
  }
  foreach net [$block getNets] {
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getName] ni $layers} {
        continue
      }
      set box [$guide getBox]
      set half [expr {[$box dy] / 2}]
      foreach x $cuts {
        if {[$box xMin] < $x - $half && [$box xMax] > $x + $half} {
          dict incr used $x
        }
      }
    }
  }

  set worst {0 0 0 0}
  foreach x $cuts {
    set share [expr {double([dict get $used $x]) / max(1, [dict get $capacity $x])}]
    if {$share > [lindex $worst 0]} {
      set worst [list $share [expr {double($x) / $dbu}] [dict get $used $x] [dict get $capacity $x]]
    }
  }
  return $worst
}
