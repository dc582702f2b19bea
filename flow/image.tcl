# Layout picture

source flow/platform.tcl
source flow/util.tcl
source flow/$::env(LEVEL).tcl
open_stage 7_place

# Draw cells and macros without the supply grid
set options [list \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false}]

# Show the top's cells as placement density, since they are too small to draw at this scale
if {$::env(LEVEL) eq "bitonto_rrb"} {
  lappend options -display_option [list {Heat Maps/Placement Density} true]
}

save_image -width 900 {*}$options $::env(BUILD_DIR)/layout.png
