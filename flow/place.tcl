# Placement repair and legalization

source flow/platform.tcl
source flow/util.tcl
source flow/$::env(LEVEL).tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
open_stage 6_global_place
source flow/timing_setup.tcl
set report_dir $::env(BUILD_DIR)/reports

# Buffer ports and repair slew, capacitance and fanout
estimate_parasitics -placement
buffer_ports
repair_design

# Legalize, then repair setup at the slow corner
detailed_placement
estimate_parasitics -placement
puts "Before setup repair"
report_worst_slack -max
report_tns
repair_timing -setup -setup_margin $setup_margin -sequence "unbuffer,sizeup,swap,buffer"
detailed_placement
optimize_mirroring
check_placement -verbose

# Report timing, area and flavours
estimate_parasitics -placement
set report $report_dir/7_place.rpt
report_worst_slack -max > $report
report_tns >> $report
tee -quiet -append -file $report report_design_area
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded >> $report
report_checks -path_delay min -group_path_count 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

set block [ord::get_db_block]
set counts [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_([A-Z]+)$} $master -> flavour]} {
    dict incr counts $flavour
  }
}
set handle [open $report a]
foreach flavour [lsort [dict keys $counts]] {
  puts $handle [format "Instances of flavour %s: %d" $flavour [dict get $counts $flavour]]
}
close $handle
set handle [open $report]
puts [join [lrange [split [read $handle] "\n"] 0 3] "\n"]
close $handle

save_stage 7_place
