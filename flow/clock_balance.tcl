# Clock latency balance of the top

# Read the partition's own latencies at the slow corner from its clock report
set handle [open $partition_clock_report]
set text [read $handle]
close $handle
if {![regexp {Regional gate \S+/GCLK +arrival +([0-9.]+) ps} $text -> partition_gate_latency] ||
    ![regexp -line {^core_clk +port +[0-9]+ +[0-9.]+ +([0-9.]+) } $text -> partition_register_latency]} {
  error "no gate or register latency in $partition_clock_report"
}
puts [format "Partition latency from its clock pin: gate output %.1f ps, registers %.1f ps (mean)" \
  $partition_gate_latency $partition_register_latency]

# Give the mean of the early and late rising arrival at a pin, in ps
proc arrival {pin_name {clock_name core_clk}} {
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
    error "no $clock_name arrival at $pin_name"
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}

# Give the mean arrival at the register clock pins below a net
proc register_arrival {root} {
  set sum 0.0
  set count 0
  foreach leaf [leaf_nets $root] {
    foreach iterm [$leaf getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
        set sum [expr {$sum + [arrival [$inst getName]/CLK]}]
        incr count
        if {$count >= 64} {
          break
        }
      }
    }
  }
  if {$count == 0} {
    error "no registers below [$root getName]"
  }
  return [expr {$sum / $count}]
}

# Add a chain of buffers in front of a clock pin
set delay_master [[ord::get_db] findMaster $delay_buffer]
proc add_delay {iterm count} {
  global block delay_master
  set inst [$iterm getInst]
  lassign [$iterm getAvgXY] found x y
  for {set index 0} {$index < $count} {incr index} {
    set name [format "clock_delay_%s_%d" [string map {/ _ . _} [$inst getName]] [incr ::delay_count]]
    set buffer [odb::dbInst_create $block $delay_master $name]
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$iterm getNet]
    [$buffer findITerm Y] connect $net
    $iterm disconnect
    $iterm connect $net
    place_near $buffer [expr {$x - [dbu 2.0]}] $y
  }
}
set delay_count 0

# Report the trunk before balancing
estimate_parasitics -placement
sta::worst_slack_cmd max
foreach name {clock_trunk_root clock_trunk_band clock_trunk_west clock_trunk_east clock_tap0 clock_tap1 clock_tap2 clock_tap3} {
  puts [format "Trunk %-18s output %.1f ps" $name [arrival $name/Y]]
}

# Balance the gates to the partitions' gates and the local trees to their registers
set step 20.0
set previous [dict create]
for {set round 1} {$round <= 4} {incr round} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set changes 0
  set gate_targets {}
  foreach index {0 1 2 3} {
    set pin_arrival [arrival [[lindex $partitions $index] getName]/core_clk]
    set gate_target [expr {$pin_arrival + $partition_gate_latency}]
    set register_target [expr {$pin_arrival + $partition_register_latency}]
    lappend gate_targets $gate_target
    set gate_arrival [arrival [$pair_gate($index) getName]/GCLK]
    set local_arrival [register_arrival $local_net($index)]

    # Learn the delay of one buffer from the last round's change
    if {[dict exists $previous $index]} {
      lassign [dict get $previous $index] last_arrival last_count
      if {$last_count > 0 && $local_arrival > $last_arrival} {
        set step [expr {($local_arrival - $last_arrival) / $last_count}]
      }
    }
    puts [format "Round %d column %d: partition pin %.1f, pair gate %.1f (target %.1f), local registers %.1f (target %.1f) ps" \
      $round $index $pin_arrival $gate_arrival $gate_target $local_arrival $register_target]
    set count [expr {int(round(($gate_target - $gate_arrival) / $step))}]
    if {$count > 0} {
      add_delay [$pair_gate($index) findITerm CLK] $count
      incr changes $count
    }
    set count [expr {int(round(($register_target - $local_arrival) / $step))}]
    dict set previous $index [list $local_arrival [expr {max($count, 0)}]]
    if {$count > 0} {
      add_delay [[$block findInst clock_local$index] findITerm A] $count
      incr changes $count
    }
  }
  set cfg_target [expr {[tcl::mathop::+ {*}$gate_targets] / 4.0}]
  set cfg_arrival [arrival [$cfg_gate getName]/GCLK cfg_clk]
  puts [format "Round %d cfg_clk gate %.1f (target %.1f) ps" $round $cfg_arrival $cfg_target]
  set count [expr {int(round(($cfg_target - $cfg_arrival) / $step))}]
  if {$count > 0} {
    add_delay [$cfg_gate findITerm CLK] $count
    incr changes $count
  }
  puts [format "Round %d added %d delay buffers, %.1f ps each" $round $changes $step]
  if {$changes == 0} {
    break
  }
}
