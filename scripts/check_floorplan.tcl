# Floorplan and scan check

source flow/lib/flow.tcl
set level $::env(CHECK_LEVEL)
source flow/$level/settings.tcl
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "3_place"}]
puts "check: $level at $level_dir/$stage.odb"
open_stage $level_dir $stage $liberty_files $dont_use $sdc_file

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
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

# Give a length in microns
proc um {value} {
  return [format %.2f [expr {double($value) / $::dbu}]]
}

# Name the die edge that a box touches, or none
proc die_edge {box} {
  set die $::die
  if {[$box yMax] == [$die yMax]} { return top }
  if {[$box yMin] == [$die yMin]} { return bottom }
  if {[$box xMin] == [$die xMin]} { return left }
  if {[$box xMax] == [$die xMax]} { return right }
  return none
}

# Give the routing level of a layer name
proc layer_level {name} {
  return [[$::tech findLayer $name] getRoutingLevel]
}

# Follow a net through buffers and inverters to the pins that it finally drives
# The clock-tree kinds count too, since repair also puts them on scan_en.
proc final_loads {net} {
  set loads {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB|CKINV|CKBUF)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } else {
        lappend loads $iterm
      }
    }
    foreach bterm [$current getBTerms] {
      lappend loads $bterm
    }
  }
  return $loads
}

# Targets of each level
set limits_file signoff/$design.limits.toml
set stream [open $limits_file]
set limits [read $stream]
close $stream
if {![regexp {\[routing\][^\[]*top_layer\s*=\s*"(M\d+)"} $limits -> top_layer] ||
    ![regexp {\[routing\][^\[]*top_supply_layer\s*=\s*"(M\d+)"} $limits -> top_supply_layer]} {
  error "no routing layers in $limits_file"
}
if {$level eq "cnla_port"} {
  set utilisation_target 0.58
  set footprint_masters {}
  set chain_target {rx_clk 3 core_clk 1}
  set pin_layers {M4 M5}
  set pin_sides {
    top {mac_tdata* mac_tkeep* mac_tvalid mac_tlast mac_tuser mac_tready rx_clk rx_rst_n}
    bottom {evt_data* evt_valid evt_pop tc_gray* core_clk core_rst_n}
  }
} else {
  set utilisation_target 0.46
  set footprint_masters [list $partition]
  set chain_target {core_clk 4}
  set pin_layers {M4 M5 M6 M7}
  set pin_sides {
    left {ft_in_data* ft_in_valid}
    right {ft_out_data* ft_out_valid exp_tdata* exp_tvalid exp_tlast exp_tready}
    top {core_clk core_rst_n scan_clk scan_en test_mode scan_in* scan_out*}
    bottom {}
  }
  for {set port 0} {$port < 8} {incr port} {
    dict set pin_sides [expr {$port < 4 ? "top" : "bottom"}] \
      [concat [dict get $pin_sides [expr {$port < 4 ? "top" : "bottom"}]] "mac${port}_* rx_clk$port rx_rst_n$port"]
  }
}

# Utilisation
set measured [utilisation $footprint_masters]
# Placement holds the synthesized, scan and port cells. The clock trees, hold
# pads and the ECO then add about 6 points in the partition and 1 at the top
# on the way to the routed target, so the placed figure lies up to 8 under it.
# It may also lie up to 2 over it, because it counts the taps and the core,
# where the routed check counts the die without taps: the top placed at 46.1%
# here for 46.2% by the routed check (run record Outline at 46% and the scan
# clock at the top).
verdict [expr {$measured <= $utilisation_target + 0.02 && $measured >= $utilisation_target - 0.08}] \
  [format "utilisation %.1f%% within 8 points under and 2 over the %.0f%% target" [expr {100 * $measured}] [expr {100 * $utilisation_target}]]
verdict [expr {abs($target_utilisation - $utilisation_target) < 1e-6}] \
  [format "the flow sizes the die for %.0f%%" [expr {100 * $target_utilisation}]]

# Threshold flavours
set counts [flavour_counts]
set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
set slvt_share [expr {double([dict get $counts SL]) / max(1, $total)}]
verdict [expr {$total > 0 && $slvt_share <= 0.32}] [format "SLVT %.1f%% of %d cells, at most 32%%" [expr {100 * $slvt_share}] $total]

# Routing layers
set signal_top [lindex [split $signal_layers -] 1]
verdict [expr {[layer_level $signal_top] <= [layer_level $top_layer]}] \
  "signal routing ends at $signal_top, limit $top_layer"
set clock_top [lindex [split $clock_layers -] 1]
verdict [expr {[layer_level $clock_top] <= [layer_level $top_layer]}] \
  "clock routing ends at $clock_top, limit $top_layer"
set highest_supply 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {[$wire isVia]} {
        set via [$wire getBlockVia]
        if {$via eq "NULL"} {
          set via [$wire getTechVia]
        }
        set layer [$via getTopLayer]
      }
      set highest_supply [expr {max($highest_supply, [$layer getRoutingLevel])}]
    }
  }
}
verdict [expr {$highest_supply <= [layer_level $top_supply_layer]}] \
  "supply wiring ends at level $highest_supply, limit $top_supply_layer"
