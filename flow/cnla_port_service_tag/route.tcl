# Service-tag ECO: route the patch with every other wire held

source flow/lib/flow.tcl
source flow/cnla_port_service_tag/settings.tcl
set_thread_count $thread_count
file mkdir $level_dir/reports

# Read the held design as DEF, since the router's ECO on the database moves neighbours
foreach lef $lef_files {
  read_lef $lef
}
read_def $level_dir/5_held.def
set block [ord::get_db_block]

set stream [open $level_dir/route_nets.txt]
set route_names [lsearch -all -inline -not [split [read $stream] "\n"] {}]
close $stream

# Hold every other net: make it special, with its wires as special shapes
# The router leaves special nets alone and keeps its spacing to their shapes.
set held 0
set shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $route_names} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    set shape [odb::dbShape]
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        set outline [$via getBBox]
        set x [expr {[$shape xMin] - [$outline xMin]}]
        set y [expr {[$shape yMin] - [$outline yMin]}]
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "Route: held $held nets as $shapes special shapes, [llength $route_names] nets to route"

# Route the patch's nets on the layers that the ECO may change
set_routing_layers -signal $eco_layers
global_route -verbose
lassign [split $eco_layers -] bottom_layer top_layer
detailed_route -output_drc $level_dir/reports/5_branches_drc.rpt -verbose 1 \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer

# Stop where a net of the patch has no wires. A branch and the segment of its
# parent that it lands on are two nets here and one net after the splice, so
# the router counts violations between them that it cannot mend; the final
# stage checks the spliced layout instead.
set unrouted {}
foreach name $route_names {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
if {[llength $unrouted] > 0} {
  error "the router left [llength $unrouted] of the patch's nets without wires: $unrouted"
}
write_def $level_dir/5_branches.def
puts "Route: wrote $level_dir/5_branches.def"
