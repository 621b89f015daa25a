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

# Describe a clocked cell for the Liberty reader
# The clock buffers, muxes and gates add their output's energy, the flip-flops
# none, since their data is held still.
proc clocked_row {name class master clock_pin} {
  set cell [get_cells $name]
  set output "-"
  set load 0.0
  if {$class ne "flip-flops"} {
    set output_pin [lindex [get_pins -of_objects $cell -filter "direction == output"] 0]
    set output [get_property $output_pin lib_pin_name]
    set net [get_nets -of_objects $output_pin]
    set load [expr {[$net pin_capacitance $::scene max] + [$net wire_capacitance $::scene max]}]
  }
  set held {}
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    set value [sta::pin_sim_logic_value $pin]
    if {$value in {0 1}} {
      lappend held "[get_property $pin lib_pin_name]=$value"
    }
  }
  return [join [list $name $class $master [get_property $clock_pin lib_pin_name] \
    [sta::time_ui_sta [get_property $clock_pin slew_max_rise]] \
    [sta::time_ui_sta [get_property $clock_pin slew_max_fall]] $output [format %.6e $load] \
    [expr {$held eq "" ? "-" : [join $held ,]}] \
    [get_property [get_lib_cells -of_objects $cell] filename]] "\t"]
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
require_file flow/$level/decap.tcl "decoupling settings"
source flow/$level/settings.tcl
source flow/$level/decap.tcl
set_thread_count $thread_count
set output_file [setting DECAP_OUT $level_dir/decap_budget_$stage.txt]
set droop [setting DECAP_DROOP 0.049]
set liberty_tolerance [setting DECAP_LIBERTY_TOLERANCE 0.03]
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
          dict set cell_clock_pin $cell $pin
        }
      }
    }
  }
  set_power_activity -pins $pins -activity 2 -duty 0.5 -clock $clock
  dict set clock_capacitance $clock $total
}

# Sort the clocked cells and take each one's internal energy per cycle
# The power engine averages a clock pin's rise and fall energy, so its figure
# is the whole cycle's and bounds the rising edge from above. SRAMs and
# partitions are listed but not counted: an SRAM draws its 1.345 pJ an edge
# inside the macro, where the level's cells cannot decouple it, and each
# partition has a budget of its own.
set block [ord::get_db_block]
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
set classes {flip-flops {clock gates} {clock buffers and muxes} SRAMs partitions}
set clocked_rows {}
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
    lappend clocked_rows [clocked_row $name $class $master_name [dict get $cell_clock_pin $name]]
  }
  dict incr class_cells $class
  dict set class_energy $class [expr {[dict get $class_energy $class] + $power * [dict get $periods $clock]}]
}

# Read each clocked cell's rising edge and cycle energy from its Liberty view
set clocked_file [file rootname $output_file]_clocked.tsv
set energy_file [file rootname $output_file]_energy.tsv
set stream [open $clocked_file w]
puts $stream [join $clocked_rows "\n"]
close $stream
puts "Decap: wrote [llength $clocked_rows] clocked cells to $clocked_file"
if {[catch {exec python3 [file dirname [info script]]/clock_edge_energy.py \
    --cells $clocked_file --out $energy_file 2>@1} printed]} {
  puts $printed
  give_up "the Liberty reader failed on $clocked_file"
}
puts $printed
foreach class $classes {
  dict set class_edge $class 0.0
  dict set class_rise $class 0.0
  dict set class_fall $class 0.0
}
set stream [open $energy_file]
set read_count 0
while {[gets $stream line] >= 0} {
  lassign [split $line "\t"] name class edge rise fall
  dict set class_edge $class [expr {[dict get $class_edge $class] + $edge}]
  dict set class_rise $class [expr {[dict get $class_rise $class] + $rise}]
  dict set class_fall $class [expr {[dict get $class_fall $class] + $fall}]
  incr read_count
}
close $stream
if {$read_count != [llength $clocked_rows]} {
  give_up "the Liberty reader gave $read_count energies for [llength $clocked_rows] clocked cells"
}

# Add up the edge's charge, taking the edges of every clock to coincide
set network_charge 0.0
set switching_power 0.0
dict for {clock capacitance} $clock_capacitance {
  set network_charge [expr {$network_charge + $capacitance * $supply}]
  set switching_power [expr {$switching_power + $capacitance * $supply * $supply / [dict get $periods $clock]}]
}
set counted_energy 0.0
set edge_energy 0.0
set liberty_rise 0.0
set liberty_fall 0.0
foreach class {flip-flops {clock gates} {clock buffers and muxes}} {
  set counted_energy [expr {$counted_energy + [dict get $class_energy $class]}]
  set edge_energy [expr {$edge_energy + [dict get $class_edge $class]}]
  set liberty_rise [expr {$liberty_rise + [dict get $class_rise $class]}]
  set liberty_fall [expr {$liberty_fall + [dict get $class_fall $class]}]
}
set edge_charge [expr {$network_charge + $edge_energy / $supply}]
set cycle_charge [expr {$network_charge + $counted_energy / $supply}]
set quiet [expr {$quiet_pins + $quiet_wire}]
set needed [expr {$edge_charge / $droop}]
set decap_ff [expr {max(0, int(ceil(($needed - $quiet) * 1e15 / 100.0 - 1e-9)) * 100)}]
set quiet_droop [expr {$edge_charge / $quiet}]
set cycle_needed [expr {$cycle_charge / $droop}]
set cycle_decap_ff [expr {max(0, int(ceil(($cycle_needed - $quiet) * 1e15 / 100.0 - 1e-9)) * 100)}]
set liberty_cycle [expr {$liberty_rise + $liberty_fall}]
set liberty_difference [expr {abs($liberty_cycle - $counted_energy) / max($counted_energy, 1e-30)}]

