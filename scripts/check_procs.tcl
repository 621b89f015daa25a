# Target check steps

set passed 0
set failed 0

# Record one verdict
proc verdict {ok text} {
  if {$ok} {
    puts "PASS: $text"
    incr ::passed
  } else {
    puts "FAIL: $text"
    incr ::failed
  }
}

# Stop at once on an input that cannot be read
proc give_up {text} {
  puts "FAIL: $text"
  incr ::failed
  finish
}

# Print the count of verdicts and set the exit status
proc finish {} {
  puts "$::check_name: $::passed passed, $::failed failed"
  exit [expr {$::failed > 0 ? 1 : 0}]
}

# Take a setting from the environment
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    give_up "setting $name is not given"
  }
  return $default
}

# Take a limit, which CHECK_LIMITS may tighten but never loosen
# CHECK_LIMITS holds name and value pairs, such as "core_skew 50".
proc limit {name default {tighter below}} {
  set value $default
  if {[info exists ::env(CHECK_LIMITS)] && [dict exists $::env(CHECK_LIMITS) $name]} {
    set value [dict get $::env(CHECK_LIMITS) $name]
    if {![string is double -strict $value]} {
      give_up "limit $name is not a number: $value"
    }
    if {($tighter eq "below" && $value > $default) || ($tighter eq "above" && $value < $default)} {
      give_up "limit $name may only be tightened from $default, not set to $value"
    }
    puts "Limits: $name set to $value (specification $default)"
  }
  return $value
}

# Require a readable file
proc require_file {path what} {
  if {![file readable $path] || [file size $path] == 0} {
    give_up "$what is missing or empty: $path"
  }
  puts "Inputs: $what $path"
}

# Read the kit's cell views of one corner and the SRAM views
# The SRAMs have a typical view only, which the constraints derate.
proc read_corner_views {platform_dir corner} {
  suppress_msg 1212
  set files [corner_liberty $platform_dir $corner {R L SL}]
  if {[llength $files] == 0} {
    give_up "no cell views for corner $corner under $platform_dir"
  }
  lappend files $platform_dir/lib/NLDM/fakeram_256x128.lib $platform_dir/lib/NLDM/fakeram_256x64.lib
  foreach file $files {
    if {[catch {read_liberty $file} message]} {
      give_up "cannot read $file: $message"
    }
  }
  puts "Inputs: [llength $files] cell views at $corner"
}

# Read netlists and link the design, allowing only physical cells without a view
proc link_netlists {top netlists} {
  foreach netlist $netlists {
    if {[catch {read_verilog $netlist} message]} {
      give_up "cannot read $netlist: $message"
    }
  }
  if {[catch {with_output_to_variable printed [list link_design $top]} message]} {
    give_up "cannot link $top: $message"
  }
  set missing {}
  foreach line [split $printed "\n"] {
    if {[regexp {module (\S+) not found} $line -> module]} {
      if {![regexp {^(TAPCELL|FILLER|DECAP)} $module] && $module ni $missing} {
        lappend missing $module
      }
    } elseif {[string match "*Warning*" $line] || [string match "*Error*" $line]} {
      give_up "linking $top: $line"
    }
  }
  if {[llength $missing] > 0} {
    give_up "linking $top left cells without a view: [lrange $missing 0 7]"
  }
  puts "Design: $top linked, [llength [get_cells -hierarchical *]] instances"
}

# Read one parasitics file and stop on any warning, such as a net or pin that the netlist lacks
proc read_parasitics {file {path ""}} {
  set options [expr {$path eq "" ? {} : [list -path $path]}]
  if {[catch {with_output_to_variable printed [list read_spef {*}$options $file]} message]} {
    give_up "cannot read parasitics $file: $message"
  }
  foreach line [split $printed "\n"] {
    if {[string match "*Warning*" $line] || [string match "*Error*" $line]} {
      give_up "parasitics $file [expr {$path eq "" ? "" : "under $path "}]do not fit the netlist: $line"
    }
  }
}

# Require parasitics on every net that drives a load
# Unread inputs and the unused carry outputs of half adders drive nothing and have none.
proc require_annotation {} {
  with_output_to_variable printed {report_parasitic_annotation -report_unannotated}
  set listed 0
  set bare {}
  set loadless 0
  set counted 0
  foreach line [split $printed "\n"] {
    if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
      set listed 1
      set counted 1
      continue
    }
    if {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
      if {$count > 0} {
        lappend bare "$count partially annotated"
      }
      set listed 0
      continue
    }
    if {!$listed || [string trim $line] eq ""} {
      continue
    }
    set name [string trim $line]
    set object [get_pins -quiet $name]
    if {[llength $object] == 1} {
      set nets [get_nets -quiet -of_objects $object]
    } elseif {[llength [get_ports -quiet $name]] == 1} {
      set nets [get_nets -quiet $name]
    } else {
      lappend bare $name
      continue
    }
    set loads 0
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
      incr loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
    if {$loads == 0} {
      incr loadless
    } else {
      lappend bare $name
    }
  }
  if {!$counted} {
    give_up "no parasitic annotation summary"
  }
  if {[llength $bare] == 0} {
    verdict 1 "parasitics on every driver with a load ($loadless drivers of no load have none)"
  } else {
    verdict 0 "parasitics missing on [llength $bare] drivers with a load: [lrange $bare 0 4]"
  }
}

