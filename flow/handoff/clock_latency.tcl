# Clock latencies of a final layout

source flow/lib/flow.tcl
source flow/lib/clock.tcl
source flow/$::env(LATENCY_LEVEL)/settings.tcl
set_thread_count $thread_count

# Open the final database at one corner in one mode, timed on the hand-off parasitics
set corner $::env(LATENCY_CORNER)
set mode $::env(LATENCY_MODE)
set mode_sdc constraints/$design.$mode.sdc
set corner_liberty [corner_liberty $platform_dir $corner {R L SL}]
if {$design eq "cnla_top"} {
  lappend corner_liberty {*}[dict get [corner_views $corner] $corner]
}
open_stage $level_dir 6_final $corner_liberty $dont_use $mode_sdc
read_constraints_on_tree $mode_sdc $mode
read_spef $::env(LATENCY_SPEF)
set scene [lindex [lmap item [sta::scenes] {$item name}] 0]

# Stop where a driver with a load has no parasitics
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set bare 0
foreach line [lrange [split $annotation "\n"] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
  }
  set net [expr {$driver eq "" ? "" : [get_nets -quiet -of_objects $driver]}]
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    incr bare
  }
}
if {$bare > 0} {
  error "Latency: $bare drivers with a load have no parasitics in $::env(LATENCY_SPEF)"
}
puts "Latency: $design at $corner in $mode mode, wires from $::env(LATENCY_SPEF)"

# Read the partition's own figures for the top's copies
# Each row of the partition's file gives clock, corner, mode, sinks, count, min, mean, max.
set inside [dict create]
if {$design eq "cnla_top"} {
  set stream [open $::env(LATENCY_PARTITION)]
  foreach line [split [read $stream] "\n"] {
    if {[llength $line] == 8 && [lindex $line 3] eq "registers" && [lindex $line 1] eq $corner && [lindex $line 2] eq $mode} {
      dict set inside [lindex $line 0] [lrange $line 4 7]
    }
  }
  close $stream
  foreach clock [expr {$mode eq "func" ? {core_clk rx_clk} : {scan_clk}}] {
    if {![dict exists $inside $clock]} {
      error "Latency: $::env(LATENCY_PARTITION) has no $clock row at $corner in $mode mode"
    }
  }
}

# Write one row of figures
set rows [open $::env(LATENCY_ROWS) w]
proc write_figures {clock sinks count low mean high} {
  puts $::rows [format "%-9s %-3s %-5s %-22s %6d %7.1f %7.1f %7.1f" $clock $::corner $::mode $sinks $count $low $mean $high]
  puts [format "Latency: %s at %s, %s: %d sinks, %.1f to %.1f ps, mean %.1f ps" $clock $::corner $sinks $count $low $high $mean]
}

# Write one row over a list of latencies
proc write_row {clock sinks values} {
  if {[llength $values] == 0} {
    return
  }
  set values [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  write_figures $clock $sinks [llength $values] [lindex $values 0] $mean [lindex $values end]
}

# Measure each clock that the mode defines at a port
foreach clock [lsort [lmap item [all_clocks] {get_full_name $item}]] {
  set registers {}
  set memories {}
  dict for {pin latency} [register_latencies $clock $scene] {
    set cell [get_cells -of_objects [get_pins $pin]]
    set master [get_property $cell ref_name]
    if {$design eq "cnla_top" && $master eq $partition} {
      continue
    }
    if {[string match fakeram_* $master]} {
      lappend memories $latency
    } else {
      lappend registers $latency
    }
  }
  write_row $clock registers $registers
  write_row $clock "SRAM clock pins" $memories

  # Add the partition's own spread behind each copy's clock pin
  # In scan mode scan_clk reaches each copy through its scan_clk pin.
  if {$design ne "cnla_top"} {
    continue
  }
  set pin_arrivals {}
  set copy_sinks {}
  foreach copy [lsort [lmap item [get_cells -filter "ref_name == $partition" *] {get_full_name $item}]] {
    set number [string range $copy end end]
    if {$mode eq "scan"} {
      if {$clock ne "scan_clk"} {
        continue
      }
      set pin_name $copy/scan_clk
      set own scan_clk
    } elseif {$clock eq "core_clk"} {
      set pin_name $copy/core_clk
      set own core_clk
    } elseif {$clock eq "rx_clk$number"} {
      set pin_name $copy/rx_clk
      set own rx_clk
    } else {
      continue
    }
    set arrival [pin_clock_arrival $pin_name $clock $scene]
    lappend pin_arrivals $arrival
    lassign [dict get $inside $own] count low mean high
    lappend copy_sinks [list $count [expr {$arrival + $low}] [expr {$arrival + $mean}] [expr {$arrival + $high}]]
  }
  if {[llength $pin_arrivals] == 0} {
    continue
  }
  write_row $clock "partition clock pins" $pin_arrivals

  # Combine the copies' registers by count
  set count 0
  set total 0.0
  set low {}
  set high {}
  foreach entry $copy_sinks {
    lassign $entry copy_count copy_low copy_mean copy_high
    incr count $copy_count
    set total [expr {$total + $copy_count * $copy_mean}]
    lappend low $copy_low
    lappend high $copy_high
  }
  write_figures $clock "partition registers" $count [tcl::mathfunc::min {*}$low] [expr {$total / $count}] \
    [tcl::mathfunc::max {*}$high]

  # Add the top's own sinks for the clock's whole tree over both levels
  foreach value [concat $registers $memories] {
    incr count
    set total [expr {$total + $value}]
    lappend low $value
    lappend high $value
  }
  write_figures $clock "both levels" $count [tcl::mathfunc::min {*}$low] [expr {$total / $count}] \
    [tcl::mathfunc::max {*}$high]
}
close $rows

# Write the constraints as the timer holds them, once, from the slow corner
# The port budgets then name their reference pins, so that the file needs none
# of the sign-off kit's procedures.
if {$corner eq "SS" && [info exists ::env(LATENCY_SDC)]} {
  write_sdc -mode $mode $::env(LATENCY_SDC)
  puts "Latency: wrote $::env(LATENCY_SDC)"
}