if {$level eq "cnla_port"} {
  set strap_pins 0
  foreach name {VDD VSS} {
    foreach bterm [[$block findNet $name] getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] eq $top_supply_layer} {
            incr strap_pins
          }
        }
      }
    }
  }
  verdict [expr {$strap_pins > 0}] "$strap_pins supply pin shapes on $top_supply_layer for the top to join"
}

# Pin sides and layers
set wrong_side {}
set off_track {}
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    lappend unplaced $name
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set edge [die_edge $box]
  set grid [$block findTrackGrid [$box getTechLayer]]
  if {$edge in {top bottom}} {
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set tracks [$grid getGridX]
  } else {
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    set tracks [$grid getGridY]
  }
  if {$layer ni $pin_layers || $centre ni $tracks} {
    lappend off_track "$name ($layer)"
  }
  dict for {side patterns} $pin_sides {
    if {[matches_any $name $patterns] && $edge ne $side} {
      lappend wrong_side "$name on $edge, not $side"
    }
  }
}
verdict [expr {[llength $unplaced] == 0}] "every port is placed [lrange $unplaced 0 4]"
verdict [expr {[llength $off_track] == 0}] "every port lies on a track of [join $pin_layers /] [lrange $off_track 0 4]"
verdict [expr {[llength $wrong_side] == 0}] "every port is on its edge [lrange $wrong_side 0 4]"

