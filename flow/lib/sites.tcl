# Free sites in the rows

# Convert a box in microns to database units
proc box_dbu {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [lmap value $box {expr {round($value * $dbu)}}]
}

# List what blocks placement: hard blockages, the regions if asked, and the
# macros and hardened blocks grown by a halo, as boxes in database units
proc placement_obstacles {halo with_regions} {
  set block [ord::get_db_block]
  set halo_dbu [expr {round($halo * [$block getDbUnitsPerMicron])}]
  set boxes {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {$with_regions} {
    foreach region [$block getRegions] {
      foreach box [$region getBoundaries] {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
        [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]]
    }
  }
  return $boxes
}

# List the boxes of standard cells, all of them or only those fixed in place
proc cell_boxes {fixed_only} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {$fixed_only && [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      continue
    }
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

# Work out the free intervals of every row inside an area, less the given boxes
# Returns a dict from a row's lower edge to {origin orientation intervals}, in database units.
proc free_row_intervals {area boxes} {
  lassign $area area_left area_bottom area_right area_top
  set block [ord::get_db_block]
  set rows [dict create]
  set row_height 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $area_bottom || [$box yMax] > $area_top} {
      continue
    }
    set left [expr {max([$box xMin], $area_left)}]
    set right [expr {min([$box xMax], $area_right)}]
    if {$right <= $left} {
      continue
    }
    set row_height [$box dy]
    set y [$box yMin]
    if {![dict exists $rows $y]} {
      dict set rows $y [list [lindex [$row getOrigin] 0] [$row getOrient] {} {}]
    }
    set entry [dict get $rows $y]
    lset entry 2 end+1 [list $left $right]
    dict set rows $y $entry
  }
  if {$row_height == 0} {
    error "no rows inside the area $area"
  }

  # Spread each box over the rows that it crosses
  foreach box $boxes {
    lassign $box left bottom right top
    set first [expr {$bottom - ($bottom - $area_bottom) % $row_height}]
    for {set y $first} {$y < $top} {incr y $row_height} {
      if {[dict exists $rows $y] && $y + $row_height > $bottom} {
        set entry [dict get $rows $y]
        lset entry 3 end+1 [list $left $right]
        dict set rows $y $entry
      }
    }
  }

  # Sweep each row's spans against its sorted obstacles
  set free [dict create]
  dict for {y entry} $rows {
    lassign $entry origin orient spans taken
    set taken [lsort -integer -index 0 $taken]
    set intervals {}
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span start end
      foreach piece $taken {
        lassign $piece left right
        if {$right <= $start || $left >= $end} {
          continue
        }
        if {$left > $start} {
          lappend intervals [list $start $left]
        }
        set start [expr {max($start, $right)}]
      }
      if {$end > $start} {
        lappend intervals [list $start $end]
      }
    }
    dict set free $y [list $origin $orient $intervals]
  }
  return $free
}

# Round a position up to the site grid of a row
proc site_up {x origin site_width} {
  return [expr {$origin + (($x - $origin + $site_width - 1) / $site_width) * $site_width}]
}
