# Clock tree arrivals of the partition

source flow/platform.tcl
source flow/util.tcl
source flow/$::env(LEVEL).tcl
set_thread_count 1
set corner $::env(CORNER)
set report $::env(CLOCK_REPORT)
read_views $corner
read_db $::env(CLOCK_DB)
set block [ord::get_db_block]

# Limits of the requirements, in ps
set insertion_limit(core_clk) 595
set insertion_limit(rx_clk) 350
set skew_limit 100
set gate_pin u_clock/u_gate.u_icg/CLK
set gate_output u_clock/u_gate.u_icg/GCLK

# Time the tree as built, on routed wires where there are any
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# Run the timer once so that every pin has its arrivals
sta::worst_slack_cmd max
set failures 0
set measured [dict create]
set handle [open $report w]
proc note {text} {
  global handle
  puts $handle $text
  puts $text
}
proc fail {text} {
  global failures
  incr failures
  note "FAIL $text"
}

# Give the mean of the early and late rising arrival at a pin, in ps
proc arrival {pin_name clock_name} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "no pin $pin_name"
  }
  set times {}
  foreach side {min max} {
    foreach vertex [$pin vertices] {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp " $clock_name \\^ " [$path tag]]} {
          lappend times [expr {[$path arrival] * 1e12}]
        }
      }
      $paths finish
    }
  }
  if {[llength $times] == 0} {
    return ""
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}

note "Clock tree at corner $corner, parasitics $parasitics"
note "Database $::env(CLOCK_DB)"
note ""

# Measure the regional gate
set gate_arrival [arrival $gate_pin core_clk]
set gate_output_arrival [arrival $gate_output core_clk]
if {$gate_arrival eq "" || $gate_output_arrival eq ""} {
  fail "no core_clk arrival at the regional gate"
} else {
  note [format "Regional gate %-28s arrival %6.1f ps" $gate_pin $gate_arrival]
  note [format "Regional gate %-28s arrival %6.1f ps" $gate_output $gate_output_arrival]
}
note ""

# Count the buffers and inverters between a clock port and its sinks
proc tree_buffers {port} {
  global block
  set count 0
  set pending [list [[$block findBTerm $port] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV)} $master]} {
        incr count
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend pending [[$inst findITerm GCLK] getNet]
      }
    }
  }
  return $count
}

# Collect the register and macro clock pins of each domain
note [format "%-9s %-10s %6s %8s %8s %8s %8s %9s" clock from sinks min_ps mean_ps max_ps skew_ps buffers]
foreach clock_name {core_clk rx_clk} {
  set clock [get_clocks $clock_name]
  set pins [all_registers -clock $clock -clock_pins]
  set times {}
  foreach pin $pins {
    # The clock gates' own pins are no sinks of the tree
    if {[string match *ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set time [arrival [get_full_name $pin] $clock_name]
    if {$time ne ""} {
      lappend times $time
    }
  }
  set buffers [tree_buffers $clock_name]
  if {[llength $times] == 0} {
    fail "$clock_name reaches no register"
    continue
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[::tcl::mathop::+ {*}$times] / [llength $times]}]
  set skew [expr {$high - $low}]
  note [format "%-9s %-10s %6d %8.1f %8.1f %8.1f %8.1f %9d" $clock_name port [llength $times] $low $mean $high $skew $buffers]
  if {$clock_name eq "core_clk" && $gate_output_arrival ne ""} {
    note [format "%-9s %-10s %6d %8.1f %8.1f %8.1f %8.1f" $clock_name gate [llength $times] \
      [expr {$low - $gate_output_arrival}] [expr {$mean - $gate_output_arrival}] \
      [expr {$high - $gate_output_arrival}] $skew]
  }
  dict set measured $clock_name [list $low $mean $high $skew]
}
note ""

# Hold the figures to the limits
dict for {clock_name figures} $measured {
  lassign $figures low mean high skew
  if {$high > $insertion_limit($clock_name)} {
    fail [format "%s insertion %.1f ps over %d ps" $clock_name $high $insertion_limit($clock_name)]
  }
  if {$skew > $skew_limit} {
    fail [format "%s skew %.1f ps over %d ps" $clock_name $skew $skew_limit]
  }
}
foreach clock_name {core_clk rx_clk} {
  if {[tree_buffers $clock_name] == 0} {
    fail "$clock_name has no clock tree"
  }
}

note ""
note "Worst setup slack [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps, hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"
if {$failures > 0} {
  note "FAIL clock report: $failures findings"
  close $handle
  exit 1
}
note "PASS clock report"
close $handle
