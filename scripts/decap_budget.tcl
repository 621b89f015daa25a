# Decoupling budget of a level

source flow/lib/flow.tcl
source flow/lib/clock.tcl

# Stop with a message naming the input at fault
proc give_up {text} {
  puts "Error: decap budget: $text"
  exit 1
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

# Require a readable, non-empty file
proc require_file {path what} {
  if {![file readable $path] || [file size $path] == 0} {
    give_up "$what is missing or empty: $path"
  }
  puts "Inputs: $what $path"
}

# Read one number attribute from the head of a Liberty file, plain or gzipped
proc liberty_attribute {path name} {
  set stream [open $path rb]
  if {[string match *.gz $path]} {
    zlib push gunzip $stream
  }
  set head [read $stream 20000]
  close $stream
  if {![regexp "$name\\s*:\\s*(\[0-9.eE+-\]+)" $head -> value]} {
    give_up "$path has no $name"
  }
  return $value
}

# Pick the level's settings and inputs
set level [setting DECAP_LEVEL]
if {$level ni {cnla_port cnla_top}} {
  give_up "DECAP_LEVEL is $level, not cnla_port or cnla_top"
}
set stage [setting DECAP_STAGE]
set corner [setting DECAP_CORNER TT]
set parasitics [setting DECAP_PARASITICS placement]
require_file flow/$level/settings.tcl "settings"
source flow/$level/settings.tcl
set_thread_count $thread_count
set output_file [setting DECAP_OUT $level_dir/decap_budget_$stage.txt]
set droop [setting DECAP_DROOP 0.049]
set supply_nominal 0.70
set temperature_nominal 25.0

# Check every input before the session reads any
set func_sdc [file rootname $sdc_file].func.sdc
require_file $level_dir/$stage.odb "database"
require_file $func_sdc "functional constraints"
set views {}
if {$level eq "cnla_top"} {
  set views [corner_views $corner]
  foreach file [dict get $views $corner] {
    require_file $file "view"
  }
}
if {$parasitics ne "placement"} {
  require_file $parasitics "parasitics file"
}
set kit_views [corner_liberty $platform_dir $corner {R L SL}]
if {[llength $kit_views] == 0} {
  give_up "no cell views for corner $corner under $platform_dir"
}

# Require the typical corner, whose views give the supply
set supply {}
foreach file $kit_views {
  set voltage [liberty_attribute $file nom_voltage]
  set temperature [liberty_attribute $file nom_temperature]
  if {abs($voltage - $supply_nominal) > 1e-6 || abs($temperature - $temperature_nominal) > 1e-6} {
    give_up "corner $corner has views at $voltage V and $temperature C ([file tail $file]),\
      but the budget is taken at the typical corner, [format "%.2f V and %.0f C" $supply_nominal $temperature_nominal]"
  }
  set supply $voltage
}
puts [format "Corner: %s, %d cell views at %.2f V and %.0f C" $corner [llength $kit_views] $supply $temperature_nominal]

# Open the stage in the functional mode with the tree built
open_stage_at_corners $level_dir $stage $platform_dir [list $corner] {R L SL} $dont_use $func_sdc $views
read_constraints_on_tree $func_sdc func
set scene [sta::cmd_scene]

# Take the outputs' external load off, which lies outside the level
set_load 0 [all_outputs]

# Read the wires from the parasitics file, or estimate them from placement
if {$parasitics eq "placement"} {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "Parasitics: estimated from placement"
} else {
  if {[catch {tee -variable printed [list read_spef $parasitics]} message]} {
    give_up "cannot read $parasitics: $message"
  }
  foreach line [split $printed "\n"] {
    if {[string match -nocase "*warning*" $line] || [string match -nocase "*error*" $line]} {
      give_up "$parasitics does not fit the database: $line"
    }
  }

  # Require wires on every driver with a load
  # Unread inputs and the spares' open outputs drive nothing and have none.
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set bare {}
  set loadless 0
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {[string match "Found *" $name] || $name eq ""} {
      continue
    }
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
      set driver [get_ports -quiet $name]
    }
    set net [expr {$driver eq "" ? "" : [get_nets -quiet -of_objects $driver]}]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
      incr loadless
    } else {
      lappend bare $name
    }
  }
  if {[llength $bare] > 0} {
    give_up "[llength $bare] drivers with a load have no wires in $parasitics: [lrange $bare 0 4]"
  }
  puts "Parasitics: read $parasitics, every driver with a load annotated ($loadless without a load)"
}

