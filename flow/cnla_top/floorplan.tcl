# Top floorplan

source flow/lib/flow.tcl
source flow/cnla_top/settings.tcl
set_thread_count $thread_count
file mkdir $level_dir/reports

# Read the netlist, the memories, the partition views and the constraints
read_kit $lef_files $liberty_files $dont_use
read_verilog $netlist
link_design $design
read_constraints $sdc_file
source $platform_dir/setRC.tcl

# Stop on untimed paths
require_clean_setup $level_dir/reports/1_setup.rpt $fatal_setup_checks

# Measure the partition and the memories
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set partition_width [expr {double([[$db findMaster $partition] getWidth]) / $dbu}]
set partition_height [expr {double([[$db findMaster $partition] getHeight]) / $dbu}]
set column_width [expr {double([[$db findMaster $tag_sram] getWidth]) / $dbu}]
set sum_height [expr {double([[$db findMaster $sum_sram] getHeight]) / $dbu}]
# Stack two short SRAMs a little apart in one column, since abutted their
# edge pins on M4 leave the router no legal wire between them.
set stack_offset [expr {$sum_height + $stack_gap}]
set band_height [expr {max(double([[$db findMaster $tag_sram] getHeight]) / $dbu, $sum_height + $stack_offset)}]

# Find each way's two memories by their common write enable, the two left over hold the histograms
set ways {}
set sums {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] \
    $tag_sram { lappend ways $inst } \
    $sum_sram { lappend sums $inst }
}
set way_sums [dict create]
foreach tag $ways {
  set enable [source_net [[$tag findITerm we_in] getNet]]
  foreach sum $sums {
    if {[source_net [[$sum findITerm we_in] getNet]] eq $enable} {
      dict set way_sums [$tag getName] $sum
    }
  }
  if {![dict exists $way_sums [$tag getName]]} {
    error "way memory [$tag getName] shares its write enable with no $sum_sram"
  }
}
set histograms {}
foreach sum $sums {
  if {$sum ni [dict values $way_sums]} {
    lappend histograms $sum
  }
}
set keyed {}
foreach tag $ways {
  if {![regexp {\[(\d+)\\?\]} [$tag getName] -> way] && ![regexp {(\d+)\D*$} [$tag getName] -> way]} {
    error "no way number in [$tag getName]"
  }
  lappend keyed [list $way $tag]
}
set ways {}
foreach entry [lsort -integer -index 0 $keyed] {
  lappend ways [lindex $entry 1]
}
set histograms [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $histograms]
if {[llength $ways] != 8 || [llength $histograms] != 2} {
  error "expected 8 ways and 2 histograms, found [llength $ways] and [llength $histograms]"
}
puts "Memories: ways [join [lmap tag $ways {$tag getName}] {, }]"
puts "Memories: histograms [join [lmap sum $histograms {$sum getName}] {, }]"

# Size the width: the partition rows against the memory band
set band_columns 13
set band_width [expr {$band_columns * $column_width + 8 * $way_channel}]
set gap_units [expr {[dict get $band_gaps west] + 2 * [dict get $band_gaps pair] + 2 * [dict get $band_gaps middle] + [dict get $band_gaps east]}]
set row_width [expr {4 * $partition_width + 3 * $channel_width + 2 * $side_margin}]
set die_width [snap_up [expr {max($row_width, $band_width + $gap_units + 2 * $side_margin)}] $width_step]
puts [format "Outline: partition %.3f x %.3f um, rows need %.2f um, memory band %.2f um, die width %.3f um" \
  $partition_width $partition_height $row_width $band_width $die_width]

