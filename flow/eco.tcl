# Timing repair on the routed database

source flow/platform.tcl
source flow/util.tcl
source flow/$::env(LEVEL).tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set report_dir $::env(BUILD_DIR)/reports

read_views_slow_fast
read_db $::env(BUILD_DIR)/10_route.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
source flow/timing_setup.tcl
set_propagated_clock [all_clocks]

# Take the fillers out, so that new and resized cells can be legalized
remove_fillers

# Time on the wires that the route stage extracted. Extraction in this session would
# spoil the detailed route below: with extract_parasitics ahead of it, the router had
# 675,047 markers at 30% of its first pass on the P6 database, against 98 without.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(BUILD_DIR)/10_route.spef
}

set report $report_dir/eco.rpt
set handle [open $report w]
puts $handle "Before the repair, parasitics of the route stage"
close $handle
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_tns >> $report
report_check_types -max_slew -max_capacitance -violators >> $report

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

# Repair slew, capacitance, setup and hold
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0 -sequence "unbuffer,sizeup,swap,buffer"
repair_timing -hold -hold_margin 5 -max_buffer_percent 2

# Legalize only the new and resized cells. The others are locked around the
# legalizer and set back to placed after it.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    continue
  }
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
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

# Take the old wires off the touched nets, then route globally for their guides. An
# incremental global route from the saved guides stops on this database (GRT-0703), and
# the unchanged placement gives the other nets the guides that their wires follow.
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -allow_congestion

# Route the touched nets in detail. Where the router finds a pin without an access
# point (DRT-1231) on a net that was not touched, that net's wires are taken off too
# and the route runs again.
set drc_report $report_dir/eco_drc.rpt
for {set attempt 1} {1} {incr attempt} {
  set failed [tee -variable route_messages \
    [list catch [list detailed_route -output_drc $drc_report -verbose 1]]]
  if {!$failed} {
    break
  }
  set blocked {}
  foreach line [split $route_messages "\n"] {
    if {![string match *DRT-1231* $line]} {
      continue
    }
    if {[regexp {net (\S+?)\.?$} $line -> name]} {
      set net [$block findNet $name]
    } elseif {[regexp {(\S+/\S+)} $line -> pin]} {
      set iterm [$block findITerm $pin]
      set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    } else {
      continue
    }
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend blocked [$net getName]
    }
  }
  if {$attempt > 2 || [llength $blocked] == 0} {
    error "ECO detailed route failed, see the messages above"
  }
  puts "Pins without access on [llength $blocked] nets, routing them again"
}
set markers 0
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  set markers [regexp -all -line {^violation type} [read $handle]]
  close $handle
}
puts "ECO detailed route violations: $markers"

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
set spef $::env(BUILD_DIR)/10_eco.spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set handle [open $report a]
puts $handle "After the repair, extracted parasitics"
puts $handle "ECO changed $changed cells on [dict size $touched] nets"
puts $handle "Detailed route violations: $markers"
close $handle
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_tns >> $report
report_check_types -max_slew -max_capacitance -violators >> $report
