# Clock arrivals across both levels

source flow/platform.tcl
source flow/bitonto_rrb.tcl
set start_time [clock seconds]
set corner $::env(CORNER)
set report $::env(CLOCK_REPORT)
set sdc_file constraints/${top}_func.sdc
set without_spef [expr {[info exists ::env(NO_SPEF_DEVELOPMENT_ONLY)] && $::env(NO_SPEF_DEVELOPMENT_ONLY) eq "1"}]
set failures 0

# Limits of the specification, in ps
set insertion_limit(core_clk) 595
set insertion_limit(cfg_clk) 710
foreach port {0 1 2 3} {
  set insertion_limit(rx_clk$port) 350
}
set skew_limit 100
set gate_spread_limit 40

file mkdir [file dirname $report]
set handle [open $report w]

proc note {text} {
  global handle
  puts $handle $text
  flush $handle
  puts $text
}

proc fail {text} {
  global failures
  incr failures
  note "FAIL $text"
}

# Stop at once when the design cannot be loaded or measured
proc stop {text} {
  note "FAIL $text"
  note "CLOCK ARRIVALS FAIL: $::corner could not be measured"
  exit 1
}

proc progress {text} {
  puts [format "clock_arrivals: %s (%d s)" $text [expr {[clock seconds] - $::start_time}]]
}

# Give the command's messages, stopping on any warning or error outside the allowed ones
proc run_quietly {label command {allowed {}}} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$status} {
    stop "$label: $message"
  }
  foreach line [split $text "\n"] {
    if {![regexp {^(Warning|Error)} $line]} {
      continue
    }
    set known 0
    foreach pattern $allowed {
      if {[regexp $pattern $line]} {
        set known 1
      }
    }
    if {!$known} {
      stop "$label: $line"
    }
  }
}

# Give {clock arrival_ps} of every clock whose edge reaches the pin as a rising edge, late side
proc late_arrivals {pin} {
  set found [dict create]
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> clock_name mark]} {
      continue
    }
    set edge_time [[sta::find_clock $clock_name] time [expr {$mark eq "^" ? "rise" : "fall"}]]
    set arrival [sta::time_sta_ui [expr {[$path arrival] - $edge_time}]]
    if {![dict exists $found $clock_name] || $arrival > [dict get $found $clock_name]} {
      dict set found $clock_name $arrival
    }
  }
  $paths finish
  return $found
}

note "Clock arrivals of $top at the $corner corner, func mode. An arrival is the late rising\
arrival at a pin from the clock's source port, with the derates of the constraints. Insertion is\
the largest arrival over a domain's register and macro clock pins, and skew is the largest less\
the smallest. Enable slack is the worst setup and hold slack into each regional gate's ENA pin."
if {[info exists ::env(CLOCK_RUNS)]} {
  note "Databases of runs $::env(CLOCK_RUNS)"
}
note "Top netlist $::env(TOP_NETLIST)"
note "Partition netlist $::env(PORT_NETLIST)"

# Check the inputs
set inputs [list $::env(TOP_NETLIST) $::env(PORT_NETLIST) $sdc_file]
if {$without_spef} {
  note "Parasitics none: development run, not a sign-off result"
} else {
  note "Top parasitics $::env(TOP_SPEF)"
  note "Partition parasitics $::env(PORT_SPEF)"
  lappend inputs $::env(TOP_SPEF) $::env(PORT_SPEF)
}
foreach input $inputs {
  if {![file readable $input]} {
    stop "cannot read $input"
  }
}
if {$corner ni {slow fast}} {
  stop "unknown corner $corner"
}

# Read the corner's views
suppress_msg 1212
foreach lib [concat [cell_libs $corner] $sram_libs] {
  run_quietly "read_liberty $lib" {read_liberty $lib}
}
progress "read the $corner views"