# Read constraints and stop on any warning, which marks a constraint dropped or cut short
proc read_checked_constraints {sdc_file} {
  set ::clock_tree_built 1
  if {[catch {with_output_to_variable printed [list read_sdc $sdc_file]} message]} {
    give_up "cannot read $sdc_file: $message"
  }
  set warnings [lsearch -all -inline -regexp [split $printed "\n"] {Warning|Error}]
  if {[llength $warnings] > 0} {
    foreach warning [lrange $warnings 0 9] {
      puts "Constraints: $warning"
    }
    give_up "$sdc_file gave [llength $warnings] warnings"
  }
  set_propagated_clock [all_clocks]
  puts "Constraints: read $sdc_file without warnings, clocks [lsort [lmap clock [all_clocks] {get_full_name $clock}]]"
}

# Name the session's one scene, which the flow's latency report takes
proc session_scene {} {
  set scenes [sta::scenes]
  if {[llength $scenes] != 1} {
    give_up "expected one scene in the session, found [llength $scenes]"
  }
  set scene [lindex $scenes 0]
  if {[catch {$scene name} name]} {
    return $scene
  }
  return $name
}

# Find the worst slack and the total negative slack of the paths that a clock captures
# Returns slack, total, failing endpoints and the worst endpoint, or an empty
# list. Path objects live only until the next search, so each is read at once.
proc clock_slack {clock side} {
  set slack ""
  set endpoint ""
  foreach path [find_timing_paths -to [get_clocks $clock] -path_delay $side -sort_by_slack -group_path_count 1] {
    if {$slack eq "" || [get_property $path slack] < $slack} {
      set slack [get_property $path slack]
      set endpoint [get_full_name [get_property $path endpoint]]
    }
  }
  if {$slack eq ""} {
    return {}
  }
  set total 0.0
  set count 0
  foreach path [find_timing_paths -to [get_clocks $clock] -path_delay $side -slack_max 0 \
    -group_path_count 1000000 -endpoint_path_count 1] {
    set total [expr {$total + [get_property $path slack]}]
    incr count
  }
  return [list $slack $total $count $endpoint]
}

# Judge the setup or hold slack of every clock, and of all paths together
proc judge_slack {side corner moment report_file} {
  set word [expr {$side eq "max" ? "setup" : "hold"}]
  set floor [limit "${word}_slack" 0.0 above]
  set clocked 0
  foreach clock [lsort [lmap clock [all_clocks] {get_full_name $clock}]] {
    set found [clock_slack $clock $side]
    if {[llength $found] == 0} {
      verdict 0 "$moment $word $clock at $corner: no path found"
      continue
    }
    lassign $found slack total count endpoint
    incr clocked
    verdict [expr {$slack >= $floor}] [format "%s %s %-8s at %s: worst slack %+.1f ps, TNS %.1f ps over %d endpoints, limit %+.1f ps, at %s" \
      $moment $word $clock $corner $slack $total $count $floor $endpoint]
    report_checks -to [get_clocks $clock] -path_delay $side -group_path_count 3 -endpoint_path_count 1 \
      -fields {fanout capacitance slew} -digits 1 >> $report_file
  }
  if {$clocked == 0} {
    give_up "$moment: no $word path found at $corner"
  }
  set worst ""
  foreach path [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [get_property $path slack] < $worst} {
      set worst [get_property $path slack]
      set endpoint [get_full_name [get_property $path endpoint]]
    }
  }
  if {$worst eq ""} {
    give_up "$moment: no $word path found at $corner"
  }
  verdict [expr {$worst >= $floor}] [format "%s %s over all paths at %s: worst slack %+.1f ps, limit %+.1f ps, at %s" \
    $moment $word $corner $worst $floor $endpoint]
}

# Read the early and late arrival of a rise and a fall at a pin from one clock's rising edge
# Returns a dictionary of rise_early, rise_late, fall_early and fall_late,
# holding only the values that the report gives as numbers.
proc arrival_of {pin clock} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  set found [dict create]
  set value {(-?\d+\.\d+|-+):(-?\d+\.\d+|-+)}
  foreach line [split $text "\n"] {
    if {![regexp "^\\((\\S+) \\^\\) r $value f $value\\s*$" $line -> name rise_early rise_late fall_early fall_late]} {
      continue
    }
    if {$name ne $clock} {
      continue
    }
    foreach key {rise_early rise_late fall_early fall_late} {
      if {[string is double -strict [set $key]]} {
        dict set found $key [set $key]
      }
    }
  }
  return $found
}

