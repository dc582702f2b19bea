# Top global placement

source flow/global_place.tcl

# Move the pair and column cells into the band
source flow/pair_channels.tcl
detailed_placement
check_placement -verbose
save_stage 6_global_place