# Link both levels
run_quietly "reading the netlists" {
  read_verilog $::env(PORT_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  link_design $top
}
set partitions {}
foreach cell [get_cells -quiet -filter "ref_name == rrb_port" *] {
  if {![get_property $cell is_hierarchical]} {
    stop "[get_full_name $cell] is not linked to the partition netlist"
  }
  lappend partitions [get_full_name $cell]
}
set partitions [lsort -dictionary $partitions]
if {[llength $partitions] != 4} {
  stop "found [llength $partitions] partition copies, expected 4"
}
progress "linked $top"

# Annotate the top and each partition copy
if {!$without_spef} {
  run_quietly "read_spef $::env(TOP_SPEF)" {read_spef $::env(TOP_SPEF)}
  foreach partition $partitions {
    run_quietly "read_spef -path $partition" {read_spef -path $partition $::env(PORT_SPEF)}
  }
  progress "read the parasitics"

  # A driver without a load has no net to annotate, so it is only counted
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set section ""
  set counts [dict create]
  set unloaded 0
  set missing {}
  foreach line [split $text "\n"] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} {
      dict set counts $section $count
    } elseif {[regexp {^ (\S+)$} $line -> name]} {
      if {$section ne "unannotated"} {
        lappend missing $name
        continue
      }
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || $pin eq ""} {
        stop "cannot find the unannotated driver $name"
      }
      set loads 0
      foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
          if {[[$edges next] role] eq "wire"} {
            incr loads
          }
        }
        $edges finish
      }
      if {$loads == 0} {
        incr unloaded
      } else {
        lappend missing $name
      }
    } elseif {[regexp {^  \S+$} $line] && $section eq "partially unannotated"} {
      continue
    } elseif {[string trim $line] ne ""} {
      stop "cannot read the annotation report line: $line"
    }
  }
  if {![dict exists $counts unannotated] || ![dict exists $counts "partially unannotated"]} {
    stop "the annotation report has no driver counts"
  }
  note "Unannotated drivers [dict get $counts unannotated], of which $unloaded drive no load"
  if {[llength $missing] > 0} {
    foreach name [lrange $missing 0 9] {
      note "  $name"
    }
    stop "[llength $missing] loaded drivers unannotated or partially annotated"
  }
}

# Read the functional constraints for the built tree
# Warning 1551 drops the scan_in cut at the partitions' hierarchical pins, which times no clock.
set_timing_derate -early [expr {1.0 - $derate}]
set_timing_derate -late [expr {1.0 + $derate}]
set ::clock_tree_built 1
run_quietly "read_sdc $sdc_file" {read_sdc $sdc_file} \
  {{^Warning 1551: .* 'u_port[0-3]/scan_in\[\d+\]' is not a valid endpoint\.$}}
set_propagated_clock [all_clocks]
foreach clock_name [array names insertion_limit] {
  if {[llength [get_clocks -quiet $clock_name]] == 0} {
    stop "clock $clock_name is missing"
  }
}
sta::worst_slack_cmd max
progress "read $sdc_file and timed the clocks"

# Find the eight regional gates
set gates [dict create]
foreach cell [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*" *] {
  set name [string map {\\ ""} [get_full_name $cell]]
  if {[regexp {^u_pair([0-3])/.*u_gate.u_icg$} $name -> index]} {
    dict lappend gates "bank pair $index" $cell
  } elseif {[regexp {^u_port([0-3])/.*u_clock.u_gate.u_icg$} $name -> index]} {
    dict lappend gates "partition $index" $cell
  }
}
set gate_count 0
dict for {key cells} $gates {
  incr gate_count [llength $cells]
}
if {$gate_count != 8 || [dict size $gates] != 8} {
  set names {}
  dict for {key cells} $gates {
    foreach cell $cells {
      lappend names [get_full_name $cell]
    }
  }
  stop "found $gate_count regional gates, expected one for each bank pair and partition: $names"
}

# Measure the gate outputs
note ""
note [format "%-12s %-40s %10s %11s" gate instance clock_in_ps clock_out_ps]
set gate_arrivals {}
foreach key [lsort -dictionary [dict keys $gates]] {
  set cell [dict get $gates $key]
  set name [get_full_name $cell]
  set input_arrivals [late_arrivals [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]]
  set output_arrivals [late_arrivals [get_pins -of_objects $cell -filter "lib_pin_name == GCLK"]]
  if {![dict exists $input_arrivals core_clk] || ![dict exists $output_arrivals core_clk]} {
    stop "core_clk does not reach the regional gate $name"
  }
  set arrival [dict get $output_arrivals core_clk]
  lappend gate_arrivals $arrival
  note [format "%-12s %-40s %10.1f %11.1f" $key $name [dict get $input_arrivals core_clk] $arrival]
}
set spread [expr {[tcl::mathfunc::max {*}$gate_arrivals] - [tcl::mathfunc::min {*}$gate_arrivals]}]
note [format "Spread of the gate outputs %.1f ps, limit %d ps" $spread $gate_spread_limit]
if {$spread > $gate_spread_limit} {
  fail [format "regional gate spread %.1f ps over %d ps" $spread $gate_spread_limit]
}
progress "measured the regional gates"

