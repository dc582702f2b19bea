# Post-tree repair

source flow/platform.tcl
source flow/util.tcl
source flow/$::env(LEVEL).tcl
set report_dir $::env(BUILD_DIR)/reports

# Repair in a session of its own on the saved tree. In the tree's session, repair_design
# stopped on a segmentation fault in dbModITerm::getModNet twice in a row (run P16), while
# the same repair on the saved tree ran through.
read_views_slow_fast
read_db $::env(BUILD_DIR)/9_cts_tree.odb
set ::clock_tree_built 1
source flow/timing_setup.tcl
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# Repair setup, then hold at both corners. Slew and capacitance keep a margin for the
# routed wires, which are longer than the placement estimate. The hold that routing
# takes back is repaired again on global-route parasitics (flow/route.tcl), since a
# 20 ps margin here more than doubled the hold buffers and cost 45 ps of setup at the
# ingress pins (run P7).
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 0 -sequence "unbuffer,sizeup,swap,buffer"
repair_timing -hold -hold_margin 10 -max_buffer_percent 40
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the tree and slack at each corner
set report $report_dir/9_cts.rpt
set handle [open $report w]
close $handle
foreach corner {slow fast} {
  set handle [open $report a]
  puts $handle "Corner $corner"
  close $handle
  report_checks -path_delay max -corner $corner -format end >> $report
  report_clock_skew -corner $corner >> $report
  report_checks -path_delay min -corner $corner -group_path_count 3 >> $report
}
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded >> $report
tee -quiet -append -file $report report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# flow/shift_hold.tcl repairs hold in shift mode on this database and saves 9_cts
save_stage 9_cts_func
