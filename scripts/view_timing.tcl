# Partition views against flat timing

source flow/lib/setup.tcl
source flow/lib/clock.tcl
source scripts/check_procs.tcl

set corner [setting CHECK_CORNER]
set side [setting VIEW_SIDE]
if {$side ni {flat view}} {
  set check_name view
  give_up "VIEW_SIDE must be flat or view, not $side"
}
set check_name [expr {$side eq "flat" ? "view_flat" : "view"}]
set platform_dir [setting FLOW_HOME]/platforms/asap7
set top_netlist [setting TOP_NETLIST]
set top_parasitics [setting TOP_SPEF]
set out_dir [setting CHECK_DIR build/checks/view]
set flat_file $out_dir/${corner}_flat_pins.txt
file mkdir $out_dir
puts "$check_name: partition pins at $corner timed [expr {$side eq "flat" ? "flat" : "with the partition's view"}], results in $out_dir"

# Port groups
# A slack group is compared by the setup and hold slack of the worst paths
# through each pin. The top bounds the time count and the resets to the
# partition's pins by delays of its own, which flat timing replaces by the
# whole bound through the pin, so those groups are compared by the late
# arrival at the pin. Clock and test control pins are left out.
set groups {
  mac_inputs slack {mac_tdata* mac_tkeep* mac_tvalid mac_tlast mac_tuser}
  mac_tready slack {mac_tready}
  event_outputs slack {evt_data* evt_valid}
  evt_pop slack {evt_pop}
  scan_inputs slack {scan_in*}
  scan_outputs slack {scan_out*}
  tc_gray arrival {tc_gray*}
  resets arrival {rx_rst_n core_rst_n}
}

# Time without the common clock credit in both settings. The timer's slack
# at a pin takes the credit of the endpoint's own worst path rather than of
# the path through the pin, which left hold through evt_pop 49 ps too high.
# The shared part of the clock lies in the top's tree in both settings.
set ::sta_crpr_enabled 0

# Flat side: time both levels flat and write each pin's figures
if {$side eq "flat"} {
  set port_netlist [setting PORT_NETLIST]
  set port_parasitics [setting PORT_SPEF]
  set sdc_file [setting FLAT_SDC constraints/cnla_flat.func.sdc]
  require_file $top_netlist "top netlist"
  require_file $port_netlist "partition netlist"
  require_file $top_parasitics "top parasitics"
  require_file $port_parasitics "partition parasitics"
  require_file $sdc_file "flat constraints"
  set copies [read_flat_design $platform_dir $corner $top_netlist $port_netlist $top_parasitics $port_parasitics]
  read_checked_constraints $sdc_file

  puts "Timing: partition pins of [llength $copies] copies, flat"
  set table [partition_pin_table $copies $groups flat]
  set stream [open $flat_file w]
  set timed 0
  dict for {key entry} $table {
    puts $stream [join [concat $key $entry] " "]
    if {[lindex $entry 2] ne "-"} {
      incr timed
    }
  }
  close $stream
  verdict [expr {$timed > 0}] "flat figures of [dict size $table] partition pins at $corner, $timed of them timed, in $flat_file"
  finish
}

# View side: time the top with the partition's view
set port_view [setting PORT_VIEW]
set sdc_file [setting TOP_SDC constraints/cnla_top.func.sdc]
# Allow 6 ps between the settings. A view gives each output a delay and a
# slew at its pin for a lumped load, where flat timing carries the partition's
# driver through the whole wire. Behind mac_tready, the longest wire at a
# partition output, the top's hold buffer then sees a slew up to 10 ps sharper
# with the view, and it moves 0.37 ps per ps of slew (3.7 ps). The wire's own
# delay to it adds up to 1.8 ps, and the tables' interpolation under 0.5 ps.
# The core_clk scan ports count from the registers' mean arrival, which the
# flat run takes over the partitions' registers too (4 ps later at SS).
set tolerance [limit view_tolerance 6.0]
require_file $top_netlist "top netlist"
require_file $top_parasitics "top parasitics"
require_file $port_view "partition view"
require_file $sdc_file "top constraints"
require_file $flat_file "flat figures"

