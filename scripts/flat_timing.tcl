# Flat timing of the top with its partitions

source flow/platform.tcl
source flow/bitonto_rrb.tcl
set start_time [clock seconds]
set mode $::env(MODE)
set corner $::env(CORNER)
set report $::env(FLAT_REPORT)
set summary $::env(FLAT_SUMMARY)
set sdc_file constraints/${top}_$mode.sdc
set without_spef [expr {[info exists ::env(NO_SPEF_DEVELOPMENT_ONLY)] && $::env(NO_SPEF_DEVELOPMENT_ONLY) eq "1"}]
set failures 0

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

# Stop at once when the design cannot be loaded or constrained
proc stop {text} {
  note "FAIL $text"
  note "FLAT TIMING FAIL: $::mode at $::corner could not be timed"
  set table [open $::summary a]
  puts $table [format "%-6s %-6s not timed: %s" $::mode $::corner $text]
  close $table
  exit 1
}

proc progress {text} {
  puts [format "flat_timing: %s (%d s)" $text [expr {[clock seconds] - $::start_time}]]
}

proc picoseconds {seconds} {
  return [sta::time_sta_ui $seconds]
}

# List the paths between two clocks that no exception covers
proc list_unrelated_paths {first second} {
  foreach {from to} [list $first $second $second $first] {
    sta::redirect_string_begin
    set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
      -group_path_count 5 -endpoint_path_count 1]
    sta::redirect_string_end
    note "Paths from $from to $to: [llength $ends] listed"
    foreach path_end $ends {
      note "  [get_full_name [get_property $path_end startpoint]] to [get_full_name [get_property $path_end endpoint]]"
    }
  }
}

# Run a command and give its result, stopping on any warning or error outside the allowed ones
proc run_quietly {label command {allowed {}}} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $command} result]
  set text [sta::redirect_string_end]
  if {$status} {
    stop "$label: $result"
  }
  set findings [dict create]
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
      if {[regexp {^Warning 1010: No common period was found between clocks (\S+) and (\S+)\.$} $line -> first second]} {
        list_unrelated_paths $first $second
      }
      stop "$label: $line"
    }
    dict incr findings [regsub {'[^']*'} $line {'...'}]
  }
  dict for {finding count} $findings {
    note "Allowed message, $count times: $finding"
  }
  return $result
}

note "Flat timing of $top, $mode mode, $corner corner"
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
if {$corner ni {slow fast} || $mode ni {func shift}} {
  stop "unknown corner $corner or mode $mode"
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
note "Partition copies $partitions"
note "Instances [llength [get_cells -hierarchical -quiet -filter "ref_name != rrb_port" *]]"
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
  set loaded {}
  set partial {}
  foreach line [split $text "\n"] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} {
      dict set counts $section $count
    } elseif {[regexp {^ (\S+)$} $line -> name]} {
      if {$section eq "unannotated"} {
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
          lappend loaded $name
        }
      } else {
        lappend partial $name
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
  note "Partially unannotated drivers [dict get $counts {partially unannotated}]"
  if {[llength $loaded] > 0 || [llength $partial] > 0} {
    foreach name [lrange [concat $loaded $partial] 0 9] {
      note "  $name"
    }
    stop "[llength $loaded] loaded drivers unannotated and [llength $partial] partially annotated"
  }
}

# Read the top's constraints for the built tree
set_timing_derate -early [expr {1.0 - $derate}]
set_timing_derate -late [expr {1.0 + $derate}]
set ::clock_tree_built 1
run_quietly "read_sdc $sdc_file" {read_sdc $sdc_file} \
  {{^Warning 1551: .* 'u_port[0-3]/scan_in\[\d+\]' is not a valid endpoint\.$}}
set_propagated_clock [all_clocks]
progress "read $sdc_file"