# Measure the clock latency of the registers of one clock, and of any extra clock pins
# Each latency is taken midway between early and late, as the flow reports it.
proc clock_latencies {clock scene extra_pins} {
  set registers [all_registers -rise_clock $clock -edge_triggered -clock_pins]
  set latencies [register_latencies $clock $scene]
  if {[dict size $latencies] != [llength $registers]} {
    give_up "$clock: latency read at [dict size $latencies] of [llength $registers] registers"
  }
  foreach pin $extra_pins {
    set arrival [arrival_of $pin $clock]
    if {![dict exists $arrival rise_early] || ![dict exists $arrival rise_late]} {
      give_up "no rise from $clock at [get_full_name $pin]"
    }
    dict set latencies [get_full_name $pin] [expr {([dict get $arrival rise_early] + [dict get $arrival rise_late]) / 2.0}]
  }
  return $latencies
}

# Judge the insertion delay and skew of a set of clock latencies
proc judge_tree {latencies name corner insertion_limit skew_limit report_stream} {
  if {[dict size $latencies] == 0} {
    give_up "$name reaches no register at $corner"
  }
  set values [lsort -real [dict values $latencies]]
  set early [lindex $values 0]
  set late [lindex $values end]
  set skew [expr {$late - $early}]
  set slowest ""
  set fastest ""
  dict for {pin latency} $latencies {
    if {$latency == $late} {
      set slowest $pin
    }
    if {$latency == $early} {
      set fastest $pin
    }
    puts $report_stream [format "%s %s %s %.1f" $name $corner $pin $latency]
  }
  verdict [expr {$late <= $insertion_limit}] [format "%s at %s: insertion %.1f ps over %d sinks, limit %.0f ps, at %s" \
    $name $corner $late [dict size $latencies] $insertion_limit $slowest]
  verdict [expr {$skew <= $skew_limit}] [format "%s at %s: skew %.1f ps (%.1f to %.1f ps), limit %.0f ps, from %s" \
    $name $corner $skew $early $late $skew_limit $fastest]
}

# Measure the arrival of a Gray bus at its first synchronizer stage
# Each bit's arrival is the latest of its rise and fall at the D pin, counted
# from the launching clock's edge at the clock's source port, so it holds the
# launch clock latency as well as the data path. Its delay leaves out the
# latency at its launching register's clock pin, as the constraints' bound on
# the bus does. Every bit must start at a register that matches source.
# Early arrivals are left out, because the timer does not propagate them
# where hold is cut. Returns a dictionary from bit to arrival and delay, or
# stops when a bit is missing.
proc bus_arrivals {pattern clock width source} {
  set arrivals [dict create]
  foreach pin [get_pins -quiet $pattern] {
    set name [get_full_name $pin]
    if {![regexp {sync_q1\\?\[(\d+)\\?\]} $name -> bit]} {
      give_up "cannot tell the bit of $name"
    }
    set paths [find_timing_paths -to $pin -path_delay max -group_path_count 4 -endpoint_path_count 4]
    set starts [lsort -unique [lmap path $paths {get_full_name [get_property $path startpoint]}]]
    if {[llength $starts] != 1 || ![string match $source [lindex $starts 0]]} {
      give_up "$name is reached from [expr {[llength $starts] ? $starts : "nothing"}], not from $source alone"
    }
    set arrival [arrival_of $pin $clock]
    if {![dict exists $arrival rise_late] || ![dict exists $arrival fall_late]} {
      give_up "no late rise and fall from $clock at $name"
    }
    set launch_pin [get_pins -quiet "[regsub {/[^/]+$} [lindex $starts 0] {}]/CLK"]
    if {[llength $launch_pin] != 1} {
      give_up "cannot find the clock pin of the register behind [lindex $starts 0]"
    }
    set launch [arrival_of $launch_pin $clock]
    if {![dict exists $launch rise_late]} {
      give_up "no late rise from $clock at [get_full_name $launch_pin]"
    }
    set late [expr {max([dict get $arrival rise_late], [dict get $arrival fall_late])}]
    dict set arrivals $bit [list $late [expr {$late - [dict get $launch rise_late]}]]
  }
  if {[dict size $arrivals] != $width} {
    give_up "$pattern: found [dict size $arrivals] of $width bits"
  }
  return $arrivals
}