read_corner_views $platform_dir $corner
if {[catch {read_liberty $port_view} message]} {
  give_up "cannot read $port_view: $message"
}
link_netlists cnla_top [list $top_netlist]
set copies [lsort [lmap cell [get_cells -filter "ref_name == cnla_port" *] {get_full_name $cell}]]
if {$copies ne {u_port0 u_port1 u_port2 u_port3 u_port4 u_port5 u_port6 u_port7}} {
  give_up "expected u_port0 to u_port7 as partition copies, found: $copies"
}
foreach copy $copies {
  if {[get_property [get_cells $copy] is_hierarchical]} {
    give_up "$copy is linked to a netlist, not to the view"
  }
}
puts "Design: [llength $copies] partition copies linked to the view in $port_view"
read_parasitics $top_parasitics
puts "Parasitics: $top_parasitics"
require_annotation
read_checked_constraints $sdc_file

# Read the flat figures
set flat [dict create]
set stream [open $flat_file]
foreach line [split [read $stream] "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[llength $line] != 6} {
    close $stream
    give_up "cannot read the flat figures' line: $line"
  }
  dict set flat [lrange $line 0 1] [lrange $line 2 end]
}
close $stream

puts "Timing: partition pins of [llength $copies] copies, with the view"
set table [partition_pin_table $copies $groups view]
set missing {}
foreach key [dict keys $table] {
  if {![dict exists $flat $key]} {
    lappend missing [join $key /]
  }
}
foreach key [dict keys $flat] {
  if {![dict exists $table $key]} {
    lappend missing [join $key /]
  }
}
verdict [expr {[llength $missing] == 0}] \
  "the same [dict size $table] partition pins in both settings [lrange $missing 0 3]"

# Compare each group's figures, view minus flat
set stream [open $out_dir/${corner}_pins.txt w]
puts $stream "pin group quantity view flat difference"
foreach {group kind patterns} $groups {
  set quantities [expr {$kind eq "slack" ? {setup hold} : {arrival}}]
  foreach quantity $quantities {
    set index [lsearch $quantities $quantity]
    set compared 0
    set untimed 0
    set alone {}
    set worst ""
    dict for {key entry} $table {
      if {[lindex $entry 0] ne $group || ![dict exists $flat $key]} {
        continue
      }
      set view_value [lindex $entry [expr {2 + $index}]]
      set flat_value [lindex [dict get $flat $key] [expr {2 + $index}]]
      set name [join $key /]
      if {$view_value eq "-" && $flat_value eq "-"} {
        incr untimed
        continue
      }
      if {$view_value eq "-" || $flat_value eq "-"} {
        lappend alone "$name ([expr {$view_value eq "-" ? "flat" : "view"}] only)"
        continue
      }
      set difference [expr {$view_value - $flat_value}]
      puts $stream [format "%s %s %s %.2f %.2f %+.2f" $name $group $quantity $view_value $flat_value $difference]
      incr compared
      if {$worst eq "" || abs($difference) > abs([lindex $worst 0])} {
        set worst [list $difference $name $view_value $flat_value]
      }
    }
    set text "$group $quantity at $corner, view against flat:"
    if {$untimed > 0} {
      set text "$text ($untimed pins untimed in both)"
    }
    if {$compared == 0} {
      verdict 0 "$text no pin timed in both settings [lrange $alone 0 3]"
      continue
    }
    if {[llength $alone] > 0} {
      verdict 0 "$text [llength $alone] pins timed in one setting only: [lrange $alone 0 3]"
    }
    lassign $worst difference name view_value flat_value
    verdict [expr {abs($difference) <= $tolerance}] [format "%s worst difference %+.1f ps over %d pins at %s (view %.1f, flat %.1f ps), tolerance %.1f ps" \
      $text $difference $compared $name $view_value $flat_value $tolerance]
  }
}
close $stream

finish