# Lay the band out west to east, each way's pins facing its own channel and its partner's back to back
set unit [expr {($die_width - 2 * $side_margin - $band_width) / $gap_units}]
set band {}
set x [expr {$side_margin + [dict get $band_gaps west] * $unit}]
foreach pair {{0 1} {2 3} histograms {4 5} {6 7}} {
  if {$pair eq "histograms"} {
    set x [expr {$x + [dict get $band_gaps middle] * $unit}]
    lappend band [list [[lindex $histograms 0] getName] [snap_down $x 0.054] $stack_offset R0]
    lappend band [list [[lindex $histograms 1] getName] [snap_down $x 0.054] 0 MY]
    set x [expr {$x + $column_width + [dict get $band_gaps middle] * $unit}]
    continue
  }
  set west_way [lindex $ways [lindex $pair 0]]
  set east_way [lindex $ways [lindex $pair 1]]
  lappend band [list [$west_way getName] [snap_down $x 0.054] 0 MY]
  set x [expr {$x + $column_width + $way_channel}]
  lappend band [list [[dict get $way_sums [$west_way getName]] getName] [snap_down $x 0.054] $stack_offset R0]
  lappend band [list [[dict get $way_sums [$east_way getName]] getName] [snap_down $x 0.054] 0 MY]
  set x [expr {$x + $column_width + $way_channel}]
  lappend band [list [$east_way getName] [snap_down $x 0.054] 0 R0]
  set x [expr {$x + $column_width}]
  if {[lindex $pair 0] % 4 == 0} {
    set x [expr {$x + [dict get $band_gaps pair] * $unit}]
  }
}

# Count the row pieces beside the band, as each ends in two taps
set tap_master_box [$db findMaster $tap_master]
set tap_width [expr {double([$tap_master_box getWidth]) / $dbu}]
set tap_area [expr {$tap_width * double([$tap_master_box getHeight]) / $dbu}]
set edge $core_margin
set band_pieces 0
foreach column [lsort -real -index 1 -unique [lmap entry $band {lrange $entry 0 1}]] {
  if {[lindex $column 1] - $edge > 2 * ($macro_halo + $tap_width)} {
    incr band_pieces
  }
  set edge [expr {[lindex $column 1] + $column_width}]
}
if {$die_width - $core_margin - $edge > 2 * ($macro_halo + $tap_width)} {
  incr band_pieces
}

# Size the spine for the utilisation target, taps included, but never below the band and its strips
set cell_area [standard_cell_area]
set scan_growth [scan_area_growth $scan_swap_map $scan_exclude]
set memory_area [block_area [list $tag_sram $sum_sram]]
set footprint [expr {8 * $partition_width * $partition_height}]
set band_rows [expr {($band_height + 2 * $macro_halo) / 0.27}]
set spine [expr {$band_height + 2 * $strip_minimum}]
for {set pass 0} {$pass < 4} {incr pass} {
  set spine_rows [expr {$spine / 0.27}]
  set taps [expr {2 * ($spine_rows - $band_rows + $band_rows * $band_pieces) + $spine_rows * $die_width / $tap_distance / 2}]
  set top_area [expr {($cell_area + $scan_growth) * (1.0 + $growth_allowance) + $taps * $tap_area + $memory_area}]
  set spine_for_use [expr {($top_area / $target_utilisation + $footprint) / $die_width - 2 * ($partition_height + $outer_margin)}]
  set spine [expr {max($spine_for_use, $band_height + 2 * $strip_minimum)}]
}
set die_height [snap_up [expr {2 * ($partition_height + $outer_margin) + $spine}] $height_step]
puts [format "Outline: top cells %.1f um2, scan swap adds %.1f um2, %.0f taps %.1f um2, memories %.1f um2" \
  $cell_area $scan_growth $taps [expr {$taps * $tap_area}] $memory_area]
