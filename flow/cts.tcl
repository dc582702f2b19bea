# Clock tree and post-tree repair

source flow/platform.tcl
source flow/util.tcl
source flow/$::env(LEVEL).tcl
set_thread_count 8
set report_dir $::env(BUILD_DIR)/reports

read_views_slow_fast
read_db $::env(BUILD_DIR)/8_scan_stitch.odb
set block [ord::get_db_block]
source flow/timing_setup.tcl

# Take the descriptor macros off the clock net, so the tree builder does not
# give them a branch of their own ahead of the registers.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $sram_masters} {
    set pin [$inst findITerm clk]
    lappend macro_clocks [list $inst [$pin getNet]]
    $pin disconnect
  }
}
puts "Macro clock pins held back: [llength $macro_clocks]"

# Place the planned trunk, where the level has one, and build trees only below it
set tree_options {}
if {[info exists clock_trunk]} {
  source flow/clock_trunk.tcl
  set tree_options [list -clk_nets $tree_nets]
}

# Build the trees below the regional gates and from the rx clocks
set clock_buffer BUFx12f_ASAP7_75t_L
# A level may bound the leaf clusters, whose wire sets the slew at the registers
if {[info exists cts_cluster_diameter]} {
  lappend tree_options -sink_clustering_max_diameter $cts_cluster_diameter -sink_clustering_size $cts_cluster_size
}
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer -sink_clustering_enable {*}$tree_options
repair_clock_nets

# Find the leaf nets of the tree that starts at a net
proc leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set buffers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
          incr buffers
        }
      }
    }
    if {$buffers == 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc driver_distance {net x y} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
      set dx [expr {([$box xMin] + [$box xMax]) / 2 - $x}]
      set dy [expr {([$box yMin] + [$box yMax]) / 2 - $y}]
      return [expr {abs($dx) + abs($dy)}]
    }
  }
  return inf
}

# Hang each macro clock pin on the nearest leaf of the register tree
foreach item $macro_clocks {
  lassign $item inst root
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found x y
  set best $root
  set best_distance inf
  foreach leaf [leaf_nets $root] {
    set distance [driver_distance $leaf $x $y]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  $pin connect $best
  puts [format "Macro %s clocked from %s, driver %.1f um away" [$inst getName] [$best getName] [microns $best_distance]]
}

# Stitch the chains again along the leaves of the tree
set restitch 1
source flow/scan_stitch.tcl

# Read the constraints again with the tree built, so port budgets count from
# the registers' mean arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Free scan_en so that the shift paths along each chain get hold repair too.
# The functional paths keep their checks, since both mux inputs are timed.
unset_case_analysis [get_ports scan_en]

# Delay the top's gates and local trees to the partitions' latencies
if {[info exists clock_trunk]} {
  source flow/clock_balance.tcl
}

# Keep the tree before repair, so a failed repair can restart from it
estimate_parasitics -placement
save_stage 9_cts_tree
puts "After the tree, before repair"
foreach corner {slow fast} {
  puts "Corner $corner"
  report_checks -path_delay max -corner $corner -format end
  report_checks -path_delay min -corner $corner -format end
  report_clock_skew -corner $corner
}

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
