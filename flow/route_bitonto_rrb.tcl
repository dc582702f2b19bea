# Top global and detailed routing

source flow/platform.tcl
source flow/util.tcl
source flow/bitonto_rrb.tcl
set_thread_count 8
set ::clock_tree_built 1
open_stage 9_cts
source flow/timing_setup.tcl
set_propagated_clock [all_clocks]
set report_dir $::env(BUILD_DIR)/reports
set report $report_dir/10_route.rpt

# Route globally and count the overflow
set congestion $report_dir/congestion.rpt
file delete $congestion
global_route -allow_congestion -congestion_iterations $congestion_iterations \
  -congestion_report_file $congestion -verbose
set overflow 0
if {[file exists $congestion]} {
  set handle [open $congestion]
  set overflow [regexp -all {violation type} [read $handle]]
  close $handle
}
set handle [open $report w]
puts $handle "Global route overflow markers: $overflow"
close $handle
puts "Global route overflow markers: $overflow"
estimate_parasitics -global_routing
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_tns >> $report
save_stage 10_global_route

# Route in detail for a bounded number of passes. The crossbar band still overflows at
# global route, so the top is routed with its overflow to expose every class of violation.
set drc_report $report_dir/route_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter $droute_end_iter -verbose 1
set markers 0
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  set markers [regexp -all -line {^violation type} [read $handle]]
  close $handle
}
set handle [open $report a]
puts $handle "Detailed route violations: $markers"
close $handle
puts "Detailed route violations: $markers"

# Fill the empty sites
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose

save_stage 10_route
