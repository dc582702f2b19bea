# Hold repair in shift mode, after the tree and the functional repair
#
# In shift mode one scan clock reaches every register through the test muxes, so paths
# that cross between clock domains in functional mode, such as a register into a
# synchronizer's first stage, are timed as paths of one clock. Their hold is repaired
# here on the shift constraints; the functional constraints leave those crossings to
# their max-delay bounds, which the few added buffers do not approach.

source flow/platform.tcl
source flow/util.tcl
source flow/$::env(LEVEL).tcl
set report_dir $::env(BUILD_DIR)/reports

read_views_slow_fast
read_db $::env(BUILD_DIR)/9_cts_func.odb

# Time on the level's shift constraints
set shift_sdc [string map {_func.sdc _shift.sdc} $::env(SDC_FILE)]
if {$shift_sdc eq $::env(SDC_FILE) || ![file exists $shift_sdc]} {
  error "no shift constraints beside $::env(SDC_FILE)"
}
set ::env(SDC_FILE) $shift_sdc
set ::clock_tree_built 1
source flow/timing_setup.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set report $report_dir/9_cts_shift.rpt
set handle [open $report w]
puts $handle "Shift mode, before hold repair"
close $handle
report_worst_slack -min >> $report

set cells_before [llength [[ord::get_db_block] getInsts]]
repair_timing -hold -hold_margin 10 -max_buffer_percent 10
set hold_buffers [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set handle [open $report a]
puts $handle "Shift mode, after hold repair"
puts $handle "hold buffers $hold_buffers"
close $handle
report_worst_slack -min >> $report
report_worst_slack -max >> $report
foreach corner {slow fast} {
  report_checks -path_delay min -corner $corner -group_path_count 3 >> $report
}
tee -quiet -append -file $report report_design_area

save_stage 9_cts
