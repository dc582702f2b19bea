# Top global placement

source flow/global_place.tcl

# Move the pair and column cells into the band
source flow/pair_channels.tcl
detailed_placement

# Buffer the test_mode net with its case analysis lifted. Repair skips a net that the
# constraints hold constant, and both modes hold test_mode, so its 22 pins across the die,
# the pair gates' test enables among them, were never buffered.
estimate_parasitics -placement
unset_case_analysis [get_ports test_mode]
repair_design
detailed_placement
check_placement -verbose
save_stage 6_global_place
