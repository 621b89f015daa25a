# Service-tag ECO: netlist patch

source flow/lib/flow.tcl
source flow/lib/clock.tcl
source flow/cnla_port_service_tag/settings.tcl
source flow/cnla_port_service_tag/endpoints.tcl
set_thread_count $thread_count
file mkdir $level_dir/reports

# Time the tag-test registers on the release's final layout
set corners {SS FF}
open_stage_at_corners $start_dir 6_final $platform_dir $corners {R L SL} $dont_use $sdc_file
read_constraints_on_tree $sdc_file func
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_tag_endpoints "release 1.2" $level_dir/reports/5_tag_endpoints_start.tsv
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the traced tag test: its roots and the products of tag-bit literals
set roots {}
set products [dict create]
set stream [open $trace_file]
foreach line [split [read $stream] "\n"] {
  set fields [split $line "\t"]
  switch -- [lindex $fields 0] {
    root {
      lappend roots [lrange $fields 1 5]
    }
    product {
      dict set products [lindex $fields 2] [lindex $fields 1]
    }
  }
}
close $stream
if {[llength $roots] != 1 || [lindex $roots 0 1] ne "test"} {
  error "the patch is drawn for one root of the test in its true polarity, the trace gave: $roots"
}
lassign [lindex $roots 0] root_name polarity driver_name driver_cell driver_pin
set root [$block findNet $root_name]
puts "Patch: root $root_name, driven by $driver_name/$driver_pin ($driver_cell)"

proc literal_net {products literal} {
  if {![dict exists $products $literal]} {
    error "no net carries $literal alone"
  }
  return [[ord::get_db_block] findNet [dict get $products $literal]]
}

# Split the service tag's 16 bits into the high nibble of byte 12, which an
# existing product shares, and the zeros and ones left for the compare
set nibble_literals {}
set zero_bits {}
set one_bits {}
for {set bit 0} {$bit < 16} {incr bit} {
  set index [expr {$tag_low_bit + $bit}]
  set value [expr {($service_tag >> (($bit < 8) ? (8 + $bit) : ($bit - 8))) & 1}]
  if {$bit >= 4 && $bit < 8} {
    lappend nibble_literals [expr {$value ? "b$index" : "~b$index"}]
  } elseif {$value} {
    lappend one_bits $index
  } else {
    lappend zero_bits $index
  }
}
set nibble [literal_net $products [join $nibble_literals " "]]
if {[llength $zero_bits] != 8 || [llength $one_bits] != 4} {
  error "the compare is drawn for 8 zeros and 4 ones, the tag has [llength $zero_bits] and [llength $one_bits]"
}
puts "Patch: high nibble [join $nibble_literals { }] from [$nibble getName], zeros $zero_bits, ones $one_bits"

# Order the islands by distance from the root's driver
set driver [$block findInst $driver_name]
lassign [$driver getLocation] driver_x driver_y
set islands {}
foreach inst [$block getInsts] {
  if {[regexp "^${spare_prefix}(\\d+)_nand2\$" [$inst getName] -> number]} {
    lassign [$inst getLocation] x y
    lappend islands [list $number [expr {hypot($x - $driver_x, $y - $driver_y) / $dbu}]]
  }
}
set islands [lsort -real -index 1 $islands]
set merge_island [lindex $islands 0 0]
set leaf_islands [list [lindex $islands 1 0] [lindex $islands 2 0]]
puts [format "Patch: merge in island %d (%.1f um from the driver), leaves in islands %s" \
  $merge_island [lindex $islands 0 1] $leaf_islands]

# Free a spare for the patch and return it
set used {}
proc take_spare {island function} {
  global spare_prefix used
  set inst [[ord::get_db_block] findInst "${spare_prefix}${island}_$function"]
  if {$inst eq "NULL"} {
    error "no spare ${spare_prefix}${island}_$function"
  }
  $inst setDoNotTouch 0
  lappend used [list [$inst getName] [[$inst getMaster] getName]]
  return $inst
}

# Move an input pin from its tie net to a signal net
set released {}
proc join_pin {inst pin net} {
  global released
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    lappend released [$old getName]
  }
  $iterm disconnect
  $iterm connect $net
}

