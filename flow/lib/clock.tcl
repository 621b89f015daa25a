# Corners, clock trees and stage figures

# Name the Liberty files of one corner, each only once
# Some of the kit's file names are links to others, and a library read twice
# takes its delays from the second copy.
proc corner_liberty {platform_dir corner flavours} {
  set files {}
  set targets {}
  foreach file [kit_liberty $platform_dir $corner $flavours] {
    set target [file normalize $file]
    if {[file type $file] eq "link"} {
      set target [file normalize [file join [file dirname $file] [file readlink $file]]]
    }
    if {$target ni $targets} {
      lappend targets $target
      lappend files $file
    }
  }
  return $files
}

# Open a saved stage timed at several corners
proc open_stage_at_corners {level_dir stage platform_dir corners flavours dont_use sdc_file} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [corner_liberty $platform_dir $corner $flavours] {
      read_liberty -corner $corner $file
    }
  }
  read_db $level_dir/$stage.odb
  set_dont_use $dont_use
  read_constraints $sdc_file
}

# Read the constraints again once the tree stands
# Port budgets count from the registers' mean clock arrival, which the
# constraints find only when clock_tree_built is set. The timing graph is
# built ahead of the reading, so that the libraries' warnings on it (arcs
# missing from the fast corner's XOR and XNOR cells) are not taken for the
# constraints' own. The session's first mode is replaced by an empty one,
# since reading over it would warn where an input delay without -add_delay
# replaces one of another clock.
proc read_constraints_on_tree {sdc_file mode} {
  with_output_to_variable graph_messages {report_worst_slack -max}
  set_mode $mode
  set ::clock_tree_built 1
  read_constraints $sdc_file
  set_propagated_clock [all_clocks]
}

# Test whether a port is an input that drives nothing
proc unloaded_input {name} {
  set port [[ord::get_db_block] findBTerm $name]
  if {$port eq "NULL" || [$port getIoType] ne "INPUT"} {
    return 0
  }
  set net [$port getNet]
  return [expr {$net eq "NULL" || [$net getITermCount] == 0}]
}

# Stop on constraint gaps once the tree stands
# Once port delays name a register's clock pin, the timer lists every input
# port that drives nothing (unread bits of mac_tkeep) as an unconstrained
# endpoint. Those are left out here, and every other gap stops the stage as
# it does before the tree.
proc require_clean_setup_on_tree {report_file fatal_checks} {
  require_clean_setup $report_file [lsearch -all -inline -not $fatal_checks unconstrained]
  set stream [open $report_file]
  set lines [split [read $stream] "\n"]
  close $stream

  # Collect the pins listed under the warning on unconstrained endpoints
  set listed 0
  set unloaded 0
  set open {}
  foreach line $lines {
    if {[string match "Warning:*" $line]} {
      set listed [string match -nocase "*unconstrained endpoint*" $line]
      continue
    }
    if {!$listed || ![string match "  *" $line]} {
      continue
    }
    set name [string trim $line]
    if {[unloaded_input $name]} {
      incr unloaded
    } elseif {[llength [get_pins -quiet $name]] != 1 || ![bounded_by_max_delay $name]} {
      lappend open $name
    }
  }
  if {[llength $open] > 0} {
    error "check_setup lists [llength $open] unconstrained endpoints: [lrange $open 0 7]"
  }
  puts "Constraints: no unconstrained endpoint but $unloaded input ports that drive nothing"
}

# List the clocks that reach registers
proc register_clocks {} {
  set clocks {}
  foreach clock [all_clocks] {
    set name [get_full_name $clock]
    if {[llength [all_registers -rise_clock $name -edge_triggered -clock_pins]] > 0} {
      lappend clocks $name
    }
  }
  return $clocks
}

# Find each register's clock latency at one corner, midway between early and late
proc register_latencies {clock corner} {
  set latencies [dict create]
  set head "($clock ^) r "
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set at [string first $head $text]
    if {$at < 0} {
      continue
    }
    if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
      dict set latencies [get_full_name $pin] [expr {($early + $late) / 2.0}]
    }
  }
  return $latencies
}

# Report insertion delay, skew and clock pin slew of every clock at every corner
proc report_clock_trees {moment corners report_file} {
  set stream [open $report_file w]
  foreach clock [register_clocks] {
    foreach corner $corners {
      set latencies [register_latencies $clock $corner]
      if {[dict size $latencies] == 0} {
        error "$clock reaches no register at $corner"
      }
      set values [lsort -real [dict values $latencies]]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set early [lindex $values 0]
      set late [lindex $values end]
      puts [format "Clocks: %s, %-8s at %s: insertion %6.1f ps (mean %6.1f), skew %5.1f ps over %d registers" \
        $moment $clock $corner $late $mean [expr {$late - $early}] [llength $values]]
      dict for {pin latency} $latencies {
        puts $stream [format "%s %s %s %.1f" $clock $corner $pin $latency]
      }
    }
    set slew 0.0
    set worst ""
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      set value [get_property $pin slew_max]
      if {$value > $slew} {
        set slew $value
        set worst [get_full_name $pin]
      }
    }
    puts [format "Clocks: %s, %-8s slowest edge at a register %5.1f ps, at %s" $moment $clock $slew $worst]
  }
  close $stream
}

# Report the worst slack into each clock's registers at one corner and write its worst paths
# Paths under set_max_delay form groups of their own, so paths are taken by
# the clock that captures them rather than by group.
proc report_corner_slack {side corner report_file moment} {
  set word [expr {$side eq "max" ? "setup" : "hold"}]
  set stream [open $report_file w]
  close $stream
  foreach clock [register_clocks] {
    set ends [find_timing_paths -to [get_clocks $clock] -path_delay $side -scenes $corner -sort_by_slack -group_path_count 1]
    if {[llength $ends] == 0} {
      puts "Timing: $moment, $clock has no $word path at $corner"
      continue
    }
    set end [lindex $ends 0]
    foreach path $ends {
      if {[get_property $path slack] < [get_property $end slack]} {
        set end $path
      }
    }
    set failing_paths [find_timing_paths -to [get_clocks $clock] -path_delay $side -scenes $corner -slack_max 0 \
      -group_path_count 100000 -endpoint_path_count 1]
    set failing [llength $failing_paths]
    set total 0.0
    foreach path $failing_paths {
      set total [expr {$total + [get_property $path slack]}]
    }
    puts [format "Timing: %s, %-8s %-5s at %s worst slack %7.1f ps, total %.1f ps, %d failing endpoints, to %s" \
      $moment $clock $word $corner [get_property $end slack] $total $failing [get_full_name [get_property $end endpoint]]]
    report_checks -to [get_clocks $clock] -path_delay $side -scenes $corner -group_path_count 5 -endpoint_path_count 1 \
      -fields {fanout capacitance slew} -digits 1 >> $report_file
  }
}

# Report the cell area, utilisation and threshold flavours, leaving fillers out
proc report_cell_area {moment} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  set cells 0
  set flavours [dict create R 0 L 0 SL 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cells
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
      dict incr flavours $flavour
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  puts [format "Area: %s, %d cells, %.1f um2, utilisation %.1f%%, RVT %.1f%%, LVT %.1f%%, SLVT %.1f%%" \
    $moment $cells $area [expr {100.0 * $area / $core_area}] \
    [expr {100.0 * [dict get $flavours R] / $cells}] [expr {100.0 * [dict get $flavours L] / $cells}] \
    [expr {100.0 * [dict get $flavours SL] / $cells}]]
}
