# Partition clock trees and pointer buses

source flow/lib/setup.tcl
source flow/lib/clock.tcl
source scripts/check_procs.tcl
set check_name port

set corner [setting CHECK_CORNER]
set platform_dir [setting FLOW_HOME]/platforms/asap7
set netlist [setting PORT_NETLIST]
set parasitics [setting PORT_SPEF]
set sdc_file [setting PORT_FUNC_SDC constraints/cnla_port.func.sdc]
set out_dir [setting CHECK_DIR build/checks/cnla_port]
file mkdir $out_dir
puts "port: routed partition at $corner, reports in $out_dir"

# Inputs
require_file $netlist "partition netlist"
require_file $parasitics "partition parasitics"
require_file $sdc_file "partition constraints"

# Read one corner, the netlist and its parasitics
read_corner_views $platform_dir $corner
link_netlists cnla_port [list $netlist]
read_parasitics $parasitics
puts "Parasitics: $parasitics"
require_annotation
read_checked_constraints $sdc_file
set scene_name [session_scene]

# Clock trees from the partition's pins
set tree_stream [open $out_dir/${corner}_latencies.txt w]
foreach clock {core_clk rx_clk} {
  judge_tree [clock_latencies $clock $scene_name {}] "$clock from the partition's pin" $corner \
    [limit port_insertion 350] [limit port_skew 80] $tree_stream
}
close $tree_stream

# Elastic buffer pointers into the other clock's first synchronizer stage
set delay_limit [limit gray_delay 800]
set skew_limit [limit gray_skew 150]
set table [open $out_dir/${corner}_pointers.txt w]
foreach {name pattern clock source} {
  "write pointer" u_write_pointer_sync.sync_q1*/D rx_clk u_eb_write.write_gray*
  "read pointer" u_read_pointer_sync.sync_q1*/D core_clk u_eb_read.read_gray*
} {
  set arrivals [bus_arrivals $pattern $clock 5 $source]
  dict for {bit pair} $arrivals {
    puts $table [format "%s %s %.1f %.1f" [string map {" " _} $name] $bit {*}$pair]
  }
  judge_bus "$name from its $clock Gray register" $corner $arrivals $delay_limit $skew_limit
}
close $table

finish