# Keep-outs
set core [$block getCoreArea]
set blocks {}
set outside_core 0
set in_halo 0
set in_blockage 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocks $inst
  }
}
set blockages {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend blockages [$blockage getBBox]
  }
}
set halo [expr {round([expr {[info exists macro_halo] ? $macro_halo : 0}] * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    incr outside_core
  }
  foreach macro $blocks {
    set macro_box [$macro getBBox]
    if {[$box xMin] < [$macro_box xMax] + $halo && [$box xMax] > [$macro_box xMin] - $halo &&
        [$box yMin] < [$macro_box yMax] + $halo && [$box yMax] > [$macro_box yMin] - $halo} {
      incr in_halo
    }
  }
  foreach blocked $blockages {
    if {[$box xMin] < [$blocked xMax] && [$box xMax] > [$blocked xMin] && [$box yMin] < [$blocked yMax] && [$box yMax] > [$blocked yMin]} {
      incr in_blockage
    }
  }
}
verdict [expr {$outside_core == 0}] "no cell outside the core ($outside_core)"
verdict [expr {$in_halo == 0}] "no cell within [um $halo] um of a macro ($in_halo)"
verdict [expr {$in_blockage == 0}] "no cell under a placement blockage ($in_blockage)"

# Partition rows, channels and macro orientation
if {$level eq "cnla_top"} {
  set rows {}
  for {set port 0} {$port < 8} {incr port} {
    set inst [$block findInst u_port$port]
    set expected [expr {$port < 4 ? "R0" : "MX"}]
    verdict [expr {$inst ne "NULL" && [$inst getOrient] eq $expected && [$inst isFixed]}] \
      "u_port$port is fixed in $expected"
    set box [$inst getBBox]
    dict lappend rows [expr {$port < 4 ? "north" : "south"}] [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] u_port$port]
  }
  foreach row {north south} {
    set boxes [dict get $rows $row]
    verdict [expr {[lsort -integer -index 0 $boxes] eq $boxes}] "the $row row runs west to east"
    set edge_gap [expr {$row eq "north" ? [$die yMax] - [lindex $boxes 0 3] : [lindex $boxes 0 2] - [$die yMin]}]
    # The gap holds the core margin and the strip of rows for the MAC port buffers
    verdict [expr {$edge_gap <= round(3.5 * $dbu)}] "the $row row lies [um $edge_gap] um from the die edge, at most 3.5"
    for {set i 1} {$i < 4} {incr i} {
      set west [lindex $boxes [expr {$i - 1}]]
      set east [lindex $boxes $i]
      set channel [expr {[lindex $east 0] - [lindex $west 1]}]
      set covered 0
      foreach blocked $blockages {
        if {[$blocked xMin] <= [lindex $west 1] && [$blocked xMax] >= [lindex $east 0] &&
            [$blocked yMin] <= [lindex $west 2] && [$blocked yMax] >= [lindex $west 3]} {
          set covered 1
        }
      }
      verdict [expr {$channel > 0 && $channel <= round(12.0 * $dbu) && $covered}] \
        "channel [lindex $west 4] to [lindex $east 4] is [um $channel] um, at most 12, and blocked"
    }
  }
  # MAC streams across from their partitions, clock and test pins in the north middle channel
  set strays {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0} {
      continue
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[regexp {^(?:mac(\d)_.*|rx_clk(\d)|rx_rst_n(\d))$} $name -> first second third]} {
      set partition_box [[$block findInst u_port$first$second$third] getBBox]
      set span [list [$partition_box xMin] [$partition_box xMax]]
    } elseif {[matches_any $name {core_clk core_rst_n scan_clk scan_en test_mode scan_in* scan_out*}]} {
      set span [list [[[$block findInst u_port1] getBBox] xMax] [[[$block findInst u_port2] getBBox] xMin]]
    } else {
      continue
    }
    if {$centre < [lindex $span 0] || $centre > [lindex $span 1]} {
      lappend strays $name
    }
  }
  verdict [expr {[llength $strays] == 0}] "MAC pins face their partitions and control pins the north middle channel [lrange $strays 0 4]"

  for {set port 0} {$port < 4} {incr port} {
    set north [[$block findInst u_port$port] getBBox]
    set south [[$block findInst u_port[expr {$port + 4}]] getBBox]
    verdict [expr {[$north xMin] == [$south xMin]}] "u_port[expr {$port + 4}] stands under u_port$port"
  }

  # Each way's two memories face one channel, from opposite sides, with nothing between
  set memories {}
  foreach inst $blocks {
    if {[[$inst getMaster] getName] ne $partition} {
      lappend memories $inst
    }
  }
  set facing 0
  set oriented 0
  foreach inst $memories {
    if {[$inst getOrient] in {R0 MY}} {
      incr oriented
    }
  }
  verdict [expr {$oriented == [llength $memories] && [llength $memories] == 18}] \
    "$oriented of [llength $memories] memories upright in R0 or MY, 18 expected"
  foreach tag $memories {
    if {[[$tag getMaster] getName] ne $tag_sram} {
      continue
    }
    set enable [source_net [[$tag findITerm we_in] getNet]]
    foreach sum $memories {
      if {$sum eq $tag || [source_net [[$sum findITerm we_in] getNet]] ne $enable} {
        continue
      }
      set pair [list $tag $sum]
      set east_facing [lsearch -all -inline -exact [lmap inst $pair {$inst getOrient}] MY]
      if {[llength $east_facing] != 1} {
        continue
      }
      set east_inst [expr {[$tag getOrient] eq "MY" ? $tag : $sum}]
      set west_inst [expr {[$tag getOrient] eq "MY" ? $sum : $tag}]
      set from [[$east_inst getBBox] xMax]
      set to [[$west_inst getBBox] xMin]
      set clear [expr {$to > $from}]
      foreach other $blocks {
        set box [$other getBBox]
        if {[$box xMin] < $to && [$box xMax] > $from && [$box yMax] > [[$east_inst getBBox] yMin] && [$box yMin] < [[$east_inst getBBox] yMax]} {
          set clear 0
        }
      }
      if {$clear} {
        incr facing
      }
    }
  }
  verdict [expr {$facing == 8}] "$facing of 8 ways have both memories' pins facing one clear channel"

  # East-west crossing of the global routes
  set die_width [expr {double([$die xMax]) / $dbu}]
  lassign [worst_crossing {M2 M4 M6} 5.0 [expr {$die_width - 5.0}] 5.0] share x used tracks
  verdict [expr {$tracks > 0 && $used > 0 && $share < 0.60}] \
    [format "worst east-west crossing takes %.0f%% of its tracks at x %.1f um (%d of %d), under 60%%" [expr {100 * $share}] $x $used $tracks]
}

