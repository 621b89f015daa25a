# Layout picture

source flow/lib/flow.tcl
source flow/$::env(FLOW_LEVEL)/settings.tcl

# Read the layout of one stage as DEF
foreach file $lef_files {
  read_lef $file
}
read_def $level_dir/$::env(FLOW_STAGE).def

# Draw the whole die at a fixed width, without the supply wiring that would hide the cells
save_image -width $::env(PICTURE_WIDTH) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $level_dir/$::env(FLOW_STAGE).png
puts "Picture: wrote $level_dir/$::env(FLOW_STAGE).png"
