# Utilisation and SLVT share of one level

source scripts/check_procs.tcl
set check_name [setting CHECK_LEVEL]
set level $check_name
set database [setting CHECK_LAYOUT]
set out_dir [setting CHECK_DIR build/checks/$level]
file mkdir $out_dir
puts "$level: area and thresholds of $database"

# Read the layout, as a database or as DEF over the level's views
require_file $database "$level layout"
if {[file extension $database] eq ".def"} {
  source flow/lib/setup.tcl
  source flow/$level/settings.tcl
  foreach file $lef_files {
    require_file $file "view"
    if {[catch {read_lef $file} message]} {
      give_up "cannot read $file: $message"
    }
  }
  if {[catch {read_def $database} message]} {
    give_up "cannot read $database: $message"
  }
} elseif {[catch {read_db $database} message]} {
  give_up "cannot read $database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
  give_up "$database holds no $level block"
}
set dbu [$block getDbUnitsPerMicron]

# Count standard cells by threshold, leaving fillers out
# Taps and every other standard cell count, as in the flow's area report.
set cells 0
set area 0.0
set flavours [dict create R 0 L 0 SL 0]
set fillers 0
set blocks [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    dict lappend blocks [$master getName] $size
    continue
  }
  if {[$master getType] eq "CORE_SPACER"} {
    incr fillers
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    give_up "[$inst getName] is a [$master getName], of no known threshold"
  }
  dict incr flavours $flavour
  incr cells
  set area [expr {$area + $size}]
}
if {$cells == 0} {
  give_up "$database holds no standard cell"
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set die [$block getDieArea]
set die_area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
puts [format "Area: %d standard cells in %.1f um2, %d fillers left out, die %.1f um2" $cells $area $fillers $die_area]

# Utilisation
# The partition's core is the box of its rows, which DEF and database give
# alike. The top's rows leave the partitions out, so the top counts against
# its die less the partitions' footprints.
# Hold the routed design to the target within a point, since the outline is
# sized on whole rows and tracks from the growth of an earlier run
set utilisation_band 0.01
if {$level eq "cnla_port"} {
  if {[dict size $blocks] > 0} {
    give_up "the partition holds blocks: [dict keys $blocks]"
  }
  set measured [expr {$area / $core_area}]
  set target [limit port_utilisation 0.58]
  verdict [expr {abs($measured - $target) <= $utilisation_band}] [format "partition utilisation %.1f%% (standard cells over the core of %.1f um2), target %.0f%% within %.0f point" \
    [expr {100 * $measured}] $core_area [expr {100 * $target}] [expr {100 * $utilisation_band}]]
} else {
  if {![dict exists $blocks cnla_port] || [llength [dict get $blocks cnla_port]] != 8} {
    give_up "expected 8 cnla_port instances in $database"
  }
  set footprint [tcl::mathop::+ {*}[dict get $blocks cnla_port]]
  set memories 0
  set memory_area 0.0
  dict for {master sizes} $blocks {
    if {[string match fakeram_* $master]} {
      incr memories [llength $sizes]
      set memory_area [expr {$memory_area + [tcl::mathop::+ {*}$sizes]}]
    }
  }
  if {$memories != 18} {
    give_up "expected 18 SRAMs in $database, found $memories"
  }
  set measured [expr {($area + $memory_area) / ($die_area - $footprint)}]
  puts [format "Area: top cells %.1f um2 and %d SRAMs %.1f um2, 8 partition footprints %.1f um2" $area $memories $memory_area $footprint]
  set target [limit top_utilisation 0.46]
  verdict [expr {abs($measured - $target) <= $utilisation_band}] [format "top utilisation %.1f%% (top cells and SRAMs over the die less the partitions), target %.0f%% within %.0f point" \
    [expr {100 * $measured}] [expr {100 * $target}] [expr {100 * $utilisation_band}]]
}

# SLVT share of the level
set slvt_limit [limit slvt_share 0.32]
set slvt [dict get $flavours SL]
verdict [expr {double($slvt) / $cells <= $slvt_limit}] \
  [format "%s SLVT %.1f%% (%d) of %d cells (RVT %.1f%%, LVT %.1f%%), limit %.0f%%" $level [expr {100.0 * $slvt / $cells}] $slvt $cells \
  [expr {100.0 * [dict get $flavours R] / $cells}] [expr {100.0 * [dict get $flavours L] / $cells}] [expr {100 * $slvt_limit}]]
set stream [open $out_dir/cells.txt w]
puts $stream "$level $database cells $cells slvt $slvt"
close $stream

# SLVT share of the whole design, eight partition copies and the top
if {$level eq "cnla_top"} {
  set port_counts [setting PORT_CELLS build/checks/cnla_port/cells.txt]
  require_file $port_counts "partition cell counts"
  set stream [open $port_counts]
  set line [gets $stream]
  close $stream
  if {![regexp {^cnla_port (\S+) cells (\d+) slvt (\d+)$} $line -> port_database port_cells port_slvt]} {
    give_up "cannot read the partition's counts in $port_counts: $line"
  }
  set copies [llength [dict get $blocks cnla_port]]
  set total [expr {$cells + $copies * $port_cells}]
  set total_slvt [expr {$slvt + $copies * $port_slvt}]
  verdict [expr {double($total_slvt) / $total <= $slvt_limit}] \
    [format "whole design SLVT %.1f%% (%d) of %d cells (top and %d copies of the partition from %s), limit %.0f%%" \
    [expr {100.0 * $total_slvt / $total}] $total_slvt $total $copies $port_database [expr {100 * $slvt_limit}]]
}

finish
