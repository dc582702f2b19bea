# Global and detailed routing

source flow/platform.tcl
source flow/util.tcl
source flow/$::env(LEVEL).tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set ::clock_tree_built 1

# Start from the global route that a stopped run saved, when ROUTE_RESUME=detail asks
set resume [expr {[info exists ::env(ROUTE_RESUME)] && $::env(ROUTE_RESUME) eq "detail"}]
set stage [expr {$resume ? "10_global_route" : "9_cts"}]
# A level that sets route_both_corners repairs hold here at the fast corner too. The partition
# repairs the fast corner in its ECO stage; the top has none yet, and left -15.4 ps of func hold
# at FF after this stage's repair at the slow corner alone (run T19).
if {[info exists route_both_corners] && $route_both_corners} {
  read_views_slow_fast
  read_db $::env(BUILD_DIR)/$stage.odb
} else {
  open_stage $stage
}
source flow/timing_setup.tcl
set_propagated_clock [all_clocks]
set report_dir $::env(BUILD_DIR)/reports
set report $report_dir/10_route.rpt

if {!$resume} {

  # Take the tree's non-default rules off where the level asks. Global route lifts them one net
  # at a time while overflow remains, and reruns its congestion passes after each one.
  if {[info exists clock_ndr_at_route] && !$clock_ndr_at_route} {
    set lifted 0
    foreach net [[ord::get_db_block] getNets] {
      set rule [$net getNonDefaultRule]
      if {$rule ne "NULL" && [$rule getName] ne "clock_trunk"} {
        $net setNonDefaultRule NULL
        incr lifted
      }
    }
    puts "Non-default rules taken off $lifted clock nets"
  }

  # Route globally and stop on any overflow, unless the level routes with it
  if {![info exists congestion_iterations]} {
    set congestion_iterations 50
  }
  set congestion $report_dir/congestion.rpt
  file delete $congestion
  global_route -allow_congestion -congestion_iterations $congestion_iterations \
    -congestion_report_file $congestion -verbose
  set overflow 0
  if {[file exists $congestion]} {
    set handle [open $congestion]
    set overflow [regexp -all -line {^violation type} [read $handle]]
    close $handle
  }
  set handle [open $report w]
  puts $handle "Global route overflow markers: $overflow"
  close $handle
  puts "Global route overflow markers: $overflow"
  if {$overflow > 0 && ![info exists route_with_overflow]} {
    save_stage 10_global_route
    error "global route left $overflow congested areas, see $congestion"
  }

  # Repair setup and hold on global-route parasitics, which are closer to the routed
  # wires than the placement estimate that the tree's repair used
  estimate_parasitics -global_routing
  set handle [open $report a]
  puts $handle "Before repair on global-route parasitics"
  close $handle
  report_worst_slack -max >> $report
  report_worst_slack -min >> $report
  report_tns >> $report

  # Stop here where only the global route is to be judged
  if {[info exists ::env(ROUTE_STOP)] && $::env(ROUTE_STOP) eq "global"} {
    save_stage 10_global_route
    puts "Stopped after global route"
    exit
  }

  # Repair slew with a margin first, because detailed routing lengthens the long
  # nets, and twelve pins of a 37-load net ended 7 ps over the limit (run P15)
  repair_design -slew_margin 20 -cap_margin 10
  # Keep margins for the detailed route, which took 13 ps of setup from the repaired global
  # route (run P17) and 23 ps of hold at FF on the partition's input pins (run P21)
  repair_timing -setup -setup_margin 15 -sequence "unbuffer,sizeup,swap,buffer"
  if {![info exists route_hold_margin]} {
    set route_hold_margin 30
  }
  repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent 10

  # Legalize the new cells and route the nets that they changed
  set congestion_repair $report_dir/congestion_repair.rpt
  file delete $congestion_repair
  global_route -start_incremental
  detailed_placement
  # A level that routes with overflow lets the incremental route end congested too, and the
  # route report gives the count of markers that it left
  if {[info exists route_with_overflow]} {
    global_route -end_incremental -allow_congestion -congestion_report_file $congestion_repair
  } else {
    global_route -end_incremental -congestion_report_file $congestion_repair
  }
  if {[file exists $congestion_repair]} {
    set handle [open $congestion_repair]
    set repair_overflow [regexp -all -line {^violation type} [read $handle]]
    close $handle
    set handle [open $report a]
    puts $handle "Overflow markers after repair: $repair_overflow"
    close $handle
    if {$repair_overflow > $overflow && ![info exists route_with_overflow]} {
      save_stage 10_global_route
      error "repair left $repair_overflow congested areas, see $congestion_repair"
    }
  }

  # Report timing after repair
  estimate_parasitics -global_routing
  set handle [open $report a]
  puts $handle "After repair on global-route parasitics"
  close $handle
  report_worst_slack -max >> $report
  report_worst_slack -min >> $report
  report_tns >> $report
  save_stage 10_global_route
}

# Route in detail on the layers that set_routing_layers gave
set drc_report $report_dir/route_drc.rpt
if {![info exists droute_end_iter]} {
  set droute_end_iter 64
}
# Write the markers after each pass, so that the last ones can be read while the route runs
detailed_route -output_drc $drc_report -drc_report_iter_step 1 -droute_end_iter $droute_end_iter -verbose 1
save_stage 10_detail_route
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

# Check antennas by the technology rules
check_antennas -report_file $report_dir/antenna.rpt

# Fill the empty sites, each row in the threshold flavour of its cells
set fillers {}
foreach tag $vt_tags {
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
global_connect
check_placement -verbose

save_stage 10_route

# Extract the routed wires for the ECO stage, after the database is saved, since the
# detailed router cannot start from a database that holds an extraction
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/10_route.spef
