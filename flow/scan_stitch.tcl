# Scan chain stitching

# The clock tree script sources this file again once the tree is built, with
# restitch set, so that the chains follow the new leaves.
if {![info exists restitch]} {
  source flow/platform.tcl
  source flow/util.tcl
  source flow/$::env(LEVEL).tcl
  set_thread_count 4
  open_stage 7_place
}
set block [ord::get_db_block]
set report_dir $::env(BUILD_DIR)/reports
file mkdir $report_dir

# Clock gates whose output is a generated clock of its own, as the functional
# constraints define it. Flops behind them form a domain of that name.
set generated_clock_gates [dict create u_clock_root/u_cfg_gate.u_icg cfg_clk]

# Follow a clock pin back through buffers, inverters, clock gates and clock
# muxes to its port, or to the gate of a generated clock
proc clock_source {iterm} {
  global generated_clock_gates
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] && [dict exists $generated_clock_gates [$inst getName]]} {
      return [dict get $generated_clock_gates [$inst getName]]
    } elseif {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[string match AO22* $master] && [regexp {u_mux$} [$inst getName]]} {
      # Take the functional clock, which the mux wrapper puts on B1
      set iterm [$inst findITerm B1]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Sort the flops of one domain by clock source
set domains [dict create]
set flop_domain [dict create]
set unscanned {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^([A-Z0-9]+x[0-9])_ASAP7} $master -> function] && $function in $unscanned_flops} {
    lappend unscanned [list [$inst getName] $master]
    continue
  }
  if {![string match SDF* $master]} {
    continue
  }
  set source [clock_source [$inst findITerm CLK]]
  if {$source eq ""} {
    error "no clock port found behind [$inst getName]"
  }
  dict lappend domains $source $inst
  dict set flop_domain $inst $source
}
dict for {source flops} $domains {
  puts [format "Scan flops on %s: %d" $source [llength $flops]]
}
set partition_level [expr {$::env(LEVEL) eq "rrb_port"}]
if {$partition_level && [lsort [dict keys $domains]] ne {core_clk rx_clk}} {
  error "expected scan flops on core_clk and rx_clk only, found [dict keys $domains]"
}
if {!$partition_level && ![dict exists $domains core_clk]} {
  error "no scan flops on core_clk, found [dict keys $domains]"
}

# Follow a port's net through buffers, forward from an input or back from an
# output, and tell whether it reaches a partition
proc reaches_partition {net direction} {
  global partition_master
  if {![info exists partition_master]} {
    return 0
  }
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$master eq $partition_master} {
        return 1
      }
      if {![string match BUF* $master]} {
        continue
      }
      if {$direction eq "INPUT" && [$iterm isInputSignal]} {
        set next [[$inst findITerm Y] getNet]
      } elseif {$direction eq "OUTPUT" && [$iterm isOutputSignal]} {
        set next [[$inst findITerm A] getNet]
      }
    }
    set net $next
  }
  return 0
}

# Keep the scan ports that belong to this level, and leave those that pass
# straight to a partition's own chains
set scan_ins {}
foreach name [ports_matching {scan_in*}] {
  if {![reaches_partition [[$block findBTerm $name] getNet] INPUT]} {
    lappend scan_ins $name
  }
}
set scan_outs {}
foreach name [ports_matching {scan_out*}] {
  if {![reaches_partition [[$block findBTerm $name] getNet] OUTPUT]} {
    lappend scan_outs $name
  }
}
set chain_count [llength $scan_ins]
if {$chain_count != [llength $scan_outs] || $chain_count < 2} {
  error "scan ports do not pair up: $scan_ins / $scan_outs"
}
puts "Scan ports of this level: $scan_ins / $scan_outs"
set core_chains [expr {$chain_count - 1}]

