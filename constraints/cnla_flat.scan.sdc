# Both levels flat, scan mode

set here [file dirname [info script]]

# Top
# The top's scan constraints define scan_clk at the ports that feed the
# partitions' clock pins as well. Once the partitions are flat, test_mode
# holds each partition's clock muxes on its scan_clk pin, so the copies of
# scan_clk at core_clk and rx_clkN stop at those muxes and at the top's own.
# Reference of the top's scan budgets
# The top's scan budgets count from the mean arrival of scan_clk at the top's
# registers, the mean that the top's own sign-off sees beside the partitions'
# views. Flat, the partitions' registers, which take scan_clk about 90 ps
# earlier at SS, would pull the mean forward and shift every top budget, so
# the reference is the top register nearest the mean of the top's own.
proc ::top_scan_reference {} {
  lassign [::clock_arrival::measure scan_clk] name pins means
  set sums {}
  set counts {}
  dict for {pin corners} $pins {
    if {[string match u_port* [sta::get_full_name $pin]]} continue
    dict for {corner time} $corners {
      if {![dict exists $sums $corner]} {
        dict set sums $corner 0.0
        dict set counts $corner 0
      }
      dict set sums $corner [expr {[dict get $sums $corner] + $time}]
      dict set counts $corner [expr {[dict get $counts $corner] + 1}]
    }
  }
  if {[dict size $sums] == 0} {
    return [list -clock $name]
  }
  set best ""
  set best_off 0.0
  dict for {pin corners} $pins {
    set label [sta::get_full_name $pin]
    if {[string match u_port* $label]} continue
    set off 0.0
    dict for {corner time} $corners {
      set mean [expr {[dict get $sums $corner] / [dict get $counts $corner]}]
      set off [expr {max($off, abs($time - $mean))}]
    }
    if {$best eq "" || $off < $best_off} {
      set best $pin
      set best_off $off
    }
  }
  puts "Constraints: scan budgets count from [sta::get_full_name $best], the top register nearest the mean of the top's own"
  return [list -clock $name -reference_pin $best]
}

source [file join $here cnla_top.scan.sdc]

foreach n {0 1 2 3 4 5 6 7} {
  set port u_port$n

  # Time count
  # Bound the Gray time count from the top's register through the
  # partition's pin to its first synchronizer stage at the bus's 800 ps, as
  # in functional mode. The partition bounds its own 250 ps from the pin in
  # this mode too.
  set_max_delay 800 -ignore_clock_latency -through [get_pins $port/tc_gray*]
  # Drop hold on the time count: its first stage is a synchronizer, where a
  # value taken one edge early is as good as one taken on time.
  set_false_path -hold -through [get_pins $port/tc_gray*]

  # Resets
  # Bound each asynchronous reset from the top's port through the
  # partition's pin to the clear pins of its synchronizers at 800 ps, the
  # top's 500 ps and the partition's 300 ps together. Hold is already
  # dropped from the ports.
  set_max_delay 800 -ignore_clock_latency -from [get_ports core_rst_n] -through [get_pins $port/core_rst_n]
  set_max_delay 800 -ignore_clock_latency -from [get_ports rx_rst_n$n] -through [get_pins $port/rx_rst_n]
}

# Hold mac_tready and the partitions' scan outputs to the scan budget's minimum of 0, which the top's own
# constraints ease for the views, since flat timing follows the partitions'
# real scan clock. Beside the views' 120 ps, the 0 is the one that binds.
set_output_delay {*}[::top_scan_reference] -min 0 -add_delay [concat [get_ports mac*_tready] $partition_scan_outputs]