# List the clocks, shortest period first
set periods [dict create]
foreach clock [all_clocks] {
  dict set periods [get_full_name $clock] [expr {[get_property $clock period] * 1e-12}]
}
set periods [lsort -stride 2 -index 1 -real $periods]
if {[dict size $periods] == 0} {
  give_up "$func_sdc defines no clock"
}

# Sort every net into supply, clock or quiet
set quiet_pins 0.0
set quiet_wire 0.0
set quiet_nets 0
set supply_nets 0
set clock_nets [dict create]
foreach net [get_nets *] {
  if {[$net is_power] || [$net is_ground]} {
    incr supply_nets
    continue
  }
  set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
  if {$driver eq ""} {
    set port [lindex [get_ports -quiet -of_objects $net -filter "direction == input"] 0]
    if {$port ne ""} {
      set driver [sta::get_port_pin $port]
    }
  }
  set pins [$net pin_capacitance $scene max]
  set wire [$net wire_capacitance $scene max]
  if {$driver ne "" && [sta::is_clock $driver]} {
    set names [lmap clock [get_property $driver clocks] {get_full_name $clock}]
    set clock ""
    foreach name [dict keys $periods] {
      if {$clock eq "" && $name in $names} {
        set clock $name
      }
    }
    if {$clock eq ""} {
      give_up "clock net [get_full_name $net] carries no defined clock"
    }
    dict lappend clock_nets $clock [list $net $pins $wire]
  } else {
    set quiet_pins [expr {$quiet_pins + $pins}]
    set quiet_wire [expr {$quiet_wire + $wire}]
    incr quiet_nets
  }
}
puts [format "Nets: %d quiet, %d clock, %d supply" $quiet_nets \
  [tcl::mathop::+ 0 {*}[lmap {clock entries} $clock_nets {llength $entries}]] $supply_nets]

# Run every clock net at its clock's full rate and hold the data still
# This is the edge on which every clock gate opens. Release 1.1 divided the
# workload's clock and sequential power by supply and frequency, which weights
# each gated net and register by how often its gate was open in that run, so
# that charge shrinks as gating grows.
set_power_activity -global -activity 0 -duty 0.5
set_power_activity -input -activity 0 -duty 0.5
set clock_capacitance [dict create]
set cell_clock [dict create]
dict for {clock entries} $clock_nets {
  set pins {}
  set total 0.0
  foreach entry $entries {
    lassign $entry net pin_cap wire_cap
    set total [expr {$total + $pin_cap + $wire_cap}]
    foreach pin [get_pins -quiet -of_objects $net] {
      lappend pins $pin
      if {[get_property $pin direction] eq "input"} {
        set cell [get_full_name [get_cells -of_objects $pin]]
        if {![dict exists $cell_clock $cell]} {
          dict set cell_clock $cell $clock
        }
      }
    }
  }
  set_power_activity -pins $pins -activity 2 -duty 0.5 -clock $clock
  dict set clock_capacitance $clock $total
}

# Sort the clocked cells and take each one's internal energy per cycle
# The views split a clock pin's energy between rise and fall by supply pin and
# state, which the power engine averages, so the whole cycle's energy is
# charged to the edge as an upper bound. SRAMs and partitions are listed but
# not counted: an SRAM draws its 1.345 pJ an edge inside the macro, where the
# level's cells cannot decouple it, and each partition has a budget of its own.
set block [ord::get_db_block]
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
set classes {flip-flops {clock gates} {clock buffers and muxes} SRAMs partitions}
foreach class $classes {
  dict set class_cells $class 0
  dict set class_energy $class 0.0
}
set counted_power 0.0
dict for {name clock} $cell_clock {
  set master [[$block findInst $name] getMaster]
  set master_name [$master getName]
  if {[$master isBlock]} {
    set class [expr {[string match fakeram* $master_name] ? "SRAMs" : "partitions"}]
  } elseif {[string match ICG* $master_name]} {
    set class "clock gates"
  } elseif {[dict exists $registers $name]} {
    set class flip-flops
  } else {
    set class "clock buffers and muxes"
  }
  set power [lindex [sta::instance_power [get_cells $name]] 0]
  if {$class ni {SRAMs partitions}} {
    set counted_power [expr {$counted_power + $power}]
  }
  dict incr class_cells $class
  dict set class_energy $class [expr {[dict get $class_energy $class] + $power * [dict get $periods $clock]}]
}