# Judge the delay and bit-to-bit skew of one Gray bus
# The skew compares whole arrivals, since the bits' launching registers can
# see different clock latencies.
proc judge_bus {name corner arrivals delay_limit skew_limit} {
  set whole [dict map {bit pair} $arrivals {lindex $pair 0}]
  set delays [dict map {bit pair} $arrivals {lindex $pair 1}]
  set values [lsort -real [dict values $whole]]
  set first [lindex $values 0]
  set last [lindex $values end]
  set longest [lindex [lsort -real [dict values $delays]] end]
  set slowest [lindex [lsort -real -stride 2 -index 1 $delays] end-1]
  verdict [expr {$longest <= $delay_limit}] [format "%s at %s: delay %.1f ps at bit %s from its register's clock pin, limit %.0f ps" \
    $name $corner $longest $slowest $delay_limit]
  verdict [expr {$last - $first <= $skew_limit}] \
    [format "%s at %s: skew %.1f ps over %d bits (arrivals %.1f to %.1f ps), limit %.0f ps" \
    $name $corner [expr {$last - $first}] [dict size $arrivals] $first $last $skew_limit]
}

# Read both levels flat at one corner and return the partition copies
# The partition's Liberty view is left out, so that each copy links to the
# partition's netlist, and each copy reads the partition's parasitics.
proc read_flat_design {platform_dir corner top_netlist port_netlist top_parasitics port_parasitics} {
  read_corner_views $platform_dir $corner
  link_netlists cnla_top [list $port_netlist $top_netlist]
  set copies [lsort [lmap cell [get_cells -filter "ref_name == cnla_port" *] {get_full_name $cell}]]
  if {$copies ne {u_port0 u_port1 u_port2 u_port3 u_port4 u_port5 u_port6 u_port7}} {
    give_up "expected u_port0 to u_port7 as partition copies, found: $copies"
  }
  foreach copy $copies {
    if {[llength [get_cells -quiet $copy/*]] == 0} {
      give_up "$copy has no cells: the partition netlist does not define cnla_port"
    }
  }
  puts "Design: [llength $copies] partition copies linked to $port_netlist"
  read_parasitics $top_parasitics
  foreach copy $copies {
    read_parasitics $port_parasitics $copy
  }
  puts "Parasitics: $top_parasitics, and $port_parasitics under each copy"
  require_annotation
  return $copies
}

# Find the timing vertices that stand for one pin of a partition copy
# An output is read at the top's loads of its net, which are the same cells
# in both settings. An input is read at the view's own pin, or in a flat run
# at the partition's loads on the net inside the copy.
proc partition_pin_vertices {copy port setting} {
  set pin [get_pins -quiet $copy/$port]
  if {[llength $pin] != 1} {
    give_up "no pin $copy/$port"
  }
  set direction [get_property $pin direction]
  if {$direction ne "output" && $setting eq "view"} {
    return $pin
  }
  set net [expr {$direction eq "output" ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $copy/$port]}]
  set vertices {}
  foreach load [get_pins -quiet -of_objects $net] {
    if {[get_property $load direction] eq "input" && ![get_property $load is_hierarchical]} {
      lappend vertices $load
    }
  }
  if {$direction eq "output"} {
    lappend vertices {*}[get_ports -quiet -of_objects $net -filter "direction == output"]
  }
  return $vertices
}

# Take the worst value of some timing properties over some vertices, or "-" where none is timed
proc worst_property {vertices properties side} {
  set worst "-"
  foreach vertex $vertices {
    foreach property $properties {
      set value [get_property $vertex $property]
      if {![string is double -strict $value] || abs($value) > 1e20} {
        continue
      }
      if {$worst eq "-" || ($side eq "low" ? $value < $worst : $value > $worst)} {
        set worst $value
      }
    }
  }
  return $worst
}

# Measure every compared pin of every partition copy
# Each group is a name, a kind and a list of port patterns. A slack group
# gives the setup and hold slack of the worst paths through each pin, an
# arrival group the late arrival at the pin. Returns a dictionary from copy
# and port to group, kind and the two values.
proc partition_pin_table {copies groups setting} {
  set table [dict create]
  foreach copy $copies {
    foreach {group kind patterns} $groups {
      foreach pattern $patterns {
        set pins [get_pins -quiet $copy/$pattern]
        if {[llength $pins] == 0} {
          give_up "no pin of $copy matches $pattern"
        }
        foreach pin $pins {
          set port [string range [get_full_name $pin] [string length $copy/] end]
          set vertices [partition_pin_vertices $copy $port $setting]
          if {$kind eq "slack"} {
            set first [worst_property $vertices slack_max low]
            set second [worst_property $vertices slack_min low]
          } else {
            set first [worst_property $vertices {arrival_max_rise arrival_max_fall} high]
            set second "-"
          }
          dict set table [list $copy $port] [list $group $kind $first $second]
        }
      }
    }
  }
  return $table
}