puts [format "Outline: spine %.2f um for %.0f%% (band and strips need %.2f), die %.3f x %.3f um" \
  $spine_for_use [expr {100 * $target_utilisation}] [expr {$band_height + 2 * $strip_minimum}] $die_width $die_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# Place the partitions, north row as drawn and south row mirrored so the MAC pins face out
set row_start [snap_up [expr {($die_width - $row_width) / 2 + $side_margin}] $width_step]
set north_y [snap_down [expr {$die_height - $outer_margin - $partition_height}] 0.27]
set south_y [snap_up $outer_margin 0.27]
set partition_pitch [snap_down [expr {$partition_width + $channel_width}] $width_step]
for {set column 0} {$column < 4} {incr column} {
  set x [expr {$row_start + $column * $partition_pitch}]
  place_macro -macro_name u_port$column -location [list $x $north_y] -orientation R0 -exact
  place_macro -macro_name u_port[expr {$column + 4}] -location [list $x $south_y] -orientation MX -exact
}
set spine_bottom [expr {$south_y + $partition_height}]
set spine_top $north_y

# Place the band across the middle of the spine
set band_y [snap_down [expr {($spine_bottom + $spine_top - $band_height) / 2}] $height_step]
foreach entry $band {
  lassign $entry name x offset orientation
  place_macro -macro_name $name -location [list $x [expr {$band_y + $offset}]] -orientation $orientation -exact
}
require_legal_macros

# Keep logic out of the partition rows, channels and side margins included
# The strips beside the MAC edges keep their rows for the port buffers.
set spine_bottom_dbu [expr {round($spine_bottom * $dbu)}]
set spine_top_dbu [expr {round($spine_top * $dbu)}]
set north_edge [expr {$north_y + $partition_height}]
set south_edge $south_y
set row_spans [list [list $spine_bottom $spine_top] [list $north_edge $die_height] [list 0 $south_edge]]
foreach row [$block getRows] {
  set bottom [expr {double([[$row getBBox] yMin]) / $dbu}]
  set top [expr {double([[$row getBBox] yMax]) / $dbu}]
  set kept 0
  foreach span $row_spans {
    if {$bottom >= [lindex $span 0] - 1e-6 && $top <= [lindex $span 1] + 1e-6} {
      set kept 1
    }
  }
  if {!$kept} {
    odb::dbRow_destroy $row
  }
}
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
create_blockage -region [list $core_left $south_edge $core_right $spine_bottom]
create_blockage -region [list $core_left $spine_top $core_right $north_edge]

# Place the MAC streams across from their partitions
for {set column 0} {$column < 4} {incr column} {
  place_pins_facing u_port$column top $outer_pin_layer
  place_pins_facing u_port[expr {$column + 4}] bottom $outer_pin_layer
}

# Place clock, reset and test pins in the north middle channel
set channel_left [expr {$row_start + $partition_pitch + $partition_width + 0.5}]
set channel_right [expr {$row_start + 2 * $partition_pitch - 0.5}]
place_pin_row [concat [port_names {scan_in*}] [port_names $control_ports] [port_names {scan_out*}]] top $channel_left $channel_right $outer_pin_layer

# Place the feed-through on the spine's west and east edges, export in the middle of the east edge
set band_middle [expr {$band_y + $band_height / 2}]
set export [port_names $export_ports]
set export_half [expr {0.12 * [llength $export]}]
place_pin_row [port_names $feedthrough_in] left [expr {$spine_bottom + 1.0}] [expr {$spine_top - 1.0}] $side_pin_layer
set feedthrough [port_names $feedthrough_out]
set feedthrough_half [expr {[llength $feedthrough] / 2}]
place_pin_row [lrange $feedthrough 0 [expr {$feedthrough_half - 1}]] right [expr {$spine_bottom + 1.0}] [expr {$band_middle - $export_half - 0.5}] $side_pin_layer
place_pin_row $export right [expr {$band_middle - $export_half}] [expr {$band_middle + $export_half}] $side_pin_layer
place_pin_row [lrange $feedthrough $feedthrough_half end] right [expr {$band_middle + $export_half + 0.5}] [expr {$spine_top - 1.0}] $side_pin_layer

# Insert well taps, keeping rows a halo away from every macro
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Join the strips to the spine with short empty rows at the core's west edge
# The placement checker of sign-off indexes rows by height and stops on a band
# of heights without a row. These rows lie under the partition rows' blockage,
# so no cell is placed in them, and they are made after the taps, so they get none.
set row_site [[lindex [$block getRows] 0] getSite]
set row_orients [dict create]
foreach row [$block getRows] {
  dict set row_orients [[$row getBBox] yMin] [$row getOrient]
}
set row_heights [lsort -integer [dict keys $row_orients]]
set row_pitch [$row_site getHeight]
set joining 0
for {set i 1} {$i < [llength $row_heights]} {incr i} {
  set below [lindex $row_heights [expr {$i - 1}]]
  set orient [dict get $row_orients $below]
  for {set y [expr {$below + $row_pitch}]} {$y < [lindex $row_heights $i]} {incr y $row_pitch} {
    set orient [expr {$orient eq "R0" ? "MX" : "R0"}]
    odb::dbRow_create $block joining_row_$joining $row_site [$core xMin] $y $orient HORIZONTAL $joining_row_sites [$row_site getWidth]
    incr joining
  }
}
puts "Rows: $joining empty rows join the strips to the spine"

# Swap flip-flops for scan flops
scan_swap $scan_swap_map $scan_exclude $scan_enable

# Find the feed-through's two register stages from its output pins
set stages {{} {}}
foreach port [port_names $feedthrough_out] {
  set last [register_behind [[$block findBTerm $port] getNet]]
  set first [register_behind [[$last findITerm D] getNet]]
  lset stages 0 end+1 $first
  lset stages 1 end+1 $last
}

# Hold each stage in the strips beside the band at its share of the width
set band_bottom [expr {$band_y - $macro_halo}]
set band_top [expr {$band_y + $band_height + $macro_halo}]
foreach stage $stages fraction $feedthrough_stages number {1 2} {
  set centre [expr {$fraction * $die_width}]
  set left [expr {round(($centre - $feedthrough_region / 2) * $dbu)}]
  set right [expr {round(($centre + $feedthrough_region / 2) * $dbu)}]
  set region [odb::dbRegion_create $block feedthrough_stage$number]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $left $spine_bottom_dbu $right [expr {round($band_bottom * $dbu)}]
  odb::dbBox_create $region $left [expr {round($band_top * $dbu)}] $right $spine_top_dbu
  set group [odb::dbGroup_create $region feedthrough_stage$number]
  foreach inst $stage {
    $group addInst $inst
  }
  puts [format "Regions: feed-through stage %d, %d registers, held at x %.1f um" $number [llength $stage] $centre]
}

# Hold each partition's copy of the Gray time count beside its time count pins
for {set column 0} {$column < 8} {incr column} {
  set inst [$block findInst u_port$column]
  set registers {}
  set pin_x 0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {![string match tc_gray* [[$iterm getMTerm] getName]]} {
      continue
    }
    set register [register_behind [$iterm getNet]]
    if {$register ni $registers} {
      lappend registers $register
    }
    set box [$iterm getBBox]
    set pin_x [expr {$pin_x + ([$box xMin] + [$box xMax]) / 2}]
    incr pins
  }
  if {[llength $registers] != 24} {
    error "[$inst getName]: found [llength $registers] registers behind its time count pins, not 24"
  }
  set centre [expr {$pin_x / $pins}]
  set left [expr {round($centre - $gray_region_width * $dbu / 2)}]
  set right [expr {round($centre + $gray_region_width * $dbu / 2)}]
  set box [$inst getBBox]
  if {[$box yMin] > $spine_bottom_dbu} {
    set bottom [expr {[$box yMin] - round($gray_region_depth * $dbu)}]
    set top [$box yMin]
  } else {
    set bottom [$box yMax]
    set top [expr {[$box yMax] + round($gray_region_depth * $dbu)}]
  }
  set name "time_count_[$inst getName]"
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $left $bottom $right $top
  set group [odb::dbGroup_create $region $name]
  foreach register $registers {
    $group addInst $register
  }
  puts [format "Regions: time count copy of %s, 24 registers, held at x %.1f um beside its pins" \
    [$inst getName] [expr {double($centre) / $dbu}]]
}

save_stage $level_dir 1_floorplan
