# Clock tree and post-tree repair

source flow/platform.tcl
source flow/util.tcl
source flow/$::env(LEVEL).tcl
set_thread_count 8
set report_dir $::env(BUILD_DIR)/reports

# Load both corners, so that repair sees setup at SS and hold at FF
suppress_message STA 1212
suppress_message ODB 227
define_corners slow fast
read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs $extra_lefs] {
  read_lef $lef
}
foreach corner {slow fast} {
  foreach lib [concat [cell_libs $corner] $sram_libs [string map [list CORNER $corner] $extra_libs]] {
    read_liberty -corner $corner $lib
  }
}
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

# The rx_clk chain starts at scan_in[0], whose delay the SDC gives on core_clk for
# functional mode. That path exists only in shift, on scan_clk, so drop it here to
# keep repair off a core_clk to rx_clk window that never occurs. The same holds at
# the other end, where the chain leaves by a scan_out port.
if {$top eq "rrb_port"} {
  set_false_path -from [get_ports scan_in*] -to [get_clocks rx_clk]
  set_false_path -from [get_clocks rx_clk] -to [get_ports scan_out*]
}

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

# Repair setup, then hold at both corners
repair_design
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

save_stage 9_cts
