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
# Views of macros and partitions come in a dictionary from corner to files.
proc open_stage_at_corners {level_dir stage platform_dir corners flavours dont_use sdc_file {extra_liberty {}}} {
  define_corners {*}$corners
  foreach corner $corners {
    set files [corner_liberty $platform_dir $corner $flavours]
    if {[dict exists $extra_liberty $corner]} {
      lappend files {*}[dict get $extra_liberty $corner]
    }
    foreach file $files {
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

# Return the clock pins of the flip-flops that the named ports feed or are fed by
# Clock gates on these paths are left out, since only the registers carry
# the port budgets.
proc port_register_clock_pins {inputs outputs} {
  set flops [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set flops [get_full_name [get_cells -of_objects $pin]] $pin
  }
  set pins [dict create]
  foreach port [get_ports $inputs] {
    foreach cell [get_fanout -from $port -endpoints_only -only_cells] {
      set name [get_full_name $cell]
      if {[dict exists $flops $name]} {
        dict set pins $name [dict get $flops $name]
      }
    }
  }
  foreach port [get_ports $outputs] {
    foreach cell [get_fanin -to $port -startpoints_only -only_cells] {
      set name [get_full_name $cell]
      if {[dict exists $flops $name]} {
        dict set pins $name [dict get $flops $name]
      }
    }
  }
  return [dict values $pins]
}

# Find the net that a net's tree starts from, through buffers and inverters
proc tree_root_net {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $net
    }
    set master [[$driver getInst] getMaster]
    if {![regexp {^(BUF|INV)} [$master getName]]} {
      return $net
    }
    set input ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} {
      return $net
    }
    set net $input
  }
}

# Find the mean arrival of a clock at one corner, midway between early and late, at a pin
proc pin_clock_arrival {pin_name clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 [get_pins $pin_name]]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no arrival of $clock at $pin_name at $corner"
  }
  return [expr {($early + $late) / 2.0}]
}

# Take the clock pins of the gates that drive the named macros off their nets
# Each macro's clock comes through a clock gate of its own, which the tree
# builder would otherwise treat as a register of the tree. Returns for each
# gate its instance, its clock pin, its clock net, and the macro and its pin.
proc detach_gate_clock_pins {masters pin_name gate_pin} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $masters} {
      continue
    }
    set net [[$inst findITerm $pin_name] getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
      error "[$inst getName]/$pin_name has no driver"
    }
    set gate [[$net getFirstOutput] getInst]
    if {![string match ICG* [[$gate getMaster] getName]] || [llength [$net getITerms]] != 2} {
      error "[$inst getName]/$pin_name is not driven by a clock gate of its own"
    }
    set iterm [$gate findITerm $gate_pin]
    lappend detached [list [$gate getName] $gate_pin [[$iterm getNet] getName] [$inst getName] $pin_name]
    $iterm disconnect
  }
  puts "Clocks: took the clock pins of [llength $detached] macro clock gates off their nets for the tree"
  return $detached
}

# Hang each detached gate clock pin on the register tree
# Each gate is sized up, moved beside its macro's clock pin and fed from the net of
# the tree whose arrival, plus the gate and the wire to it, comes nearest
# the registers' mean latency less the offset. Gated branches are left out,
# since their root is a clock gate's output. The timing must see the built
# tree, so the clocks are propagated and the wires estimated before this runs.
proc attach_gate_clock_pins {detached gate_master clock corner gate_delay wire_delay reach tolerance offset} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $gate_master]
  if {$master eq "NULL"} {
    error "no cell $gate_master"
  }

  # List the nets of each tree with their drivers' places and arrivals
  set candidates {}
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set root [[tree_root_net $net] getName]
    if {$root eq [$net getName]} {
      continue
    }
    lappend candidates [list $root $net {*}[pin_centre $driver] [[$driver getInst] getName]/[[$driver getMTerm] getName]]
  }

  # Aim at the registers' mean latency less the offset
  set latencies [dict values [register_latencies $clock $corner]]
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  set target [expr {$mean - $offset}]

  set arrivals [dict create]
  foreach entry $detached {
    lassign $entry gate_name gate_pin root_name macro_name macro_pin
    set gate [$block findInst $gate_name]
    lassign [pin_centre [[$block findInst $macro_name] findITerm $macro_pin]] x y

    # Score each net of the same tree within reach by its arrival and
    # distance, reaching twice as far while none comes within tolerance
    set best ""
    set best_score 0
    for {set within $reach} {($best eq "" || $best_score > $tolerance) && $within <= 8 * $reach} {set within [expr {2 * $within}]} {
      foreach candidate $candidates {
        lassign $candidate root net driver_x driver_y driver_pin
        set distance [expr {double(abs($driver_x - $x) + abs($driver_y - $y)) / $dbu}]
        if {$root ne $root_name || $distance > $within} {
          continue
        }
        if {![dict exists $arrivals $driver_pin]} {
          dict set arrivals $driver_pin [pin_clock_arrival $driver_pin $clock $corner]
        }
        set expected [expr {[dict get $arrivals $driver_pin] + $gate_delay + $wire_delay * $distance}]
        set score [expr {abs($expected - $target)}]
        if {$best eq "" || $score < $best_score} {
          set best $net
          set best_score $score
          set best_expected $expected
        }
      }
    }
    if {$best eq ""} {
      error "no net of the tree from $root_name within [expr {8 * $reach}] um of $macro_name/$macro_pin"
    }

    # Move the gate beside the macro's pin, size it for the pin and feed it from that net
    $gate swapMaster $master
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    [$gate findITerm $gate_pin] connect $best
    puts [format "Clocks: %s beside %s on %s, expected at %.1f ps against the registers' %.1f ps less %.1f ps at %s" \
      $gate_name $macro_name [$best getName] $best_expected $mean $offset $corner]
  }
  puts "Clocks: hung [llength $detached] macro clock gates on the register tree"
}

# Find the centre of a pin's first shape
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
