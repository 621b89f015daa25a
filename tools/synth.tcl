# Synthesis at the slow corner

lassign $argv level out_dir threads
set parameters [lrange $argv 3 end]
puts "synth: $level into $out_dir, $threads threads, parameters {$parameters}"
set_thread_count $threads

# Read the slow libraries in the order given, RVT first and SRAMs last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}

# Bar the platform's crowded cells, scan flops and clock gates
# DFFHQx4 has no scan twin, so the flop swap after the floorplan could not
# replace it. Instantiated clock gates stay; only inference is barred.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Read the design, with the partition as a black box at the top
if {$level eq "cnla_top"} {
  read_rtl -blackbox cnla_port
}
foreach parameter $parameters {
  read_rtl -parameter $parameter
}
read_rtl -top $level $::env(SYNTH_SOURCES)

# Keep every register of the RTL under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Rebuild XOR networks written bit by bit, such as the hash's CRC loop,
# which otherwise come out as chains of twenty XOR gates
set_design_rules -rebuild parities

# Read the functional constraints
read_sdc -read_dir /opt/signoff constraints/$level.func.sdc

# Derate late paths 5% beyond the constraints' own derate, so that the
# netlist keeps room for what placement and repair lose
set_timing_derate -late -cell_delay 1.10
set_timing_derate -late -net_delay 1.10

# Count port budgets from the registers' clock edge, as the constraints do
# once the tree is built; without a given latency the tool would add the
# whole tree to every port path
set_clock_latency 0 [all_clocks]

# Keep the clock gates, also those held open
set_dont_touch [get_cells -filter {ref_name =~ ICG*}]

# Build
file mkdir $out_dir
synthesize -stages $out_dir/stages
write_netlist $out_dir/netlist.v
puts "synth: wrote $out_dir/netlist.v"

# Report at the constraints' own derate
read_sdc constraints/derates.tcl

# Report results, estimate and cell usage
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_cell_usage > $out_dir/cell_usage.txt

# Count cells, flops, area and threshold flavours
set counts [dict create cells 0 flops 0 latches 0 clock_gates 0 macros 0 boxes 0 RVT 0 LVT 0 SLVT 0]
set area 0.0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {$master eq "cnla_port"} {
    dict incr counts boxes
    continue
  }
  if {[string match fakeram_* $master]} {
    dict incr counts macros
    set area [expr {$area + [get_property $cell area]}]
    continue
  }
  dict incr counts cells
  set area [expr {$area + [get_property $cell area]}]
  if {[regexp {^(DFF|ASYNC_DFF)} $master]} { dict incr counts flops }
  if {[regexp {^(DHL|DLL)} $master]} { dict incr counts latches }
  if {[regexp {^ICG} $master]} { dict incr counts clock_gates }
  switch -glob $master {
    *_ASAP7_75t_R { dict incr counts RVT }
    *_ASAP7_75t_L { dict incr counts LVT }
    *_ASAP7_75t_SL { dict incr counts SLVT }
  }
}
set total [dict get $counts cells]
set report [open $out_dir/cells.txt w]
puts $report [format "%-12s %s" level $level]
puts $report [format "%-12s %s" parameters [expr {[llength $parameters] ? [join $parameters] : "default"}]]
foreach key {cells flops latches clock_gates macros boxes} {
  puts $report [format "%-12s %d" $key [dict get $counts $key]]
}
puts $report [format "%-12s %.1f" area_um2 $area]
foreach vt {RVT LVT SLVT} {
  set share [expr {$total ? 100.0 * [dict get $counts $vt] / $total : 0.0}]
  puts $report [format "%-12s %d (%.1f%%)" $vt [dict get $counts $vt] $share]
}
close $report
set slvt_share [expr {$total ? 100.0 * [dict get $counts SLVT] / $total : 0.0}]
puts "synth: cells $total, flops [dict get $counts flops], area [format %.1f $area] um2, SLVT [format %.1f $slvt_share]%"

# Report the worst setup slack at each clock's registers and at the outputs
proc worst_setup_slack {objects} {
  set worst 1e30
  set count 0
  foreach object $objects {
    set slack [get_property $object slack_max]
    if {$slack < 1e29} {
      incr count
      set worst [expr {min($worst, $slack)}]
    }
  }
  return [list $count [expr {$count ? [format %.1f $worst] : "none"}]]
}

set report [open $out_dir/timing.txt w]
puts $report [format "%-10s %10s %10s" clock endpoints worst_ps]
foreach clock [get_clocks *] {
  set name [get_name $clock]
  lassign [worst_setup_slack [all_registers -clock $name -data_pins]] count worst
  puts $report [format "%-10s %10d %10s" $name $count $worst]
  puts "synth: $name worst slack $worst ps over $count register endpoints"
}
lassign [worst_setup_slack [all_outputs]] count worst
puts $report [format "%-10s %10d %10s" outputs $count $worst]
close $report

# Report the longest paths into each clock's registers
set report_file $out_dir/paths.txt
file delete $report_file
foreach clock [get_clocks *] {
  report_checks -path_count 10 -to [all_registers -clock [get_name $clock] -data_pins] >> $report_file
}
puts "synth: reports in $out_dir"

# Stop on an SLVT share above the 32% limit
if {$slvt_share > 32.0} {
  puts "synth: SLVT share [format %.1f $slvt_share]% is above 32%"
  exit 1
}