# Order {x y item} triples along bands of a given height, alternating direction
proc serpentine {keyed band} {
  set ranked {}
  foreach entry $keyed {
    lassign $entry x y item
    set row [expr {int(floor($y / $band))}]
    set along [expr {($row % 2) ? -$x : $x}]
    lappend ranked [list $row $along $item]
  }
  set ordered {}
  foreach entry [lsort -real -index 1 $ranked] {
    lappend ordered $entry
  }
  set result {}
  foreach entry [lsort -integer -index 0 $ordered] {
    lappend result [lindex $entry 2]
  }
  return $result
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Keep the flops of one clock leaf together, since a hop between leaves adds
# their skew to the hold check of the scan input. Leaves are visited along
# bands by their centre, and each leaf is entered from the end nearer the
# previous flop.
proc leaf_order {flops} {
  set leaves [dict create]
  foreach inst $flops {
    set net [[$inst findITerm CLK] getNet]
    dict lappend leaves [$net getName] $inst
  }
  set keyed {}
  dict for {name members} $leaves {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $members {
      lassign [location $inst] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $members]
    lappend keyed [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $members]
  }
  set ordered {}
  set last {}
  foreach members [serpentine $keyed 12.0] {
    set placed {}
    foreach inst $members {
      lappend placed [concat [location $inst] [list $inst]]
    }
    set group [serpentine $placed 4.0]
    if {$last ne "" && [distance $last [location [lindex $group end]]] < [distance $last [location [lindex $group 0]]]} {
      set group [lreverse $group]
    }
    set ordered [concat $ordered $group]
    set last [location [lindex $group end]]
  }
  puts [format "Ordered %d flops over %d clock leaves" [llength $flops] [dict size $leaves]]
  return $ordered
}

# Cut the core_clk order into chains of equal length. The partition gives rx_clk
# a chain of its own, because its constraints time scan_out[0] on rx_clk. The top
# joins the smaller domains into the core_clk order through lockup latches and cuts
# the whole order, since cfg_clk holds too few flops for a chain of its own.
set chains {}
set domain_of {}
if {$partition_level} {
  lappend chains [leaf_order [dict get $domains rx_clk]]
  lappend domain_of rx_clk
  set core_order [leaf_order [dict get $domains core_clk]]
  set total [llength $core_order]
  for {set index 0} {$index < $core_chains} {incr index} {
    set first [expr {$index * $total / $core_chains}]
    set last [expr {($index + 1) * $total / $core_chains - 1}]
    lappend chains [lrange $core_order $first $last]
    lappend domain_of core_clk
  }
} else {
  set sizes {}
  dict for {source flops} $domains {
    if {$source ne "core_clk"} {
      lappend sizes [list $source [llength $flops]]
    }
  }

  # Splice each smaller domain into the core_clk order at the gap nearest its own ends, so that
  # the lockup latch on either side drives a flop beside it. At the head of the order the
  # cfg_clk flops at the west end met their first core_clk flop across the die, over a latch
  # output that repair did not buffer (run T11).
  set joined_order [leaf_order [dict get $domains core_clk]]
  foreach entry [lsort -integer -index 1 $sizes] {
    set segment [leaf_order [dict get $domains [lindex $entry 0]]]
    set head [location [lindex $segment 0]]
    set tail [location [lindex $segment end]]
    set places [lmap inst $joined_order {location $inst}]
    set best_gap 0
    set best_cost inf
    set best_reversed 0
    for {set gap 0} {$gap <= [llength $places]} {incr gap} {
      set forward 0.0
      set backward 0.0
      if {$gap > 0} {
        set before [lindex $places [expr {$gap - 1}]]
        set forward [expr {$forward + [distance $before $head]}]
        set backward [expr {$backward + [distance $before $tail]}]
      }
      if {$gap < [llength $places]} {
        set after [lindex $places $gap]
        set forward [expr {$forward + [distance $tail $after]}]
        set backward [expr {$backward + [distance $head $after]}]
      }
      foreach cost [list $forward $backward] reversed {0 1} {
        if {$cost < $best_cost} {
          set best_cost $cost
          set best_gap $gap
          set best_reversed $reversed
        }
      }
    }
    if {$best_reversed} {
      set segment [lreverse $segment]
    }
    set joined_order [concat [lrange $joined_order 0 [expr {$best_gap - 1}]] $segment [lrange $joined_order $best_gap end]]
    puts [format "Spliced %d flops on %s into the core_clk order at flop %d, %.1f um of joins" \
      [llength $segment] [lindex $entry 0] $best_gap $best_cost]
  }

  # Start the order at the end nearer the scan inputs. The serpentine begins on the band's
  # lowest row, which runs from the east end, so scan_in[0] crossed 550 um of die to its
  # first flop and missed its budget in func by 189.7 ps (run T16).
  lassign [[$block findBTerm [lindex $scan_ins 0]] getFirstPinLocation] found pin_x pin_y
  set pin_xy [list [microns $pin_x] [microns $pin_y]]
  set head_distance [distance $pin_xy [location [lindex $joined_order 0]]]
  set tail_distance [distance $pin_xy [location [lindex $joined_order end]]]
  if {$tail_distance < $head_distance} {
    set joined_order [lreverse $joined_order]
  }
  puts [format "Chain order starts %.1f um from %s" [expr {min($head_distance, $tail_distance)}] [lindex $scan_ins 0]]
  set total [llength $joined_order]
  for {set index 0} {$index < $chain_count} {incr index} {
    set first [expr {$index * $total / $chain_count}]
    set last [expr {($index + 1) * $total / $chain_count - 1}]
    lappend chains [lrange $joined_order $first $last]
  }
}

# Move a synchronizer's first stage away from the end of a chain, since the
# scan output would then leave the chip straight from a metastable flop.
proc first_stage {inst} {
  return [string match {*stage1*} [$inst getName]]
}
set fixed {}
foreach chain $chains {
  set end [expr {[llength $chain] - 1}]
  set index $end
  while {$index >= 0 && [first_stage [lindex $chain $index]]} {
    incr index -1
  }
  if {$index < 0} {
    error "a chain holds only synchronizer first stages"
  }
  if {$index != $end} {
    set moved [lindex $chain $index]
    set chain [concat [lreplace $chain $index $index] [list $moved]]
  }
  lappend fixed $chain
}
set chains $fixed

# Give scan_in[0] and scan_out[0] to the receive chain, which the constraints
# time on rx_clk, and the other ports to the core chains from west to east.
# The top's chains take the ports in order, each named by its last flop's domain.
proc chain_x {chain} {
  set sum 0.0
  foreach inst $chain {
    set sum [expr {$sum + [lindex [location $inst] 0]}]
  }
  return [expr {$sum / [llength $chain]}]
}
if {$partition_level} {
  set core_keyed {}
  foreach chain [lrange $chains 1 end] domain [lrange $domain_of 1 end] {
    lappend core_keyed [list [chain_x $chain] $domain $chain]
  }
  set keyed [concat [list [list 0.0 [lindex $domain_of 0] [lindex $chains 0]]] \
    [lsort -real -index 0 $core_keyed]]
} else {
  set keyed {}
  foreach chain $chains {
    lappend keyed [list [chain_x $chain] [dict get $flop_domain [lindex $chain end]] $chain]
  }
}

# Remove the ties on scan_out, keeping the port buffers
set tie_insts {}
foreach name $scan_outs {
  set net [[$block findBTerm $name] getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    error "$name has no port buffer"
  }
  set input [$driver findITerm A]
  set tie_net [$input getNet]
  foreach iterm [$tie_net getITerms] {
    if {[string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      lappend tie_insts [$iterm getInst]
    }
  }
  $input disconnect
  dict set port_buffer $name $driver
}
foreach tie [lsort -unique $tie_insts] {
  set output [$tie findITerm L]
  set tie_net [$output getNet]
  if {[llength [$tie_net getITerms]] == 1} {
    puts "Removing tie [$tie getName]"
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
}

# Remove the lockup latches of an earlier stitch, since the chains may now
# cross between domains at other flops
set lockup_prefix scan_lockup
set stale {}
foreach inst [$block getInsts] {
  if {[string match ${lockup_prefix}* [$inst getName]] && [string match DLL* [[$inst getMaster] getName]]} {
    lappend stale $inst
  }
}
foreach inst $stale {
  set output_net [[$inst findITerm Q] getNet]
  puts "Removing lockup latch [$inst getName]"
  odb::dbInst_destroy $inst
  if {$output_net ne "NULL"} {
    odb::dbNet_destroy $output_net
  }
}

# Hold the scan data behind a domain crossing with a latch that is clocked by
# the launching flop and transparent while its clock is low. The capturing flop
# then sees the old value until the launching clock falls, so the skew between
# the two domains can reach half a scan_clk period without a hold failure.
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_[lindex $vt_tags 0]]
if {$lockup_master eq "NULL"} {
  error "no lockup latch master DLLx1_ASAP7_75t_[lindex $vt_tags 0]"
}
set lockup_count 0
proc insert_lockup {launch data_net} {
  global lockup_master lockup_prefix lockup_count
  set block [ord::get_db_block]
  set name $lockup_prefix$lockup_count
  incr lockup_count
  set latch [odb::dbInst_create $block $lockup_master $name]
  set output_net [odb::dbNet_create $block ${name}_q]
  [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
  [$latch findITerm D] connect $data_net
  [$latch findITerm Q] connect $output_net
  set box [$launch getBBox]
  $latch setLocation [$box xMin] [$box yMin]
  $latch setPlacementStatus PLACED
  return $output_net
}

# Give each scan_in a port buffer, which the placement's port buffering skips on a
# port that nothing loads yet
set scan_in_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_[lindex $vt_tags 0]]
proc scan_in_net {name} {
  global scan_in_buffer
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  set buffer_name [string map {[ _ ] {}} ${name}]_buffer
  set buffer [odb::dbInst_create $block $scan_in_buffer $buffer_name]
  set output_net [odb::dbNet_create $block ${buffer_name}_y]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output_net
  lassign [$bterm getFirstPinLocation] found x y
  set core [$block getCoreArea]
  $buffer setLocation [expr {max([$core xMin], min($x, [$core xMax]))}] [expr {max([$core yMin], min($y, [$core yMax]))}]
  $buffer setPlacementStatus PLACED
  return $output_net
}

# Stitch each chain from scan_in to scan_out
set handle [open $report_dir/scan_chains.rpt w]
puts $handle [format "%-6s %-10s %-9s %-8s %-12s %s" chain clock flops length_um scan_in scan_out]
set orders {}
foreach item $keyed scan_in $scan_ins scan_out $scan_outs {
  lassign $item x domain chain
  set previous [scan_in_net $scan_in]
  set previous_xy [lindex [[$block findBTerm $scan_in] getFirstPinLocation] 1]
  set length 0.0
  set last_xy {}
  set launch ""
  set names {}
  set crossed [list [dict get $flop_domain [lindex $chain 0]]]
  set latches 0
  foreach inst $chain {
    set source [dict get $flop_domain $inst]
    if {$launch ne "" && $source ne [dict get $flop_domain $launch]} {
      set previous [insert_lockup $launch $previous]
      lappend names "${lockup_prefix}[expr {$lockup_count - 1}] lockup latch on [dict get $flop_domain $launch]"
      lappend crossed $source
      incr latches
    }
    set launch $inst
    lappend names [$inst getName]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
    set xy [location $inst]
    if {$last_xy ne ""} {
      set length [expr {$length + abs([lindex $xy 0] - [lindex $last_xy 0]) + abs([lindex $xy 1] - [lindex $last_xy 1])}]
    }
    set last_xy $xy
  }

  # End a chain that is not on core_clk with a lockup latch on its last flop's clock. The
  # port budgets count from the mean arrival of the core tree, which the receive tree leads
  # in shift mode (at the top by most of the trunk's latency), so the last flop's output
  # would change inside the hold window at the pin. The latch holds the bit until its own
  # clock falls.
  if {[dict get $flop_domain $launch] ne "core_clk"} {
    set previous [insert_lockup $launch $previous]
    lappend names "${lockup_prefix}[expr {$lockup_count - 1}] lockup latch on [dict get $flop_domain $launch] ahead of $scan_out"
    incr latches
  }

  set buffer [dict get $port_buffer $scan_out]
  [$buffer findITerm A] connect $previous
  puts $handle [format "%-6d %-10s %-9d %-8.0f %-12s %s" [llength $orders] $domain [llength $chain] $length $scan_in $scan_out]
  if {$latches == 0} {
    set title "Chain $scan_in to $scan_out on $domain, [llength $chain] flops:"
  } else {
    set latch_word [expr {$latches == 1 ? "latch" : "latches"}]
    set title "Chain $scan_in to $scan_out on [join $crossed { and }], [llength $chain] flops and $latches lockup $latch_word:"
  }
  lappend orders [list $title $names]
  puts [format "Chain %s to %s: %d flops on %s, %.0f um" $scan_in $scan_out [llength $chain] [join $crossed { and }] $length]
}

# List what stays off the chains
puts $handle ""
puts $handle "Unscanned flops (asynchronous reset, no scan twin):"
foreach item $unscanned {
  puts $handle "  [lindex $item 0] [lindex $item 1]"
}
puts "Unscanned flops: [llength $unscanned]"

# Write the order of each chain, scan_in first
foreach order $orders {
  lassign $order title names
  puts $handle ""
  puts $handle $title
  foreach name $names {
    puts $handle "  $name"
  }
}
close $handle

puts "Lockup latches: $lockup_count"

# Legalize the new latches. After the tree, the clock tree script legalizes
# them with its own repairs.
if {![info exists restitch]} {
  if {$lockup_count > 0 || [llength $scan_ins] > 0} {
    detailed_placement
    check_placement -verbose
  }
  global_connect
  save_stage 8_scan_stitch
}
