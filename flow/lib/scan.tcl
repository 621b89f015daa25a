# Scan insertion

# Test whether a name matches any of the patterns
proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Find the scan twin of a flip-flop master, or an empty string
proc scan_master_for {master_name swap_map} {
  foreach {plain scan} $swap_map {
    if {[regexp "^${plain}_(.*)\$" $master_name -> flavour]} {
      return ${scan}_$flavour
    }
  }
  return ""
}

# Replace every flip-flop outside the excluded stages by its scan twin
proc scan_swap {swap_map exclude_patterns enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable_port] getNet]

  set swapped 0
  set excluded 0
  set refused {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {![string match DFF* $master_name]} {
      continue
    }
    set name [$inst getName]
    if {[matches_any $name $exclude_patterns]} {
      incr excluded
      continue
    }
    set scan_name [scan_master_for $master_name $swap_map]
    if {$scan_name eq ""} {
      lappend refused "$name ($master_name)"
      continue
    }
    set scan_master [$db findMaster $scan_name]

    # Keep the instance name so that register names survive the swap
    set nets [dict create]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr swapped
  }

  puts "Scan: swapped $swapped flip-flops, left $excluded synchronizer stages as they are"
  if {[llength $refused] > 0} {
    foreach entry [lrange $refused 0 19] {
      puts "Error: no scan twin for $entry"
    }
    error "[llength $refused] flip-flops have no scan twin"
  }
  return $swapped
}

# Order cells along a serpentine of horizontal bands
proc serpentine {cells band upward} {
  set keyed {}
  foreach cell $cells {
    set box [$cell getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set row [expr {int($y / $band)}]
    if {!$upward} {
      set row [expr {-$row}]
    }
    set key [expr {($row % 2 == 0) ? $x : -$x}]
    lappend keyed [list $row $key $cell]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Drive an output port from a net through a buffer
proc drive_port_from {block port_name net buffer_master} {
  set port_net [[$block findBTerm $port_name] getNet]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne "" && [[$driver getInst] getMaster] eq $buffer_master} {
    set buffer [$driver getInst]
    [$buffer findITerm A] disconnect
  } else {
    if {$driver ne ""} {
      $driver disconnect
    }
    # Name the buffer without brackets: parasitics and power tools read a
    # bracket in an instance name as a bus index and lose the instance.
    set buffer_name "[string map {\[ _ \] {}} $port_name]_buffer"
    set buffer [odb::dbInst_create $block $buffer_master $buffer_name]
    [$buffer findITerm Y] connect $port_net
  }
  [$buffer findITerm A] connect $net
  return $buffer
}

# Remove constant drivers that nothing reads any more
proc remove_unread_ties {block} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
      continue
    }
    set read 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && ([$net getITermCount] > 1 || [$net getBTermCount] > 0)} {
        set read 1
      }
    }
    if {!$read} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  return $removed
}

# Stitch the scan flops of each clock into chains by location
proc scan_stitch {chains first_bit band buffer_name} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set buffer_master [$db findMaster $buffer_name]
  set band_dbu [expr {round($band * [$block getDbUnitsPerMicron])}]
  set seen [dict create]
  set bit $first_bit

  foreach {clock count} $chains {
    set flops {}
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
      set inst [sta::sta_to_db_inst $cell]
      if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
      }
      if {[dict exists $seen [$inst getName]]} {
        error "[$inst getName] is clocked by both [dict get $seen [$inst getName]] and $clock"
      }
      dict set seen [$inst getName] $clock
      set box [$inst getBBox]
      lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] $inst]
    }
    if {[llength $flops] < $count} {
      error "clock $clock has [llength $flops] scan flops for $count chains"
    }

    # Cut the domain into vertical strips of equal count
    set flops [lsort -integer -index 0 $flops]
    set total [llength $flops]
    for {set chain 0} {$chain < $count} {incr chain} {
      set first [expr {$chain * $total / $count}]
      set last [expr {($chain + 1) * $total / $count - 1}]
      set strip {}
      foreach entry [lrange $flops $first $last] {
        lappend strip [lindex $entry 1]
      }

      # Run up the west half and back down the east half, so both ends sit on the south edge
      set half [expr {[llength $strip] / 2}]
      set order [concat [serpentine [lrange $strip 0 [expr {$half - 1}]] $band_dbu 1] \
                        [serpentine [lrange $strip $half end] $band_dbu 0]]

      set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
      set index 0
      foreach inst $order {
        [$inst findITerm SI] connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block "scan_chain${bit}_link$index"]
          $output connect $net
        }
        incr index
      }
      set buffer [drive_port_from $block "scan_out\[$bit\]" $net $buffer_master]
      set tail [[lindex $order end] getLocation]
      $buffer setLocation [lindex $tail 0] [lindex $tail 1]
      $buffer setPlacementStatus PLACED
      puts "Scan: chain $bit on $clock, [llength $order] flops"
      incr bit
    }
  }

  # Every scan flop must now sit in a chain
  set loose 0
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $seen [$inst getName]]} {
      puts "Error: [$inst getName] is on no chained clock"
      incr loose
    }
  }
  if {$loose > 0} {
    error "$loose scan flops are on no chain"
  }
  puts "Scan: removed [remove_unread_ties $block] unread tie cells"
}

