# Top global placement

source flow/global_place.tcl

# Move the pair and column cells into the band
source flow/pair_channels.tcl
detailed_placement

# Buffer the test_mode net alone, with its case analysis lifted. Repair skips a net that
# the constraints hold constant, and both modes hold test_mode, so its 22 pins across the
# die, the pair gates' test enables among them, were never buffered. The other nets are
# held for this one repair, so that the placement stage still repairs them after its port
# buffers.
estimate_parasitics -placement
unset_case_analysis [get_ports test_mode]
set other_nets [get_nets *]
set_dont_touch $other_nets
unset_dont_touch [get_nets test_mode]
repair_design
unset_dont_touch $other_nets
detailed_placement
check_placement -verbose
save_stage 6_global_place
