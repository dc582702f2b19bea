# Slack of the repaired database in one mode

source flow/platform.tcl
source flow/util.tcl
source flow/$::env(LEVEL).tcl
set_thread_count 4
set report $::env(BUILD_DIR)/reports/eco.rpt

# Read the repaired database and its extraction at both corners
read_views_slow_fast
read_db $::env(BUILD_DIR)/10_eco.odb
set ::clock_tree_built 1
source flow/timing_setup.tcl
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(BUILD_DIR)/10_eco.spef
}

# Append the worst paths of each corner
set handle [open $report a]
puts $handle "Mode constraints [file tail $::env(SDC_FILE)], extracted parasitics"
close $handle
foreach corner {slow fast} {
  set handle [open $report a]
  puts $handle "Corner $corner"
  close $handle
  report_checks -path_delay max -corner $corner -format end >> $report
  report_checks -path_delay min -corner $corner -format end >> $report
}
report_tns >> $report
puts "Slack in [file tail $::env(SDC_FILE)] appended to $report"
