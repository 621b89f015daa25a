# Spare cell islands

# Intersect two sorted lists of intervals
proc intersect_intervals {first second} {
  set result {}
  set i 0
  set j 0
  while {$i < [llength $first] && $j < [llength $second]} {
    lassign [lindex $first $i] first_low first_high
    lassign [lindex $second $j] second_low second_high
    set low [expr {max($first_low, $second_low)}]
    set high [expr {min($first_high, $second_high)}]
    if {$high > $low} {
      lappend result [list $low $high]
    }
    if {$first_high < $second_high} {
      incr i
    } else {
      incr j
    }
  }
  return $result
}

# Take a box out of a sorted list of intervals
proc subtract_interval {intervals left right} {
  set result {}
  foreach interval $intervals {
    lassign $interval low high
    if {$right <= $low || $left >= $high} {
      lappend result $interval
      continue
    }
    if {$left > $low} {
      lappend result [list $low $left]
    }
    if {$right < $high} {
      lappend result [list $right $high]
    }
  }
  return $result
}

# Work out the intervals free in a stack of rows that starts at a row
proc stack_intervals {free y stack_rows row_height} {
  set intervals [lindex [dict get $free $y] 2]
  for {set k 1} {$k < $stack_rows} {incr k} {
    set above [expr {$y + $k * $row_height}]
    if {![dict exists $free $above]} {
      return {}
    }
    set intervals [intersect_intervals $intervals [lindex [dict get $free $above] 2]]
  }
  return $intervals
}

# Find the free place for a stack of rows nearest a point, on the site grid
# Returns {x y distance} in database units, or an empty list.
proc nearest_stack_site {free stacks target_x target_y width height site_width} {
  set best {}
  foreach {y intervals} $stacks {
    set centre_y [expr {$y + $height / 2.0}]
    set origin [lindex [dict get $free $y] 0]
    foreach interval $intervals {
      lassign $interval low high
      if {$high - $low < $width} {
        continue
      }
      set x [site_up [expr {max(round($target_x - $width / 2.0), $low)}] $origin $site_width]
      if {$x + $width > $high} {
        set x [expr {$origin + (($high - $width - $origin) / $site_width) * $site_width}]
        if {$x < $low} {
          continue
        }
      }
      set distance [expr {hypot($x + $width / 2.0 - $target_x, $centre_y - $target_y)}]
      if {$best eq "" || $distance < [lindex $best 2]} {
        set best [list $x $y $distance]
      }
    }
  }
  return $best
}

