# Stage checks

# Stop where a supply pin of any instance is left off its net
proc require_connected_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} {
        continue
      }
      if {[$iterm getNet] eq "NULL"} {
        if {$open < 20} {
          puts "Error: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
        }
        incr open
      }
    }
  }
  if {$open > 0} {
    error "$open supply pins are unconnected after global_connect"
  }
  puts "Supplies: every supply pin is connected"
}

# Stop where a supply net's shapes do not form one grid
proc require_power_grid {level_dir nets} {
  foreach net $nets {
    if {[catch {check_power_grid -net $net -error_file $level_dir/reports/grid_$net.rpt} message]} {
      error "power grid of $net is broken: $message"
    }
  }
  puts "Supplies: grid of [join $nets { and }] is connected"
}

# Stop on an illegal placement
proc require_legal_placement {report_file} {
  if {[catch {check_placement -verbose -report_file_name $report_file} message]} {
    error "placement is illegal, see $report_file: $message"
  }
  puts "Placement: legal"
}

# Stop where a macro is unplaced, off the grid, outside the core or overlapping another
proc require_legal_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set boxes {}
  set faults 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      puts "Error: macro $name is not fixed"
      incr faults
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
      puts "Error: macro $name is off the manufacturing grid"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "Error: macro $name lies outside the core"
      incr faults
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        puts "Error: macros $name and $other overlap"
        incr faults
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {$faults > 0} {
    error "$faults macro placement faults"
  }
  puts "Macros: [expr {[llength $boxes] / 2}] placed legally"
}
