# Global placement

source flow/platform.tcl
source flow/util.tcl
source flow/$::env(LEVEL).tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
open_stage 5_scan
source flow/timing_setup.tcl
file mkdir $::env(BUILD_DIR)/reports

# Stop on endpoints that no constraint reaches
set setup_report $::env(BUILD_DIR)/reports/check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops > $setup_report
set handle [open $setup_report]
set findings [string trim [read $handle]]
close $handle
if {$findings ne ""} {
  puts $findings
  error "constraints leave paths unchecked, see $setup_report"
}

# Place, for timing where the level asks for it, pins fixed
set modes [expr {$timing_driven ? "-timing_driven" : ""}]
global_placement {*}$modes -density $place_density -pad_left 1 -pad_right 1

# Legalize and tie the buffers that timing-driven placement kept
detailed_placement
global_connect
puts [format "Placed %d instances" [llength [[ord::get_db_block] getInsts]]]

save_stage 6_global_place