# Place islands of spare cells on a grid over an area, tie their inputs low and leave their outputs open
# island: rows from the bottom, each a list of {function master tie}, where
# tie names the island's tie cell that holds the cell's inputs (empty for a
# tie cell). The gates and tie cells are kept from repair. The flip-flop and
# clock gate are not, since the clock tree builder stops on fixed registers.
proc place_spare_islands {prefix island sequential area grid keepouts halo report_file} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]

  # Measure the island
  set width 0
  foreach row $island {
    set row_width 0
    foreach cell $row {
      set master [$db findMaster [lindex $cell 1]]
      if {$master eq "NULL"} {
        error "no cell [lindex $cell 1] for the spare [lindex $cell 0]"
      }
      incr row_width [$master getWidth]
    }
    set width [expr {max($width, $row_width)}]
  }
  set stack_rows [llength $island]
  set height [expr {$stack_rows * $row_height}]

  # Find the free rows inside the area, less blockages, halos, keep-outs and fixed cells
  set area_dbu [box_dbu $area]
  set obstacles [concat [placement_obstacles $halo 1] [cell_boxes 1] [lmap box $keepouts {box_dbu $box}]]
  set free [free_row_intervals $area_dbu $obstacles]
  set stacks {}
  foreach y [lsort -integer [dict keys $free]] {
    lappend stacks $y [stack_intervals $free $y $stack_rows $row_height]
  }

  lassign $area_dbu left bottom right top
  lassign $grid columns grid_rows
  set report [open $report_file w]
  puts $report "island\tinstance\tcell\tx_um\ty_um\torientation\ttarget_x_um\ttarget_y_um"
  set created 0
  set farthest 0.0
  set number 0
  for {set grid_row 0} {$grid_row < $grid_rows} {incr grid_row} {
    for {set column 0} {$column < $columns} {incr column} {
      set target_x [expr {$left + ($column + 0.5) * ($right - $left) / $columns}]
      set target_y [expr {$bottom + ($grid_row + 0.5) * ($top - $bottom) / $grid_rows}]
      set site [nearest_stack_site $free $stacks $target_x $target_y $width $height $site_width]
      if {$site eq ""} {
        error [format "no free place for spare island %d near (%.2f, %.2f) um" $number \
          [expr {$target_x / $dbu}] [expr {$target_y / $dbu}]]
      }
      lassign $site island_x island_y distance
      set farthest [expr {max($farthest, $distance / $dbu)}]

      # Create the island's cells row by row, oriented as their rows
      set ties [dict create]
      set members {}
      set untouched {}
      for {set k 0} {$k < $stack_rows} {incr k} {
        set y [expr {$island_y + $k * $row_height}]
        set orient [lindex [dict get $free $y] 1]
        set x $island_x
        foreach cell [lindex $island $k] {
          lassign $cell function master_name tie
          set master [$db findMaster $master_name]
          set name "${prefix}${number}_$function"
          set inst [odb::dbInst_create $block $master $name]
          $inst setOrient $orient
          $inst setLocation $x $y
          $inst setPlacementStatus FIRM
          if {$function ni $sequential} {
            lappend untouched $inst
          }
          if {$tie eq ""} {
            # Name the net apart from the cell, since a Verilog netlist cannot hold both
            set net [odb::dbNet_create $block "${prefix}${number}_low_[string map {tie_ {}} $function]"]
            foreach iterm [$inst getITerms] {
              if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
                $iterm connect $net
              }
            }
            lappend untouched $net
            dict set ties $function $net
          } else {
            lappend members [list $inst $tie]
          }
          puts $report [format "%d\t%s\t%s\t%.3f\t%.3f\t%s\t%.3f\t%.3f" $number $name $master_name \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [def_orientation $orient] \
            [expr {$target_x / $dbu}] [expr {$target_y / $dbu}]]
          incr x [$master getWidth]
          incr created
        }
      }

      # Tie every input of the island's cells to its tie cell
      foreach member $members {
        lassign $member inst tie
        if {![dict exists $ties $tie]} {
          error "spare [$inst getName] names the tie cell $tie, which its island lacks"
        }
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
            $iterm connect [dict get $ties $tie]
          }
        }
      }

      # Keep the gates, tie cells and tie nets from repair once they are joined
      foreach object $untouched {
        $object setDoNotTouch 1
      }

      # Take the island's place out of the free rows
      for {set k 0} {$k < $stack_rows} {incr k} {
        set y [expr {$island_y + $k * $row_height}]
        set entry [dict get $free $y]
        lset entry 2 [subtract_interval [lindex $entry 2] $island_x [expr {$island_x + $width}]]
        dict set free $y $entry
      }
      set updated {}
      foreach {y intervals} $stacks {
        if {$y > $island_y - $height && $y < $island_y + $height} {
          set intervals [stack_intervals $free $y $stack_rows $row_height]
        }
        lappend updated $y $intervals
      }
      set stacks $updated
      incr number
    }
  }
  close $report
  puts [format "Spares: %d islands of %d cells, %d cells in all, each within %.1f um of its grid point" \
    $number [expr {$created / $number}] $created $farthest]
  return $created
}

# Name an orientation as DEF does
proc def_orientation {orient} {
  return [dict get {R0 N MX FS R180 S MY FN} $orient]
}

# Write the spare cells as placed: instance, cell, location and orientation
proc write_spare_list {prefix file_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set spares {}
  foreach inst [$block getInsts] {
    if {[string match "${prefix}*" [$inst getName]]} {
      lassign [$inst getLocation] x y
      lappend spares [list [$inst getName] [[$inst getMaster] getName] \
        [format %.3f [expr {double($x) / $dbu}]] [format %.3f [expr {double($y) / $dbu}]] [def_orientation [$inst getOrient]]]
    }
  }
  set stream [open $file_name w]
  puts $stream "instance\tcell\tx_um\ty_um\torientation"
  foreach spare [lsort -dictionary -index 0 $spares] {
    puts $stream [join $spare \t]
  }
  close $stream
  puts "Spares: wrote [llength $spares] spare cells to $file_name"
}
