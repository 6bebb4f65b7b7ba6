# Layout pictures

source flow/setup.tcl

# Read the layout of the stage named by FLOW_PICTURE_STAGE
# and write the pictures to the folder named by FLOW_PICTURE_DIR
set stage $::env(FLOW_PICTURE_STAGE)
set picture_dir $build_dir/$::env(FLOW_PICTURE_DIR)
file mkdir $picture_dir
read_def $build_dir/$stage/$design_top.def

# Draw cells, macros and pins without wires or names
# At 0.1 um a pixel the standard cells are still drawn one by one.
save_image -resolution 0.1 \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  [file normalize $picture_dir/$design_top.png]
progress "picture written to $picture_dir/$design_top.png"

# Draw the estimated routing congestion over the same view
save_image -resolution 0.5 \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  -display_option [list "Heat Maps/Estimated Congestion (RUDY)" true] \
  [file normalize $picture_dir/congestion.png]
progress "congestion map written to $picture_dir/congestion.png"

