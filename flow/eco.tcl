# Timing repair on the routed database

source flow/platform.tcl
source flow/util.tcl
source flow/$::env(LEVEL).tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set report_dir $::env(BUILD_DIR)/reports
file mkdir $report_dir

# Read the routed database. A second pass starts from the first one's database, so that its hold
# repair times the moved clock buffers on their new wires.
set pass [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : 1}]
set source [expr {$pass == 1 ? "10_route" : "10_eco"}]
read_views_slow_fast
read_db $::env(BUILD_DIR)/$source.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
source flow/timing_setup.tcl
set_propagated_clock [all_clocks]

# Take the fillers out and start from the guides that the route stage saved
remove_fillers
global_route -start_incremental

# Time on the route stage's extraction at both corners. It uses the platform's rules and via
# resistances, as sign-off does, and ASAP7 has one set of rules for every corner. The estimate
# serves the nets that repair adds. It must follow the incremental start, or repair_timing stops
# with EST-0104. Extraction in this session would spoil the detailed route below (run P10).
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(BUILD_DIR)/$source.spef
}

# Report slack, slew and capacitance at both corners
proc report_eco {report title} {
  set handle [open $report a]
  puts $handle $title
  close $handle
  foreach corner {slow fast} {
    set handle [open $report a]
    puts $handle "Corner $corner"
    close $handle
    report_checks -path_delay max -corner $corner -format end >> $report
    report_checks -path_delay min -corner $corner -format end >> $report
  }
  report_tns >> $report
  report_check_types -max_slew -max_capacitance -violators >> $report
}
set report $report_dir/[expr {$pass == 1 ? "eco.rpt" : "eco_pass2.rpt"}]
close [open $report w]
report_eco $report "Before the repair"
puts "Timing before the repair is in $report"

# Note each cell's master and place, and each net's pins
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set nets_before [dict create]
foreach net [$block getNets] {
  dict set nets_before [$net getName] [net_pins $net]
}

# Repair slew, capacitance, setup and hold on the func constraints. The shift constraints cannot
# join them as a second mode, because the budget helper of the SDC refuses a second input delay
# with a reference pin on a port. Shift mode times the same paths worse for hold, since its mean
# clock arrival also counts the receive registers: up to 2.9 ps in run P20, and 6.5 ps on the
# path from scan_in[1] into u_egress/fifo[4][82]_reg/SI in run E2, which a 5 ps margin left
# 1.1 ps short at FF. The hold margin covers that difference.
# Move clock buffers at least one strap pitch away from the ends of rows beside the descriptor
# macros, where the rails are fed from one side only. A BUFx12f of the ungated branch at such an
# end had the partition's worst static drop in runs P25 to P28, 0.435% in P28 against 0.4%.
set core [$block getCoreArea]
set row_end_keepout [dbu 2.16]
set moved_clock_buffers 0
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set output_net [[$inst findITerm Y] getNet]
  if {$output_net eq "NULL" || [$output_net getSigType] ne "CLOCK"} {
    continue
  }
  set box [$inst getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] != [$box yMin] || [$box xMin] < [$row_box xMin] || [$box xMax] > [$row_box xMax]} {
      continue
    }
    # Leave the short rows of the channel between the macros, which the straps feed from both sides
    if {[$row_box dx] < 4 * $row_end_keepout} {
      break
    }
    set site_width [[$row getSite] getWidth]
    set x [$box xMin]
    if {[$row_box xMax] < [$core xMax] && [$box xMax] > [$row_box xMax] - $row_end_keepout} {
      set x [expr {[$row_box xMax] - $row_end_keepout - [$box getDX]}]
    } elseif {[$row_box xMin] > [$core xMin] && [$box xMin] < [$row_box xMin] + $row_end_keepout} {
      set x [expr {[$row_box xMin] + $row_end_keepout}]
    }
    if {$x != [$box xMin]} {
      set x [expr {[$row_box xMin] + ($x - [$row_box xMin]) / $site_width * $site_width}]
      puts "Moving [$inst getName] [format %.2f [microns [expr {$x - [$box xMin]}]]] um from a row end"
      $inst setLocation $x [$box yMin]
      incr moved_clock_buffers
    }
    break
  }
}
puts "Clock buffers moved from row ends: $moved_clock_buffers"

