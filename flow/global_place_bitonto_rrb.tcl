# Top global placement

source flow/global_place.tcl

# Move the pair cells into their channels
source flow/pair_channels.tcl
detailed_placement
check_placement -verbose
save_stage 6_global_place