# Add up the edge's charge, taking the edges of every clock to coincide
set network_charge 0.0
set switching_power 0.0
dict for {clock capacitance} $clock_capacitance {
  set network_charge [expr {$network_charge + $capacitance * $supply}]
  set switching_power [expr {$switching_power + $capacitance * $supply * $supply / [dict get $periods $clock]}]
}
set counted_energy 0.0
foreach class {flip-flops {clock gates} {clock buffers and muxes}} {
  set counted_energy [expr {$counted_energy + [dict get $class_energy $class]}]
}
set edge_charge [expr {$network_charge + $counted_energy / $supply}]
set quiet [expr {$quiet_pins + $quiet_wire}]
set needed [expr {$edge_charge / $droop}]
set decap_ff [expr {max(0, int(ceil(($needed - $quiet) * 1e15 / 100.0 - 1e-9)) * 100)}]
set quiet_droop [expr {$edge_charge / $quiet}]

# Count the decap cells that the stage already holds
set placed_ff 0.0
set placed_count 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[dict exists $decap_cells $master_name]} {
    set placed_ff [expr {$placed_ff + [dict get $decap_cells $master_name]}]
    incr placed_count
  }
}

# Hold the sums against the power engine's groups at the same activity
# The clock and sequential groups hold the clock nets' switching and the
# counted cells' internal power, and the macros sit in a group of their own.
tee -variable groups_text {report_power -digits 6}
set engine_power 0.0
foreach line [split $groups_text "\n"] {
  if {[regexp {^(Clock|Sequential)\s+(\S+)\s+(\S+)} $line -> group internal switching]} {
    set engine_power [expr {$engine_power + $internal + $switching}]
  }
}
set script_power [expr {$switching_power + $counted_power}]
set difference [expr {abs($engine_power - $script_power) / max($engine_power, 1e-12)}]

# Print and write the table
set rows {}
lappend rows [list "quiet pins" [format "%.1f pF" [expr {$quiet_pins * 1e12}]]]
lappend rows [list "quiet wire" [format "%.1f pF" [expr {$quiet_wire * 1e12}]]]
lappend rows [list "quiet capacitance" [format "%.1f pF" [expr {$quiet * 1e12}]]]
dict for {clock capacitance} $clock_capacitance {
  lappend rows [list "clock network $clock ([llength [dict get $clock_nets $clock]] nets)" \
    [format "%.2f pF" [expr {$capacitance * 1e12}]]]
}
lappend rows [list "clock network" [format "%.2f pF" [expr {[tcl::mathop::+ 0.0 {*}[dict values $clock_capacitance]] * 1e12}]]]
lappend rows [list "clock network charge" [format "%.2f pC" [expr {$network_charge * 1e12}]]]
foreach class $classes {
  if {$class in {SRAMs partitions} && [dict get $class_cells $class] == 0} {
    continue
  }
  set note [expr {$class in {SRAMs partitions} ? ", not counted" : ""}]
  lappend rows [list "internal energy, [dict get $class_cells $class] $class$note" \
    [format "%.3f pJ" [expr {[dict get $class_energy $class] * 1e12}]]]
}
lappend rows [list "internal charge" [format "%.2f pC" [expr {$counted_energy / $supply * 1e12}]]]
lappend rows [list "charge at the edge" [format "%.2f pC" [expr {$edge_charge * 1e12}]]]
lappend rows [list "droop from the quiet capacitance alone" [format "%.0f mV" [expr {$quiet_droop * 1e3}]]]
lappend rows [list [format "capacitance for %.0f mV" [expr {$droop * 1e3}]] [format "%.1f pF" [expr {$needed * 1e12}]]]
lappend rows [list "decap needed" [format "%d fF" $decap_ff]]
lappend rows [list "decap cells in the stage, $placed_count cells" [format "%.0f fF" $placed_ff]]
lappend rows [list "power engine, clock and sequential at full rate" [format "%.3f mW" [expr {$engine_power * 1e3}]]]
lappend rows [list "clock nets' switching and counted cells' internal" [format "%.3f mW" [expr {$script_power * 1e3}]]]

set title [format "%s %s at %s (%.2f V), parasitics %s" $level $stage $corner $supply \
  [expr {$parasitics eq "placement" ? "estimated from placement" : "from [file tail $parasitics]"}]]
puts "Decap: $title"
foreach row $rows {
  puts [format "Decap: %-58s %14s" {*}$row]
}

# Stop where the sums and the power engine disagree
if {$difference > 0.01} {
  give_up [format "the clock nets and counted cells draw %.3f mW, but the power engine's clock and sequential groups %.3f mW" \
    [expr {$script_power * 1e3}] [expr {$engine_power * 1e3}]]
}

# Write the budget
set stream [open $output_file w]
puts $stream $title
foreach row $rows {
  puts $stream [format "%-58s %14s" {*}$row]
}
puts $stream "decap_budget_ff $decap_ff"
close $stream
puts "Decap: wrote $output_file"