repair_design -slew_margin 10 -cap_margin 10
# Swap flavours too, which keeps every footprint: in run P28 a path of 27 gates into
# u_replay/fetch_request_reg stayed 1.4 ps short with sizing and buffering alone.
repair_timing -setup -setup_margin 0 -sequence "unbuffer,sizeup,swap,buffer,vt_swap"

# Delay the clock of a register that the second pass still finds short of setup, by one buffer
# beside it, where the register's own paths leave room at both corners. In run P29 the path of 27
# gates into u_replay/fetch_request_reg stayed 1.1 ps short after sizing, buffering and flavour
# swaps, while the paths out of that register had 75 ps of setup and those into it 58 ps of hold.
# The estimate for the repaired nets runs ahead of their extraction after routing: in run P32 the
# same path read +0.1 ps after repair and -5.4 ps extracted, so registers within the margin count.
set skew_buffers 0
if {$pass == 2} {
  set skew_cell BUFx2_ASAP7_75t_SL
  # Room on the register's own paths for the buffer's delay, about 15 ps at SS and 8 ps at FF
  set skew_room 30e-12
  set skew_hold_room 15e-12
  set skew_margin 8e-12
  # Take the endpoints and their slacks first: a later query frees the paths of an earlier one
  set short_registers {}
  foreach path [find_timing_paths -path_delay max -corner slow -slack_max [sta::time_sta_ui $skew_margin] \
                  -group_path_count 20 -endpoint_path_count 1] {
    set cell [get_cells -of_objects [get_property $path endpoint]]
    if {[string match SDF* [get_property $cell ref_name]]} {
      lappend short_registers [list [get_full_name $cell] [sta::time_ui_sta [get_property $path slack]]]
    }
  }
  foreach entry $short_registers {
    lassign $entry name slack
    set cell [get_cells $name]
    set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    # Path slacks come in the libraries' unit, picoseconds here. Read each before the next query.
    set out_paths [find_timing_paths -from $cell -path_delay max -corner slow]
    if {[llength $out_paths] == 0} {
      continue
    }
    set out_slack [sta::time_ui_sta [get_property [lindex $out_paths 0] slack]]
    set hold_paths [find_timing_paths -to [get_pins -of_objects $cell \
      -filter "direction == input && lib_pin_name != CLK"] -path_delay min -corner fast]
    if {[llength $hold_paths] == 0} {
      continue
    }
    set hold_slack [sta::time_ui_sta [get_property [lindex $hold_paths 0] slack]]
    puts [format "Setup %.1f ps at %s, setup out %.1f ps, hold in %.1f ps" [expr {$slack * 1e12}] $name \
      [expr {$out_slack * 1e12}] [expr {$hold_slack * 1e12}]]
    if {$out_slack < $skew_room || $hold_slack < $skew_hold_room} {
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $skew_cell -net [get_nets -of_objects $clock_pin] -load_pins $clock_pin \
      -location [list [microns $x] [microns $y]] -buffer_name skew_$skew_buffers -net_name skew_clock
    incr skew_buffers
  }

  # Delay the clock of a port register that comes early against the port registers' mean at SS,
  # which sign-off holds to 5% of the period. Port registers are the flops that a path from an
  # input port ends on or a path to an output port starts from. In run P32 u_ingress/beat_data[156]
  # came 44.9 ps ahead of the mean at sign-off, against 44.4 ps, and 42 ps ahead here.
  set port_margin 8e-12
  set limit [expr {0.05 * [sta::time_ui_sta [get_property [get_clocks core_clk] period]]}]
  set inputs {}
  foreach port [get_ports -filter "direction == input"] {
    if {[llength [get_clocks -quiet [get_full_name $port]]] == 0} {
      lappend inputs $port
    }
  }
  set port_registers [dict create]
  foreach path [find_timing_paths -from $inputs -path_delay max -corner slow -group_path_count 100000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_property $path endpoint]
    if {![get_property $pin is_port]} {
      dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -corner slow -group_path_count 100000 \
                  -endpoint_path_count 1] {
    set pin [get_property $path startpoint]
    if {![get_property $pin is_port]} {
      dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  set arrivals {}
  foreach name [dict keys $port_registers] {
    set cell [get_cells $name]
    if {![string match *DF* [get_property $cell ref_name]]} {
      continue
    }
    set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    if {[lsearch [get_full_name [get_property $clock_pin clocks]] core_clk] < 0} {
      continue
    }
    lappend arrivals [list $name [sta::time_ui_sta [get_property $clock_pin arrival_max_rise]]]
  }
  set sum 0.0
  foreach entry $arrivals {
    set sum [expr {$sum + [lindex $entry 1]}]
  }
  set mean [expr {$sum / max(1, [llength $arrivals])}]
  puts [format "Port registers on core_clk: %d, mean clock arrival %.1f ps, limit %.1f ps" \
    [llength $arrivals] [expr {$mean * 1e12}] [expr {$limit * 1e12}]]
  foreach entry $arrivals {
    lassign $entry name arrival
    if {$mean - $arrival <= $limit - $port_margin} {
      continue
    }
    set cell [get_cells $name]
    set out_paths [find_timing_paths -from $cell -path_delay max -corner slow]
    set out_slack [expr {[llength $out_paths] ? [sta::time_ui_sta [get_property [lindex $out_paths 0] slack]] : 1.0}]
    set hold_paths [find_timing_paths -to [get_pins -of_objects $cell \
      -filter "direction == input && lib_pin_name != CLK"] -path_delay min -corner fast]
    set hold_slack [expr {[llength $hold_paths] ? [sta::time_ui_sta [get_property [lindex $hold_paths 0] slack]] : 1.0}]
    puts [format "Port register %s at %.1f ps, %.1f ps early, setup out %.1f ps, hold in %.1f ps" $name \
      [expr {$arrival * 1e12}] [expr {($mean - $arrival) * 1e12}] [expr {$out_slack * 1e12}] \
      [expr {$hold_slack * 1e12}]]
    if {$out_slack < $skew_room || $hold_slack < $skew_hold_room} {
      continue
    }
    set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    set inst [sta::sta_to_db_inst $cell]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $skew_cell -net [get_nets -of_objects $clock_pin] -load_pins $clock_pin \
      -location [list [microns $x] [microns $y]] -buffer_name skew_$skew_buffers -net_name skew_clock
    incr skew_buffers
  }
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(BUILD_DIR)/$source.spef
  }
  puts "Clock delay buffers: $skew_buffers"
}

repair_timing -hold -hold_margin 10 -max_buffer_percent 2

# Legalize only the new, resized and moved cells. The others are locked around the legalizer
# and set back to placed after it.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    continue
  }
  if {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Collect the nets of every new, resized or moved cell, and every net whose pins changed
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq \
      [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
puts "ECO changed $changed cells on [dict size $touched] nets"

# Take the old wires off the touched nets and route them globally
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# Note the wires of the other nets, to count afterwards how many the router changed
proc wire_shapes {block} {
  set shapes [dict create]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      dict set shapes [$net getName] [list [$wire length] [$wire count]]
    }
  }
  return $shapes
}
set wires_before [wire_shapes $block]

# Route in steps. A plain detailed_route works through the whole die in its first three passes,
# 12 to 16 minutes each on this partition (run P16). The first step here still visits the whole
# die, but in rip-up mode 3 it routes only the nets without wires. Mode 0 in the later steps works
# only around markers. The step arguments are worker size in gcells, offset, last maze pass,
# shape, marker and fixed-shape costs, marker decay, rip-up mode and whether to follow guides.
set_thread_count [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : 6}]
set drc_report $report_dir/eco_drc.rpt
set route_start [clock seconds]
# Take the wires off the nets whose pins the router could not reach in an earlier session of
# this stage (DRT-1231), so that it routes them again from their guides
set blocked_file $::env(BUILD_DIR)/[expr {$pass == 1 ? "10_eco_blocked.txt" : "10_eco_pass2_blocked.txt"}]
if {[file exists $blocked_file]} {
  set handle [open $blocked_file]
  set blocked_nets [split [string trim [read $handle]] "\n"]
  close $handle
  foreach name $blocked_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "Wires taken off the nets with blocked pins: [join $blocked_nets {, }]"
}

