# Flow library

set flow_lib_dir [file dirname [file normalize [info script]]]
foreach part {setup floorplan pins scan checks report sites spares decap} {
  source $flow_lib_dir/$part.tcl
}
