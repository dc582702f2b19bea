# Layout picture

source flow/platform.tcl
source flow/util.tcl
source flow/$::env(LEVEL).tcl
set stage 7_place
if {[info exists ::env(IMAGE_STAGE)]} {
  set stage $::env(IMAGE_STAGE)
}
open_stage $stage

# Draw cells, macros and wires without the supply grid
set options [list \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false}]

# Show the top's placed cells as density, since they are too small to draw at this scale
if {$::env(LEVEL) eq "bitonto_rrb" && $stage eq "7_place"} {
  lappend options -display_option [list {Heat Maps/Placement Density} true]
}

set picture $::env(BUILD_DIR)/layout.png
if {$stage ne "7_place"} {
  set picture $::env(BUILD_DIR)/layout_$stage.png
}
save_image -width 900 {*}$options $picture