# Scan chains per clock domain
set domain [dict create]
dict for {clock count} $chain_target {
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    dict lappend domain [[sta::sta_to_db_inst $cell] getName] $clock
  }
}
verdict [expr {$scan_chains eq $chain_target}] "the flow stitches $chain_target"
set first_bit [expr {$level eq "cnla_port" ? 0 : 32}]
set chained [dict create]
set bit $first_bit
set chain_faults {}
dict for {clock count} $chain_target {
  for {set chain 0} {$chain < $count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
    set length 0
    set ending ""
    while {1} {
      set shift_pins {}
      set port_loads {}
      foreach load [final_loads $net] {
        if {[string match *dbBTerm* $load]} {
          lappend port_loads [$load getName]
        } elseif {[[$load getMTerm] getName] eq "SI"} {
          lappend shift_pins $load
        }
      }
      if {[llength $shift_pins] == 0} {
        set ending $port_loads
        break
      }
      if {[llength $shift_pins] > 1} {
        lappend chain_faults "chain $bit forks after $length flops"
        break
      }
      set inst [[lindex $shift_pins 0] getInst]
      set name [$inst getName]
      if {[dict exists $chained $name]} {
        lappend chain_faults "chain $bit meets $name twice"
        break
      }
      dict set chained $name $bit
      if {![dict exists $domain $name] || [dict get $domain $name] ne $clock} {
        lappend chain_faults "chain $bit holds $name, not on $clock alone"
      }
      incr length
      set net [[$inst findITerm QN] getNet]
    }
    verdict [expr {"scan_out\[$bit\]" in $ending && $length > 0}] \
      "chain $bit on $clock runs $length flops from scan_in\[$bit\] to [expr {[llength $ending] ? [join $ending {, }] : {no port}}]"
    incr bit
  }
}
verdict [expr {[llength $chain_faults] == 0}] "every chained flop is on its chain's clock [lrange $chain_faults 0 4]"
set unchained {}
set plain {}
set synchronizer_scan {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[string match "${spare_prefix}*" $name]} {
    continue
  }
  if {[string match SDF* $master]} {
    if {[matches_any $name $scan_exclude]} {
      lappend synchronizer_scan $name
    } elseif {![dict exists $chained $name]} {
      lappend unchained $name
    }
  } elseif {[string match DFF* $master] && ![matches_any $name $scan_exclude]} {
    lappend plain $name
  }
}
# Spare flip-flops and clock gates stay off the chains, tied low
verdict [expr {[llength $unchained] == 0}] "every scan flop but the spares is on a chain ([llength $unchained] left) [lrange $unchained 0 2]"
verdict [expr {[llength $plain] == 0}] "every register but the synchronizers is a scan flop ([llength $plain] left) [lrange $plain 0 2]"
verdict [expr {[llength $synchronizer_scan] == 0}] "no synchronizer stage is a scan flop [lrange $synchronizer_scan 0 2]"
set enable_loads [dict create]
foreach load [final_loads [[$block findBTerm $scan_enable] getNet]] {
  if {![string match *dbBTerm* $load]} {
    dict set enable_loads [[$load getInst] getName]/[[$load getMTerm] getName] 1
  }
}
set enable_faults 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {([string match SDF* $master] || [string match ICG* $master]) && ![string match "${spare_prefix}*" [$inst getName]]} {
    if {![dict exists $enable_loads [$inst getName]/SE]} {
      incr enable_faults
    }
  }
}
verdict [expr {$enable_faults == 0}] "every scan flop and clock gate but the spares takes $scan_enable ($enable_faults do not)"

puts "check: $passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