# Time each gate enable path
# Each path search warns that the receive clocks share no period with core_clk. The crossing
# bounds cover those paths, so warning 1010 is suppressed.
suppress_msg 1010
note ""
note [format "%-12s %-52s %9s %9s" gate enable_from setup_ps hold_ps]
foreach key [lsort -dictionary [dict keys $gates]] {
  set cell [dict get $gates $key]
  set name [get_full_name $cell]
  set enable_pin [get_pins -of_objects $cell -filter "lib_pin_name == ENA"]
  if {[llength $enable_pin] != 1} {
    stop "the regional gate $name has no enable pin"
  }
  set figures {}
  set start ""
  foreach side {max min} {
    set ends [find_timing_paths -to $enable_pin -path_delay $side -group_path_count 1]
    if {[llength $ends] == 0} {
      fail "no timed enable path into $name ($side)"
      lappend figures ""
      continue
    }
    set slack [sta::time_sta_ui [[lindex $ends 0] slack]]
    set start [file dirname [get_full_name [get_property [lindex $ends 0] startpoint]]]
    lappend figures $slack
    if {$slack < 0} {
      set check [expr {$side eq "max" ? "setup" : "hold"}]
      fail [format "%s enable %s slack %.1f ps at %s" $key $check $slack $name]
    }
  }
  lassign $figures setup hold
  note [format "%-12s %-52s %9s %9s" $key $start \
    [expr {$setup eq "" ? "none" : [format %.1f $setup]}] [expr {$hold eq "" ? "none" : [format %.1f $hold]}]]
}
progress "timed the gate enables"

# Collect every register and macro clock pin, leaving out the clock gates
set sinks {}
foreach pin [all_registers -clock_pins] {
  if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend sinks $pin
  }
}
set macros [get_cells -hierarchical -quiet -filter "ref_name =~ fakeram7_*" *]
if {[llength $macros] == 0} {
  stop "found no SRAM macro"
}
foreach macro $macros {
  set pin [get_pins -quiet -of_objects $macro -filter "lib_pin_name == clk"]
  if {[llength $pin] != 1} {
    stop "[get_full_name $macro] has no clock pin"
  }
  if {[lsearch -exact $sinks $pin] < 0} {
    lappend sinks $pin
  }
}
note ""
note "Sinks [llength $sinks], of which [llength $macros] macro clock pins"

# Measure the sinks by domain and by level
set unclocked {}
set domain_arrivals [dict create]
foreach pin $sinks {
  set arrivals [late_arrivals $pin]
  if {[dict size $arrivals] == 0} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  set name [get_full_name $pin]
  set level [expr {[regexp {^(u_port[0-3])/} $name -> partition] ? $partition : "top"}]
  dict for {clock_name arrival} $arrivals {
    dict lappend domain_arrivals $clock_name [list $arrival $level $name]
  }
}
if {[llength $unclocked] > 0} {
  foreach name [lrange $unclocked 0 9] {
    note "  $name"
  }
  fail "[llength $unclocked] register or macro clock pins have no clock arrival"
}
progress "measured [llength $sinks] sinks"

# Give insertion and skew for each domain, and for each level inside it
note ""
note [format "%-9s %-8s %7s %8s %8s %8s %8s %8s" clock level sinks min_ps mean_ps max_ps skew_ps limit_ps]
set extremes {}
foreach clock_name [lsort -dictionary [array names insertion_limit]] {
  if {![dict exists $domain_arrivals $clock_name]} {
    fail "$clock_name reaches no register"
    continue
  }
  set entries [lsort -real -index 0 [dict get $domain_arrivals $clock_name]]
  set levels [concat all [lsort -unique [lmap entry $entries {lindex $entry 1}]]]
  foreach level $levels {
    set times {}
    foreach entry $entries {
      if {$level eq "all" || [lindex $entry 1] eq $level} {
        lappend times [lindex $entry 0]
      }
    }
    set low [lindex $times 0]
    set high [lindex $times end]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set limit [expr {$level eq "all" ? $insertion_limit($clock_name) : ""}]
    note [format "%-9s %-8s %7d %8.1f %8.1f %8.1f %8.1f %8s" $clock_name $level [llength $times] \
      $low $mean $high [expr {$high - $low}] $limit]
  }
  set low [lindex $entries 0 0]
  set high [lindex $entries end 0]
  lappend extremes [format "%-9s earliest %8.1f ps at %s" $clock_name $low [lindex $entries 0 2]] \
    [format "%-9s latest   %8.1f ps at %s" $clock_name $high [lindex $entries end 2]]
  if {$high > $insertion_limit($clock_name)} {
    fail [format "%s insertion %.1f ps over %d ps" $clock_name $high $insertion_limit($clock_name)]
  }
  if {$high - $low > $skew_limit} {
    fail [format "%s skew %.1f ps over %d ps" $clock_name [expr {$high - $low}] $skew_limit]
  }
}
note "Skew limit $skew_limit ps in every domain"
note ""
foreach line $extremes {
  note $line
}

note ""
if {$failures > 0} {
  note "CLOCK ARRIVALS FAIL: $corner, $failures findings"
  close $handle
  exit 1
}
if {$without_spef} {
  note "CLOCK ARRIVALS PASS without parasitics: $corner, development run only"
} else {
  note "CLOCK ARRIVALS PASS: $corner"
}
close $handle
progress done