# Follow a scan net through buffers to the next scan input or output port
# The search runs through every buffer, since repair may have split a flop's
# output into several buffered nets, and only one of them reaches the next
# scan input. Returns the kind, the SI pin or the port, and the buffers
# passed on the way.
proc scan_next {net} {
  set queue [list [list $net {}]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net buffers
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        return [list port $bterm $buffers]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        return [list flop $iterm $buffers]
      }
      if {[$iterm isInputSignal] && [string match BUF* $master]} {
        lappend queue [list [[$inst findITerm Y] getNet] [concat $buffers [list $inst]]]
      }
    }
  }
  error "a scan net reaches no scan input and no output port"
}

# Order the named chains by clock leaf, then by their order along the chain
# A hop between flops on different leaves of a tree needs a hold pad that a
# hop within one leaf does not. Each chain keeps its flops and its ends, and
# its leaves follow one another as their flops did along the location order.
proc scan_order_by_leaf {bits} {
  set block [ord::get_db_block]
  set hops_before 0
  set hops_after 0
  set passed {}
  foreach bit $bits {

    # Trace the chain from its input port
    set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
    set flops {}
    set head ""
    while {1} {
      lassign [scan_next $net] kind object buffers
      if {$kind eq "port"} {
        set tail_buffers $buffers
        break
      }
      lappend passed {*}$buffers
      if {$head eq ""} {
        set head [$object getNet]
      }
      set inst [$object getInst]
      lappend flops $inst
      set net [[$inst findITerm QN] getNet]
    }
    # Find the buffer that starts the chain's own run to the output port
    # Repair may have renamed the stitch's buffer or shared the run's first
    # buffers with the last flop's logic, so the run is taken as traced from
    # the last buffer that drives more than the next one.
    if {[llength $flops] == 0} {
      error "chain $bit has no flops"
    }
    set out_buffer ""
    foreach buffer [lreverse $tail_buffers] {
      set net [[$buffer findITerm Y] getNet]
      if {[$net getITermCount] - 1 + [$net getBTermCount] != 1} {
        break
      }
      set out_buffer $buffer
    }
    if {$out_buffer eq ""} {
      error "chain $bit has no buffer of its own before scan_out\[$bit\]"
    }
    lappend passed {*}[lrange $tail_buffers 0 [expr {[lsearch -exact $tail_buffers $out_buffer] - 1}]]

    # Group the flops by the net on their clock pin
    set leaves [dict create]
    set index 0
    set previous ""
    foreach inst $flops {
      set leaf [[[$inst findITerm CLK] getNet] getName]
      dict lappend leaves $leaf [list $index $inst]
      if {$previous ne "" && $leaf ne $previous} {
        incr hops_before
      }
      set previous $leaf
      incr index
    }

    # Place each leaf at the mean position of its flops along the chain
    # The leaves of the old first and last flops stay at the chain's ends, so
    # that the chain still starts and ends near its ports.
    set first_leaf [[[[lindex $flops 0] findITerm CLK] getNet] getName]
    set last_leaf [[[[lindex $flops end] findITerm CLK] getNet] getName]
    set keyed {}
    dict for {leaf entries} $leaves {
      set sum 0
      foreach entry $entries {
        incr sum [lindex $entry 0]
      }
      set key [expr {double($sum) / [llength $entries]}]
      if {$leaf eq $first_leaf} {
        set key -1.0
      } elseif {$leaf eq $last_leaf} {
        set key [llength $flops]
      }
      lappend keyed [list $key $leaf]
    }
    set order {}
    foreach entry [lsort -real -index 0 $keyed] {
      foreach member [lsort -integer -index 0 [dict get $leaves [lindex $entry 1]]] {
        lappend order [lindex $member 1]
      }
    }
    incr hops_after [expr {[llength $keyed] - 1}]

    # Stitch the flops again from the old head net to the output port's buffer
    set net $head
    foreach inst $order {
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $net
      set net [[$inst findITerm QN] getNet]
    }
    set out_input [$out_buffer findITerm A]
    $out_input disconnect
    $out_input connect $net
    set tail [[lindex $order end] getLocation]
    $out_buffer setLocation [lindex $tail 0] [lindex $tail 1]
    puts "Scan: chain $bit ordered by leaf, [llength $order] flops on [llength $keyed] leaves"
  }
  puts "Scan: hops between leaves went from $hops_before to $hops_after"

  # Remove the chains' old buffers that now drive nothing, from the far end back
  set names {}
  foreach inst $passed {
    if {[$inst getName] ni $names} {
      lappend names [$inst getName]
    }
  }
  set removed 0
  foreach name [lreverse $names] {
    set inst [$block findInst $name]
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && ([$net getITermCount] > 1 || [$net getBTermCount] > 0)} {
      continue
    }
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
  }
  puts "Scan: removed $removed buffers of the old chains that drove nothing"
}
