# Decoupling cells

# List the centres of the cells that drive clock nets: the tree's buffers, clock gates and muxes
proc clock_tree_points {} {
  set points {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && ![[[$iterm getInst] getMaster] isBlock]} {
        lappend points [box_centre [[$iterm getInst] getBBox]]
      }
    }
  }
  return $points
}

# List the centres of the instances whose names match a pattern
proc instance_points {patterns} {
  set points {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[matches_any [$inst getName] $patterns]} {
      lappend points [box_centre [$inst getBBox]]
    }
  }
  return $points
}

# List the centres of the members of the named groups
proc group_points {names} {
  set points {}
  foreach name $names {
    set group [[ord::get_db_block] findGroup $name]
    if {$group eq "NULL"} {
      error "no group $name"
    }
    foreach inst [$group getInsts] {
      lappend points [box_centre [$inst getBBox]]
    }
  }
  return $points
}

# List points along the signal pins of each macro of the named masters, a step apart
proc macro_pin_points {masters step} {
  set block [ord::get_db_block]
  set step_dbu [expr {round($step * [$block getDbUnitsPerMicron])}]
  set points {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $masters} {
      continue
    }
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
        lappend pins [box_centre [$iterm getBBox]]
      }
    }
    set last ""
    foreach pin [lsort -integer -index 1 $pins] {
      if {$last eq "" || [lindex $pin 1] - $last >= $step_dbu} {
        lappend points $pin
        set last [lindex $pin 1]
      }
    }
  }
  return $points
}

proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Fill the free gaps nearest the given points with decoupling cells, up to a capacitance
# cells: {master capacitance_ff ...}, largest first. Each gap keeps a share of
# its width free, and at least keep um, for the buffers of later repairs.
proc place_decaps {prefix cells budget_ff points reach share keep report_file} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set reach_dbu [expr {round($reach * $dbu)}]
  set keep_dbu [expr {round($keep * $dbu)}]
  set masters {}
  foreach {name capacitance} $cells {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "no decoupling cell $name"
    }
    lappend masters [list $master [$master getWidth] $capacitance]
  }
  set narrowest [lindex [lsort -integer -index 1 $masters] 0 1]

  # Bucket the points on a grid of the reach
  set buckets [dict create]
  foreach point $points {
    lassign $point x y
    dict lappend buckets "[expr {$x / $reach_dbu}],[expr {$y / $reach_dbu}]" $point
  }

  # Rank the usable part of every free gap by its distance to the nearest point
  set core [$block getCoreArea]
  set area [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  set free [free_row_intervals $area [concat [placement_obstacles 0 0] [cell_boxes 0]]]
  set gaps {}
  dict for {y entry} $free {
    lassign $entry origin orient intervals
    foreach interval $intervals {
      lassign $interval low high
      set length [expr {$high - $low}]
      set usable [expr {$length - max($keep_dbu, round($length * (1.0 - $share)))}]
      if {$usable < $narrowest} {
        continue
      }
      set start [site_up [expr {$low + ($length - $usable) / 2}] $origin $site_width]
      set usable [expr {min($usable, $high - $start)}]
      set centre_x [expr {$start + $usable / 2}]
      set centre_y [expr {$y + $row_height / 2}]
      set column [expr {$centre_x / $reach_dbu}]
      set row [expr {$centre_y / $reach_dbu}]
      set nearest ""
      for {set i -1} {$i <= 1} {incr i} {
        for {set j -1} {$j <= 1} {incr j} {
          set key "[expr {$column + $i}],[expr {$row + $j}]"
          if {![dict exists $buckets $key]} {
            continue
          }
          foreach point [dict get $buckets $key] {
            set distance [expr {hypot([lindex $point 0] - $centre_x, [lindex $point 1] - $centre_y)}]
            if {$nearest eq "" || $distance < $nearest} {
              set nearest $distance
            }
          }
        }
      }
      if {$nearest ne "" && $nearest <= $reach_dbu} {
        lappend gaps [list $nearest $y $start $usable $orient]
      }
    }
  }

  # Fill the nearest gaps first, each with the widest cells that fit
  set total 0.0
  set placed [dict create]
  set count 0
  set used 0
  set farthest 0.0
  foreach gap [lsort -real -index 0 $gaps] {
    if {$total >= $budget_ff} {
      break
    }
    lassign $gap distance y x usable orient
    incr used
    foreach entry $masters {
      lassign $entry master width capacitance
      while {$usable >= $width && $total < $budget_ff} {
        set inst [odb::dbInst_create $block $master "${prefix}$count"]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr x $width
        incr usable -$width
        set total [expr {$total + $capacitance}]
        dict incr placed [$master getName]
        incr count
        set farthest [expr {max($farthest, $distance / $dbu)}]
      }
    }
  }

  set report [open $report_file w]
  puts $report "cell\tcount\tcapacitance_ff"
  foreach {name capacitance} $cells {
    set number [expr {[dict exists $placed $name] ? [dict get $placed $name] : 0}]
    puts $report [format "%s\t%d\t%.1f" $name $number [expr {$number * $capacitance}]]
  }
  close $report
  puts [format "Decap: %d cells, %.1f pF against %.1f pF, in %d of %d gaps in reach, each within %.1f um of one of %d points" \
    $count [expr {$total / 1000.0}] [expr {$budget_ff / 1000.0}] $used [llength $gaps] $farthest [llength $points]]
  if {$total < $budget_ff} {
    error [format "only %.1f pF of decoupling fits within %.1f um of the points, against %.1f pF" \
      [expr {$total / 1000.0}] $reach [expr {$budget_ff / 1000.0}]]
  }
  return $total
}