# Measure the free rows, with the spares counted as cells and the decap and fill cells left out
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set largest_decap [lindex $decap_cells 0]
set largest_master [[ord::get_db] findMaster $largest_decap]
set largest_area [expr {[$largest_master getWidth] * $row_height / double($dbu * $dbu)}]
set narrowest_width [[[ord::get_db] findMaster [lindex $decap_cells end-1]] getWidth]
set occupied [placement_obstacles 0 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || [dict exists $decap_cells [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  lappend occupied [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set core [$block getCoreArea]
set free [free_row_intervals [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] $occupied]
set free_length 0
set open_length 0
set keep_dbu [expr {round($decap_gap_keep * $dbu)}]
dict for {y entry} $free {
  foreach interval [lindex $entry 2] {
    set length [expr {[lindex $interval 1] - [lindex $interval 0]}]
    incr free_length $length
    set usable [expr {$length - max($keep_dbu, round($length * (1.0 - $decap_gap_share)))}]
    if {$usable >= $narrowest_width} {
      incr open_length $usable
    }
  }
}
set free_area [expr {$free_length * $row_height / double($dbu * $dbu)}]
set open_area [expr {$open_length * $row_height / double($dbu * $dbu)}]
set decap_area [expr {ceil($decap_ff / [dict get $decap_cells $largest_decap]) * $largest_area}]
set cycle_decap_area [expr {ceil($cycle_decap_ff / [dict get $decap_cells $largest_decap]) * $largest_area}]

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
  if {$class in {SRAMs partitions}} {
    lappend rows [list "cycle energy, [dict get $class_cells $class] $class, not counted" \
      [format "%.3f pJ" [expr {[dict get $class_energy $class] * 1e12}]]]
    continue
  }
  lappend rows [list "rising edge energy, [dict get $class_cells $class] $class" \
    [format "%.3f pJ" [expr {[dict get $class_edge $class] * 1e12}]]]
}
lappend rows [list "rising edge internal charge" [format "%.2f pC" [expr {$edge_energy / $supply * 1e12}]]]
lappend rows [list "charge at the rising edge" [format "%.2f pC" [expr {$edge_charge * 1e12}]]]
lappend rows [list "droop from the quiet capacitance alone" [format "%.0f mV" [expr {$quiet_droop * 1e3}]]]
lappend rows [list [format "capacitance for %.0f mV" [expr {$droop * 1e3}]] [format "%.1f pF" [expr {$needed * 1e12}]]]
lappend rows [list "decap needed" [format "%d fF" $decap_ff]]
lappend rows [list "decap needed in $largest_decap cells" [format "%.0f um2" $decap_area]]
lappend rows [list "free rows, spares counted, decap and fill not" [format "%.0f um2" $free_area]]
lappend rows [list [format "free rows, %.0f%% of each gap" [expr {$decap_gap_share * 100}]] [format "%.0f um2" $open_area]]
lappend rows [list "decap cells in the stage, $placed_count cells" [format "%.0f fF" $placed_ff]]
lappend rows [list "whole cycle internal energy, power engine" [format "%.3f pJ" [expr {$counted_energy * 1e12}]]]
lappend rows [list "whole cycle internal energy, Liberty rise + fall" \
  [format "%.3f + %.3f pJ" [expr {$liberty_rise * 1e12}] [expr {$liberty_fall * 1e12}]]]
lappend rows [list "rising edge share of the engine's cycle energy" [format "%.1f%%" [expr {100.0 * $edge_energy / $counted_energy}]]]
lappend rows [list "rise share of the Liberty cycle energy" [format "%.1f%%" [expr {100.0 * $liberty_rise / $liberty_cycle}]]]
lappend rows [list "whole cycle bound, charge" [format "%.2f pC" [expr {$cycle_charge * 1e12}]]]
lappend rows [list "whole cycle bound, decap needed" [format "%d fF" $cycle_decap_ff]]
lappend rows [list "whole cycle bound, in $largest_decap cells" [format "%.0f um2" $cycle_decap_area]]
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

# Stop where the Liberty tables and the power engine disagree on the cycle
if {$liberty_difference > $liberty_tolerance} {
  give_up [format "the Liberty views give %.3f pJ a cycle to the clocked cells, but the power engine %.3f pJ" \
    [expr {$liberty_cycle * 1e12}] [expr {$counted_energy * 1e12}]]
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
