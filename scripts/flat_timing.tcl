# Flat timing across both levels

source flow/lib/setup.tcl
source flow/lib/clock.tcl
source scripts/check_procs.tcl
set check_name flat

set corner [setting CHECK_CORNER]
set mode [setting CHECK_MODE func]
if {$mode ni {func scan}} {
  give_up "CHECK_MODE must be func or scan, not $mode"
}
set platform_dir [setting FLOW_HOME]/platforms/asap7
set top_netlist [setting TOP_NETLIST]
set port_netlist [setting PORT_NETLIST]
set top_parasitics [setting TOP_SPEF]
set port_parasitics [setting PORT_SPEF]
set sdc_file [setting FLAT_SDC constraints/cnla_flat.$mode.sdc]
set out_dir [setting CHECK_DIR build/checks/flat]
file mkdir $out_dir
puts "flat: both levels at $corner in $mode mode, reports in $out_dir"

# Inputs
require_file $top_netlist "top netlist"
require_file $port_netlist "partition netlist"
require_file $top_parasitics "top parasitics"
require_file $port_parasitics "partition parasitics"
require_file $sdc_file "flat constraints"

# Read one corner and link the top over the partition's netlist
set copies [read_flat_design $platform_dir $corner $top_netlist $port_netlist $top_parasitics $port_parasitics]
read_checked_constraints $sdc_file
set scene_name [session_scene]

# Slack per clock
puts "Timing: setup and hold of every clock at $corner in $mode mode"
set setup_report $out_dir/${mode}_${corner}_setup.rpt
set hold_report $out_dir/${mode}_${corner}_hold.rpt
close [open $setup_report w]
close [open $hold_report w]
judge_slack max $corner "flat $mode" $setup_report
judge_slack min $corner "flat $mode" $hold_report

# Show the core clock's setup margin
# In scan mode scan_clk clocks every register, core_clk's among them.
if {$mode eq "func"} {
  set found [clock_slack core_clk max]
  if {[llength $found] == 0} {
    give_up "no core_clk setup path at $corner"
  }
  puts [format "Margin: core_clk setup at %s in func mode: worst slack %+.1f ps at %s" $corner [lindex $found 0] [lindex $found 3]]
} else {
  set found [clock_slack scan_clk max]
  if {[llength $found] == 0} {
    give_up "no scan_clk setup path at $corner"
  }
  puts [format "Margin: core_clk setup at %s in scan mode: no core_clk, scan_clk clocks its registers, worst scan_clk setup slack %+.1f ps at %s" \
    $corner [lindex $found 0] [lindex $found 3]]
}

# The trees, the time count and its spread are judged in functional mode
if {$mode eq "scan"} {
  finish
}

# Clock trees
set tree_stream [open $out_dir/${mode}_${corner}_latencies.txt w]
set sram_clocks [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram_*" *] -filter "name == clk"]
if {[llength $sram_clocks] != 18} {
  give_up "expected 18 SRAM clock pins, found [llength $sram_clocks]"
}
set core [clock_latencies core_clk $scene_name $sram_clocks]
set own 0
set per_copy [dict create]
dict for {pin latency} $core {
  if {[regexp {^(u_port\d)/} $pin -> copy]} {
    dict incr per_copy $copy
  } else {
    incr own
  }
}
foreach copy $copies {
  if {![dict exists $per_copy $copy]} {
    give_up "core_clk reaches no register of $copy"
  }
}
puts "Clocks: core_clk reaches $own top registers and SRAM clock pins, and [join [lmap {copy count} $per_copy {list $copy $count}] {, }] registers"
judge_tree $core "core_clk from the top's port" $corner [limit core_insertion 595] [limit core_skew 100] $tree_stream

# Show the registers apart from the SRAM clock pins
set sram_names [lmap pin $sram_clocks {get_full_name $pin}]
set register_values [lsort -real [dict values [dict filter $core script {pin latency} {expr {$pin ni $sram_names}}]]]
puts [format "Clocks: core_clk at the registers alone at %s: insertion %.1f ps, skew %.1f ps over %d registers" \
  $corner [lindex $register_values end] [expr {[lindex $register_values end] - [lindex $register_values 0]}] [llength $register_values]]

foreach copy $copies {
  set clock rx_clk[string range $copy end end]
  set latencies [clock_latencies $clock $scene_name {}]
  set strays [lsearch -all -inline -not -glob [dict keys $latencies] $copy/*]
  verdict [expr {[llength $strays] == 0}] "$clock clocks registers of $copy alone [lrange $strays 0 2]"
  judge_tree $latencies "$clock from its port" $corner [limit rx_insertion 350] [limit rx_skew 80] $tree_stream
}
close $tree_stream

# Time count into each partition
set delay_limit [limit gray_delay 800]
set skew_limit [limit gray_skew 150]
set table [open $out_dir/${mode}_${corner}_time_count.txt w]
puts $table "bit [join $copies { }]"
set by_copy [dict create]
foreach copy $copies {
  set arrivals [bus_arrivals $copy/u_time_sync.u_tc_sync.sync_q1*/D core_clk 24 u_core.u_time_count.tc_gray*]
  dict set by_copy $copy $arrivals
  judge_bus "tc_gray into $copy" $corner $arrivals $delay_limit $skew_limit
}

# Spread of each bit's arrival across the partitions
set spread_limit [limit time_count_spread 250]
set worst_spread -1
set worst_bit ""
for {set bit 0} {$bit < 24} {incr bit} {
  set values [lmap copy $copies {lindex [dict get $by_copy $copy $bit] 0}]
  puts $table "$bit [join [lmap value $values {format %.1f $value}] { }]"
  set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
  if {$spread > $worst_spread} {
    set worst_spread $spread
    set worst_bit $bit
  }
}
close $table
verdict [expr {$worst_spread <= $spread_limit}] \
  [format "tc_gray arrival spread across the partitions' first stages at %s: %.1f ps at bit %s, limit %.0f ps" \
  $corner $worst_spread $worst_bit $spread_limit]

finish
