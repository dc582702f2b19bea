# Layout picture

source flow/platform.tcl
source flow/util.tcl
source flow/$::env(LEVEL).tcl
open_stage 7_place

# Draw cells and macros without the supply grid
save_image -width 900 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  $::env(BUILD_DIR)/layout.png