# Where the router stops on a pin without an access point, in any step, note that pin's net and
# stop. The flow then runs the stage again in a new session. A retry in the same session left 38
# nets broken on P26, because the stopped step had already laid part of their wires, and in run
# P32 a pin lost its access point in the second step.
proc route_step {args} {
  global block blocked_file route_messages
  if {![tee -variable route_messages [list catch [list drt::detailed_route_step_drt {*}$args]]]} {
    return
  }
  set blocked {}
  foreach line [split $route_messages "\n"] {
    if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} {
      set iterm [$block findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend blocked [[$iterm getNet] getName]
      }
    }
  }
  if {[llength $blocked] > 0} {
    set handle [open $blocked_file a]
    puts $handle [join $blocked "\n"]
    close $handle
    puts "Pins without access points on nets [join $blocked {, }], noted in $blocked_file"
  }
  error "ECO detailed route stopped, see the messages above"
}
detailed_route -single_step_dr -output_drc $drc_report -verbose 1
route_step 7 0 3 8 32 8 1.0 3 1
set markers [drt::detailed_route_num_drvs]
puts "ECO route, first step: $markers markers"

# Repair the markers with growing effort, as the router's own later passes do
set steps {
  {0 8 8 32 8} {-1 8 8 32 8} {-2 8 8 32 8} {-3 8 8 32 8} {-4 8 8 32 8} {-5 8 8 32 8}
  {0 16 16 32 16} {-2 16 16 32 16} {-4 16 16 32 16} {-6 16 16 32 16}
  {0 32 32 64 32} {-3 32 32 64 32} {-5 32 32 64 32}
}
set step_count 1
foreach step $steps {
  if {$markers == 0} {
    break
  }
  lassign $step offset maze_end drc_cost marker_cost fixed_cost
  route_step 7 $offset $maze_end $drc_cost $marker_cost $fixed_cost 0.95 0 0
  set markers [drt::detailed_route_num_drvs]
  incr step_count
  puts "ECO route, step $step_count: $markers markers"
}
drt::step_end
set route_minutes [expr {([clock seconds] - $route_start) / 60.0}]
puts [format "ECO detailed route: %d markers after %d steps in %.1f minutes" $markers $step_count $route_minutes]

# Count the untouched nets whose wires the router changed
set moved 0
dict for {name shape} $wires_before {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {![dict exists $touched $name] && ($wire eq "NULL" || [list [$wire length] [$wire count]] ne $shape)} {
    incr moved
  }
}
puts "Untouched nets with changed wires: $moved of [dict size $wires_before]"

# Check antennas by the technology rules
check_antennas -report_file $report_dir/eco_antenna.rpt

# Fill the rows again
set fillers {}
foreach tag $vt_tags {
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
global_connect
check_placement -verbose
save_stage 10_eco

# Report timing on the extracted wires
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set spef $::env(BUILD_DIR)/10_eco.spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set handle [open $report a]
puts $handle "ECO changed $changed cells on [dict size $touched] nets"
puts $handle [format "Detailed route: %d markers after %d steps in %.1f minutes" $markers $step_count $route_minutes]
puts $handle "Untouched nets with changed wires: $moved of [dict size $wires_before]"
close $handle
report_eco $report "After the repair, extracted parasitics"
if {$markers > 0} {
  error "the ECO detailed route left $markers markers, see $drc_report"
}
