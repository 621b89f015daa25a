# Placed top for the flat check

set database $::env(CHECK_DB)
set out_dir $::env(CHECK_DIR)
file mkdir $out_dir
puts "estimate: $database into $out_dir"

# Read the placed top
# Read the cell views first, since they set the units of the wire values.
# Without them the estimated capacitances came out about 1e9 times too large.
source flow/lib/setup.tcl
source flow/lib/clock.tcl
set platform_dir $::env(FLOW_HOME)/platforms/asap7
foreach file [corner_liberty $platform_dir SS {R L SL}] {
  read_liberty $file
}
read_db $database
source $platform_dir/setRC.tcl

# Write the netlist without fillers and taps
write_verilog -remove_cells {FILLER* TAPCELL*} $out_dir/cnla_top.v
puts "Netlist: $out_dir/cnla_top.v"

# Estimate the wires from placement, once for both corners
# The estimate does not depend on the corner. Flat figures on it only try the
# check on a top without clock tree or routes, and sign nothing off.
estimate_parasitics -placement -spef_file $out_dir/SS.spef
file copy -force $out_dir/SS.spef $out_dir/FF.spef
puts "Parasitics: $out_dir/SS.spef and FF.spef, estimated from placement"
