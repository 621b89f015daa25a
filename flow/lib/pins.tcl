# Pin placement

# List port names by pattern, each bus in bit order
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set keyed {}
    foreach port [get_ports $pattern] {
      set name [get_full_name $port]
      set bit 0
      regexp {\[(\d+)\]$} $name -> bit
      lappend keyed [list [regsub {\[\d+\]$} $name ""] $bit $name]
    }
    foreach entry [lsort -index 0 [lsort -integer -index 1 $keyed]] {
      if {[lindex $entry 2] ni $names} {
        lappend names [lindex $entry 2]
      }
    }
  }
  return $names
}

# Find the track positions of a layer across an edge
proc edge_tracks {layer edge} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$edge in {top bottom}} {
    return [$grid getGridX]
  }
  return [$grid getGridY]
}

# Place one pin on an edge at the track nearest a position in microns
proc place_edge_pin {name edge position layer {taken {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set target [expr {round($position * $dbu)}]
  set best ""
  foreach track [edge_tracks $layer $edge] {
    if {[dict exists $taken $track]} {
      continue
    }
    if {$best eq "" || abs($track - $target) < abs($best - $target)} {
      set best $track
    }
  }
  switch $edge {
    top    { set location [list [expr {double($best) / $dbu}] [expr {double([$die yMax]) / $dbu}]] }
    bottom { set location [list [expr {double($best) / $dbu}] [expr {double([$die yMin]) / $dbu}]] }
    left   { set location [list [expr {double([$die xMin]) / $dbu}] [expr {double($best) / $dbu}]] }
    right  { set location [list [expr {double([$die xMax]) / $dbu}] [expr {double($best) / $dbu}]] }
  }
  place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
  return $best
}

# Spread ports evenly between two positions on an edge, one track each
proc place_pin_row {names edge from to layer} {
  set count [llength $names]
  if {$count == 0} {
    error "no ports to place on $edge between $from and $to"
  }
  set step [expr {double($to - $from) / $count}]
  set taken [dict create]
  set index 0
  foreach name $names {
    set track [place_edge_pin $name $edge [expr {$from + ($index + 0.5) * $step}] $layer $taken]
    dict set taken $track 1
    incr index
  }
  puts "Pins: $count on the $edge edge between [format %.2f $from] and [format %.2f $to] um on $layer"
}

# Place the ports that reach an instance's pins on one of its edges straight across on the die edge
proc place_pins_facing {inst_name edge layer} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [$block findInst $inst_name]
  set box [$inst getBBox]
  set placed 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getBTermCount] != 1 || [$net getITermCount] != 1} {
      continue
    }
    set pin_box [$iterm getBBox]
    switch $edge {
      top    { set on_edge [expr {[$pin_box yMax] == [$box yMax]}] }
      bottom { set on_edge [expr {[$pin_box yMin] == [$box yMin]}] }
      left   { set on_edge [expr {[$pin_box xMin] == [$box xMin]}] }
      right  { set on_edge [expr {[$pin_box xMax] == [$box xMax]}] }
    }
    if {!$on_edge} {
      continue
    }
    if {$edge in {top bottom}} {
      set position [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
    } else {
      set position [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
    }
    place_edge_pin [[lindex [$net getBTerms] 0] getName] $edge $position $layer
    incr placed
  }
  puts "Pins: $placed ports on the $edge edge across from $inst_name"
}

# Keep the buffer on each input port through later repairs
# Setup repair may otherwise remove a port buffer on a short path, such as a
# reset into its synchronizer.
proc keep_input_buffers {} {
  set kept 0
  foreach port [[ord::get_db_block] getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] ne "INPUT" || $net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[regexp {^BUF} [[$inst getMaster] getName]]} {
        set_dont_touch [get_cells [$inst getName]]
        incr kept
      }
    }
  }
  puts "Ports: kept $kept input buffers out of later repairs"
}
