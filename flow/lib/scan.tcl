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