# Check the clocks
set expected_clocks(func) {core_clk cfg_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3}
set expected_clocks(shift) {scan_clk}
foreach clock_name $expected_clocks($mode) {
  if {[llength [get_clocks -quiet $clock_name]] == 0} {
    stop "clock $clock_name is missing"
  }
  set sinks [llength [all_registers -clock [get_clocks $clock_name] -clock_pins]]
  if {$sinks == 0} {
    stop "clock $clock_name reaches no register"
  }
  note [format "Clock %-9s %6d register clock pins" $clock_name $sinks]
}

# Restate the partition exceptions for each copy
# The top's scan_in cut names hierarchical pins, which are no endpoints here (warning 1551),
# so it is given again as a -through. scan_en holds the scan muxes on their functional input.
# The top's constraints hold none of the partition exceptions, so each copy gets its receive
# crossing bounds again on its receive clock. Pointers, reset handshakes and the drop count
# cross in two-flop synchronizers, and FIFO words are read only after their pointer is
# synchronized. One core period bounds the skew between bits, and hold does not apply between
# unrelated clocks.
if {$mode eq "func"} {
  set_false_path -from [get_ports scan_in*] -through [get_pins [lmap partition $partitions {string cat $partition/scan_in*}]]
  foreach partition $partitions {
    set rx_clock rx_clk[string index $partition end]
    foreach clock_name [list core_clk $rx_clock] {
      set stages($clock_name) {}
      foreach cell [all_registers -cells -clock [get_clocks $clock_name]] {
        set name [get_full_name $cell]
        if {[string match $partition/* $name] && [string match {*[./]stage[12]*} $name]} {
          lappend stages($clock_name) $cell
        }
      }
    }
    set fifo_words [get_cells -quiet $partition/*u_fifo.storage*]
    if {[llength $stages(core_clk)] == 0 || [llength $stages($rx_clock)] == 0 || [llength $fifo_words] == 0} {
      stop "cannot find the receive FIFO synchronizers of $partition"
    }
    set_max_delay 888.889 -ignore_clock_latency -from [get_clocks $rx_clock] -to $stages(core_clk)
    set_false_path -hold -from [get_clocks $rx_clock] -to $stages(core_clk)
    set_max_delay 888.889 -ignore_clock_latency -from $fifo_words -to [get_clocks core_clk]
    set_false_path -hold -from $fifo_words -to [get_clocks core_clk]
    set_max_delay 888.889 -ignore_clock_latency -from [get_clocks core_clk] -to $stages($rx_clock)
    set_false_path -hold -from [get_clocks core_clk] -to $stages($rx_clock)
    note [format "Crossings of %s: %d core and %d receive synchronizer flops, %d FIFO words" $partition \
      [llength $stages(core_clk)] [llength $stages($rx_clock)] [llength $fifo_words]]
  }
}

# Cut shift hold into the scan flops' D pins
# In shift mode scan_en holds the scan flops of a partition on their scan input, and the
# partition's shift constraints drop hold into their D pins. Each copy gets that cut again.
if {$mode eq "shift"} {
  foreach partition $partitions {
    set scan_data_pins {}
    foreach pin [get_fanout -from [get_pins [list $partition/core_clk $partition/rx_clk]] -endpoints_only -flat] {
      set cell [get_cells -of_objects $pin]
      if {[string match SDF* [get_property $cell ref_name]]} {
        lappend scan_data_pins [get_pins -of_objects $cell -filter "lib_pin_name == D"]
      }
    }
    if {[llength $scan_data_pins] == 0} {
      stop "cannot find the scan flops of $partition"
    }
    set_false_path -hold -from [all_registers] -to $scan_data_pins
    note [format "Shift data pins of %s: %d scan flops" $partition [llength $scan_data_pins]]
  }
}

# Check for unclocked registers, loops and stray generated clocks
sta::redirect_string_begin
check_setup -no_clock -loops -generated_clocks -unconstrained_endpoints -multiple_clock
set text [sta::redirect_string_end]
foreach line [split $text "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {![regexp {^Warning: There (?:are|is) (\d+) (.+)\.$} $line -> count finding]} {
    stop "cannot read the setup check line: $line"
  }
  if {[string match "unconstrained endpoint*" $finding]} {
    note "Unconstrained endpoints $count"
  } else {
    stop "$count $finding"
  }
}

# Time the whole design
set figures [dict create]
foreach side {max min} check {setup hold} {
  set worst [run_quietly "timing $check" {sta::worst_slack_cmd $side}]
  if {abs($worst) > 1e-3} {
    stop "no constrained $check path"
  }
  dict set figures ${check}_wns [picoseconds $worst]
  dict set figures ${check}_tns [picoseconds [sta::total_negative_slack_cmd $side]]
  note [format "Worst %-5s slack %9.1f ps, total negative slack %11.1f ps" $check \
    [dict get $figures ${check}_wns] [dict get $figures ${check}_tns]]
  if {[dict get $figures ${check}_wns] < 0} {
    fail [format "%s slack %.1f ps" $check [dict get $figures ${check}_wns]]
  }
}
progress "timed the design"

# Time the paths across the partition boundary
# A search frees the path ends of the one before, so each list is written out at once.
set boundary(out) [get_pins -of_objects [get_cells $partitions] -filter "direction == output"]
set boundary(in) [get_pins -of_objects [get_cells $partitions] -filter "direction == input"]
set direction_name(out) "partition to top"
set direction_name(in) "top to partition"
set path_lists {}
set path_options {-format full_clock_expanded -fields {slew cap input_pins} -digits 1}
sta::parse_report_path_options flat_timing path_options full 1
# The search meets the receive crossings between core_clk and each rx clock, whose periods have no
# common multiple (warning 1010). Each of those paths is bounded by the maximum delays set above.
set crossing_warning {{^Warning 1010: No common period was found between clocks (core_clk and rx_clk[0-3]|rx_clk[0-3] and core_clk)\.$}}
foreach direction {out in} {
  foreach side {max min} check {setup hold} {
    set ends [run_quietly "boundary $check paths" {find_timing_paths -through $boundary($direction) \
      -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack} $crossing_warning]
    if {[llength $ends] == 0} {
      stop "no $check path from $direction_name($direction)"
    }
    set worst [get_property [lindex $ends 0] slack]
    dict set figures ${direction}_$check $worst
    note [format "Worst %-5s slack %9.1f ps, %s" $check $worst $direction_name($direction)]
    if {$worst < 0} {
      fail [format "%s slack %.1f ps from %s" $check $worst $direction_name($direction)]
    }
    lappend path_lists "" "Worst $check paths, $direction_name($direction)" \
      [format "%9s  %-60s %s" slack_ps startpoint endpoint]
    foreach path_end $ends {
      lappend path_lists [format "%9.1f  %-60s %s" [get_property $path_end slack] \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
    }
    sta::redirect_string_begin
    sta::report_path_ends [lrange $ends 0 0]
    lappend path_lists "" {*}[split [string trimright [sta::redirect_string_end]] "\n"]
  }
}
progress "timed the boundary paths"

# Add this run to the summary table
set columns {setup_wns setup_tns hold_wns hold_tns out_setup out_hold in_setup in_hold}
set new_table [expr {![file exists $summary]}]
set table [open $summary a]
if {$new_table} {
  puts $table [format "%-6s %-6s %-9s %9s %11s %9s %11s %10s %10s %10s %10s %s" mode corner parasitics \
    {*}$columns result]
}
set values {}
foreach column $columns {
  lappend values [format %.1f [dict get $figures $column]]
}
puts $table [format "%-6s %-6s %-9s %9s %11s %9s %11s %10s %10s %10s %10s %s" $mode $corner \
  [expr {$without_spef ? "none" : "spef"}] {*}$values [expr {$failures ? "FAIL" : "pass"}]]
close $table

foreach line $path_lists {
  puts $handle $line
}
note ""
if {$failures > 0} {
  note "FLAT TIMING FAIL: $mode at $corner, $failures findings"
  close $handle
  exit 1
}
if {$without_spef} {
  note "FLAT TIMING PASS without parasitics: $mode at $corner, development run only"
} else {
  note "FLAT TIMING PASS: $mode at $corner"
}
close $handle
progress done