# Give a spare's output a new net of the patch
proc output_net {inst name} {
  global eco_prefix
  set net [odb::dbNet_create [ord::get_db_block] "${eco_prefix}$name"]
  [$inst findITerm Y] connect $net
  return $net
}

# Build each half of the compare in a leaf island: two NANDs of zero
# literals, a NOR of those, and a NOR of two one-bit QN nets
set halves {}
foreach island $leaf_islands half {0 1} {
  set zeros [lrange $zero_bits [expr {4 * $half}] [expr {4 * $half + 3}]]
  set ones [lrange $one_bits [expr {2 * $half}] [expr {2 * $half + 1}]]

  set nand [take_spare $island nand2]
  join_pin $nand A [literal_net $products "~b[lindex $zeros 0]"]
  join_pin $nand B [literal_net $products "~b[lindex $zeros 1]"]
  set first_pair [output_net $nand "zeros_${half}_0"]

  # An OAI22 with A2 and B2 left tied low is a NAND of A1 and B1
  set oai [take_spare $island oai22]
  join_pin $oai A1 [literal_net $products "~b[lindex $zeros 2]"]
  join_pin $oai B1 [literal_net $products "~b[lindex $zeros 3]"]
  set second_pair [output_net $oai "zeros_${half}_1"]

  set nor [take_spare $island nor2]
  join_pin $nor A $first_pair
  join_pin $nor B $second_pair
  set zero_product [output_net $nor "zeros_$half"]

  # An AOI22 with each pair of inputs joined is a NOR
  set aoi [take_spare $island aoi22]
  foreach pin {A1 A2} { join_pin $aoi $pin [literal_net $products "~b[lindex $ones 0]"] }
  foreach pin {B1 B2} { join_pin $aoi $pin [literal_net $products "~b[lindex $ones 1]"] }
  set one_product [output_net $aoi "ones_$half"]

  lappend halves $zero_product $one_product
}
lassign $halves zeros_0 ones_0 zeros_1 ones_1

# Join the halves in the merge island
set nand [take_spare $merge_island nand2]
join_pin $nand A $ones_0
join_pin $nand B $ones_1
set ones_missing [output_net $nand ones_missing]

set oai [take_spare $merge_island oai22]
join_pin $oai A1 $zeros_0
join_pin $oai B1 $zeros_1
set zeros_missing [output_net $oai zeros_missing]

set nor [take_spare $merge_island nor2]
join_pin $nor A $ones_missing
join_pin $nor B $zeros_missing
set low_bits_match [output_net $nor low_bits_match]

# OR the compare into the root: the AOI22 gives the complement of the
# release's test or the nibble and the compare, and INVx4 drives the root's load
set old_test [odb::dbNet_create $block "${eco_prefix}customer_tag"]
set driver_term [$driver findITerm $driver_pin]
$driver_term disconnect
$driver_term connect $old_test

set aoi [take_spare $merge_island aoi22]
join_pin $aoi A1 $old_test
join_pin $aoi A2 $old_test
join_pin $aoi B1 $nibble
join_pin $aoi B2 $low_bits_match
set no_tag [output_net $aoi no_tag]

set inverter [take_spare $merge_island inv_large]
join_pin $inverter A $no_tag
[$inverter findITerm Y] connect $root

# Write the used spares, with the net of each pin, and the nets that the patch touched
set stream [open $level_dir/used_spares.tsv w]
puts $stream "instance\tcell\tpin\tnet"
foreach entry $used {
  lassign $entry name master
  foreach iterm [[$block findInst $name] getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    puts $stream [join [list $name $master [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]] "\t"]
  }
}
close $stream
set touched {}
foreach entry $used {
  foreach iterm [[$block findInst [lindex $entry 0]] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend touched [$net getName]
    }
  }
}
lappend touched [$old_test getName] $root_name {*}$released
set touched [lsort -unique $touched]
set stream [open $level_dir/touched_nets.txt w]
puts $stream [join $touched "\n"]
close $stream
puts "Patch: [llength $used] spares used, [llength $touched] nets touched"

# Save the patched netlist with the release's wires, before any routing
write_db $level_dir/5_patch.odb
write_def $level_dir/5_patch.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $level_dir/5_patch.v
puts "Stage: saved $level_dir/5_patch.odb, .def and .v"
