# Service-tag ECO settings

source flow/cnla_port/settings.tcl

# Release 1.2's final layout is the start, and the ECO writes beside it
set start_dir $level_dir
set level_dir $build_root/cnla_port_service_tag
set trace_file $level_dir/tag_test.tsv
set eco_prefix eco_tag_

# Bytes 12 and 13 of the service tag, 0x88A8, as beat register bits 96 to 111
set service_tag 0x88A8
set tag_low_bit 96

# Layers that the new wires may use. M1 holds the cells' pins, so new wires
# start on M2 through V1, and M4 and M5 keep release 1.2's masks.
set eco_layers M2-M3
