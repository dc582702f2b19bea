# Clock tree and post-tree repair

source flow/platform.tcl
source flow/util.tcl
source flow/$::env(LEVEL).tcl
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

set clock_buffer BUFx12f_ASAP7_75t_SL
set delay_buffer BUFx2_ASAP7_75t_SL

# Give every clock gate the tree's threshold flavour. With RVT gates on the gated
# branches only, the free branch scaled differently between corners, and its
# port registers came 32 ps late at SS but 51 ps late at FF (run P15).
proc clock_flavour {master_name} {
  regsub {_ASAP7_75t_[A-Z]+$} $master_name _ASAP7_75t_SL twin
  return [[ord::get_db] findMaster $twin]
}
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match ICG* $name] && ![string match *_SL $name]} {
    $inst swapMaster [clock_flavour $name]
    incr swapped
  }
}
puts "Clock gates moved to SLVT: $swapped"

# Place the regional gate at the clock pin, as a strong cell for the tree's long first
# wire. Its enable flop stays beside the logic that feeds it from ing_valid, since the
# path from the flop to the gate has the slack.
if {[info exists regional_gate]} {
  set gate [$block findInst $regional_gate]
  $gate swapMaster [clock_flavour $regional_gate_cell]
  set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set x [expr {max([$core xMin], min([$pin_box xMin], [$core xMax] - 4 * [[$gate getMaster] getWidth]))}]
  set y [expr {[$core yMax] - $row_height}]
  $gate setLocation [expr {$x - ($x - [$core xMin]) % $site_width}] $y
  $gate setPlacementStatus PLACED
  # Stand the free branch's buffer 6 um from the gate, since the two together made the
  # static drop in the core's corner (0.400% against 0.4% in run P18)
  set x [expr {$x + [[$gate getMaster] getWidth] + 6 * [$block getDbUnitsPerMicron]}]

  # Move the free registers and gates behind a buffer beside the gate, so that the
  # pin's own net holds only the two
  set pin_net [[$block findBTerm core_clk] getNet]
  set free_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] clock_free]
  set free_net [odb::dbNet_create $block clock_free_clk]
  $free_net setSigType CLOCK
  foreach iterm [$pin_net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $gate} {
      $iterm disconnect
      $iterm connect $free_net
    }
  }
  [$free_buffer findITerm A] connect $pin_net
  [$free_buffer findITerm Y] connect $free_net
  $free_buffer setLocation [expr {$x - ($x - [$core xMin]) % $site_width}] $y
  $free_buffer setPlacementStatus PLACED
  detailed_placement

  # Keep the gate at the pin, since the tree builder moves clock gates towards their sinks
  $gate setPlacementStatus FIRM
}

# Place the planned trunk, where the level has one, and build trees only below it
set tree_options {}
if {[info exists clock_trunk]} {
  source flow/clock_trunk.tcl
  set tree_options [list -clk_nets $tree_nets]
}

# Build the trees below the regional gates and from the rx clocks
# A level may bound the leaf clusters, whose wire sets the slew at the registers
if {[info exists cts_cluster_diameter]} {
  lappend tree_options -sink_clustering_max_diameter $cts_cluster_diameter -sink_clustering_size $cts_cluster_size
}
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer -sink_clustering_enable {*}$tree_options
repair_clock_nets

# Move registers that the tree left on a net of buffers to the nearest of those
# buffers. One such register sat at the end of a 48 fF branch net with 125 ps of
# clock slew at TT (run P15).
set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set buffers {}
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match BUF* [$master getName]] && [[$inst findITerm Y] getNet] ne "NULL"} {
      lappend buffers $inst
    } elseif {[info exists clock_trunk] && [string match ICG* [$master getName]]} {
      # Leave the top's clock gates where the trunk and the levelling put them. A clock
      # gate counts as sequential, and this move took the pair gates off their taps and
      # behind the local trees' buffers, so the banks' registers came about 100 ps after
      # the partitions' and hold repair added 6,500 buffers (run T15).
      continue
    } elseif {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend registers $iterm
    }
  }
  if {[llength $buffers] == 0} {
    continue
  }
  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] x y
    set best ""
    set best_distance inf
    foreach buffer $buffers {
      lassign [$buffer getLocation] bx by
      set distance [expr {abs($bx - $x) + abs($by - $y)}]
      if {$distance < $best_distance} {
        set best $buffer
        set best_distance $distance
      }
    }
    $iterm disconnect
    $iterm connect [[$best findITerm Y] getNet]
    incr moved
  }
}
puts "Registers moved from branch nets to leaves: $moved"

# Find the leaf nets of the tree that starts at a net
# A leaf drives register clock pins itself. Nets that end only on clock gates (the delay chains
# ahead of gated branches) or on a macro's own clock buffer are no leaves: in run P26 the first
# macro hung on a delay chain ahead of a gate and the second on the first macro's buffer, and
# the two macros were clocked at 85.6 and 64.7 ps against a register mean of 171.2 ps.
proc leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set buffers 0
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match BUF* [$master getName]]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
          incr buffers
        }
      } elseif {[$master isSequential] && ![string match ICG* [$master getName]]
                && [[$iterm getMTerm] getName] eq "CLK"} {
        incr registers
      }
    }
    if {$buffers == 0 && $registers > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Give the late rising arrival at a pin, in ps
proc pin_arrival {name} {
  return [get_property [sta::find_pin $name] arrival_max_rise]
}

# Add a net to a list, skipping the open outputs of the tree's dummy loads
proc lappend_net {list_name net} {
  upvar 1 $list_name list
  if {$net ne "NULL"} {
    lappend list $net
  }
}

# Give the mean late arrival at the register clock pins below a net, through gates,
# and at the macro clock pins where asked
proc mean_register_arrival {root {macros 0}} {
  set sum 0.0
  set count 0
  set pending [list $root]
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
      set master [$inst getMaster]
      if {[string match BUF* [$master getName]]} {
        lappend_net pending [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* [$master getName]]} {
        lappend_net pending [[$inst findITerm GCLK] getNet]
      } elseif {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
        set sum [expr {$sum + [pin_arrival [$inst getName]/CLK]}]
        incr count
      } elseif {$macros && [$master isBlock] && [[$iterm getMTerm] getName] eq "clk"} {
        set sum [expr {$sum + [pin_arrival [$inst getName]/clk]}]
        incr count
      }
    }
  }
  if {$count == 0} {
    return ""
  }
  return [expr {$sum / $count}]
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
  if {$best_distance == inf} {
    error "no register leaf found for macro [$inst getName]"
  }
  # At the top a leaf can lie 100 um from the macro, and the macro's clock pin at the end
  # of that wire came 50 to 80 ps late: drive the pin from a buffer beside it.
  if {[info exists clock_trunk]} {
    set name clock_macro_[string map {/ _ . _} [$inst getName]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] $name]
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $pin connect $net
  } else {
    # Give the macro a buffer of its own, so that its 25 fF pin does not load the leaf. Two
    # macro pins on one leaf of seven registers left 79 ps of clock slew at SS there (run
    # P18). Feed it a level above the leaf, because the read data then starts early. Fed
    # beside the leaf buffer, the macro clocked 60 ps after its registers, and the read into
    # u_replay/fetch_request missed setup by 2.8 ps at SS (run P22).
    set leaf_driver ""
    foreach iterm [$best getITerms] {
      if {[$iterm isOutputSignal]} {
        set leaf_driver [$iterm getInst]
      }
    }
    set branch_net [[$leaf_driver findITerm A] getNet]
    foreach iterm [$branch_net getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set leaf_driver [$iterm getInst]
      }
    }
    set name clock_macro_[string map {/ _ . _ \\ {} [ _ ] _} [$inst getName]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] $name]
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf_driver findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $pin connect $net
  }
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

# Feed the regional gate and the free branch straight from the clock pin. The tree
# builder gives the pin's own net a tree of its own, which put the gate two buffers
# down, so those buffers and their dummy loads are taken out again.
if {[info exists regional_gate]} {
  set pin_net [[$block findBTerm core_clk] getNet]
  foreach iterm [list [$gate findITerm CLK] [$free_buffer findITerm A]] {
    set net [$iterm getNet]
    $iterm disconnect
    $iterm connect $pin_net
    while {$net ne $pin_net} {
      set driver ""
      set dummies {}
      set loads 0
      foreach load [$net getITerms] {
        if {[$load isOutputSignal]} {
          set driver [$load getInst]
        } elseif {[string match clkload* [[$load getInst] getName]]} {
          lappend dummies [$load getInst]
        } elseif {[$load isInputSignal]} {
          incr loads
        }
      }
      if {$driver eq "" || $loads > 0} {
        break
      }
      foreach inst $dummies {
        odb::dbInst_destroy $inst
      }
      set upper [[$driver findITerm A] getNet]
      puts "Removed [$driver getName] from the clock pin's net"
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      set net $upper
    }
  }

  # Move each synthesis gate that the tree builder's delay buffers leave late up the
  # chain in front of it, one buffer at a time. It put five buffers in front of four gates
  # of the egress and ingress units, whose registers then came 50 ps after the rest (run
  # P16), and other gates share the chain.
  estimate_parasitics -placement
  set gated_net [[$gate findITerm GCLK] getNet]
  set target [mean_register_arrival $gated_net]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && $inst ne $gate} {
      lappend gates $inst
    }
  }
  for {set round 1} {$round <= 8} {incr round} {
    set moved_up 0
    foreach group_gate $gates {
      set clock_pin [$group_gate findITerm CLK]
      set driver ""
      foreach iterm [[$clock_pin getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![string match *delaybuf_* [$driver getName]]} {
        continue
      }
      set late [mean_register_arrival [[$group_gate findITerm GCLK] getNet]]
      if {$late eq "" || $late - $target < 12.0} {
        continue
      }
      $clock_pin disconnect
      $clock_pin connect [[$driver findITerm A] getNet]
      incr moved_up
    }
    set removed 0
    foreach inst [$block getInsts] {
      if {![string match *delaybuf_* [$inst getName]]} {
        continue
      }
      set output_net [[$inst findITerm Y] getNet]
      set loads 0
      foreach iterm [$output_net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output_net
        incr removed
      }
    }
    estimate_parasitics -placement
    puts [format "Gate round %d: %d gates moved up a delay buffer, %d buffers left unloaded and removed" \
      $round $moved_up $removed]
    if {$moved_up == 0} {
      break
    }
  }

  # Delay the free branch until its registers reach the gated registers' mean. They hold
  # the ingress input register, ing_ready and the register bus input register, whose pin
  # budgets count from that mean, and its short tree left them 111 ps early (run P11).
  # The delay cells are small and spaced along the row, because ten stacked BUFx12f
  # cells at the clock pin gave the partition's worst static drop (run P15).
  # Aim the free branch 20 ps ahead of the gated mean. On run P20's routed database its
  # registers came 29.7 ps later against the gated ones than this estimate had them, which
  # failed port skew at SS and hold from ing_data at FF.
  set free_offset 20.0
  estimate_parasitics -placement
  set gated [expr {[mean_register_arrival [[$gate findITerm GCLK] getNet]] - $free_offset}]
  set master [[ord::get_db] findMaster $delay_buffer]
  set spacing [expr {2 * [$block getDbUnitsPerMicron]}]
  set iterm [$free_buffer findITerm A]
  set early [mean_register_arrival $free_net]
  set late $early
  set step 15.0
  for {set count 0} {$count < 16 && $late + $step / 2 < $gated} {incr count} {
    set name "clock_free_delay_$count"
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$iterm getNet]
    [$buffer findITerm Y] connect $net
    $iterm disconnect
    $iterm connect $net
    lassign [$free_buffer getLocation] x y
    $buffer setLocation [expr {$x + ($count + 1) * $spacing}] $y
    $buffer setPlacementStatus PLACED
    estimate_parasitics -placement
    set previous $late
    set late [mean_register_arrival $free_net]
    set step [expr {$late - $previous}]
  }
  puts [format "Free branch: %d delay buffers, its registers from %.1f to %.1f ps against %.1f ps" \
    $count $early $late $gated]

  # Give each clock gate on the free branch a strong drive and delay it until its
  # registers reach the gated registers' mean. The tree builder clocks these gates
  # next to the pin, so their enables, which come from ing_valid and the register
  # bus, would lose the whole tree.
  set free_gates {}
  set pending [list $free_net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      } elseif {[string match BUF* [[$inst getMaster] getName]]} {
        lappend_net pending [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* [[$inst getMaster] getName]]} {
        lappend free_gates $inst
      }
    }
  }
  foreach free_gate $free_gates {
    $free_gate swapMaster [clock_flavour $regional_gate_cell]
    set iterm [$free_gate findITerm CLK]
    set early [mean_register_arrival [[$free_gate findITerm GCLK] getNet]]
    set late $early
    set step 15.0
    for {set count 0} {$count < 16 && $late + $step / 2 < $gated} {incr count} {
      set name [format "clock_gate_delay_%s_%d" [string map {/ _} [$free_gate getName]] $count]
      set buffer [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block ${name}_clk]
      $net setSigType CLOCK
      [$buffer findITerm A] connect [$iterm getNet]
      [$buffer findITerm Y] connect $net
      $iterm disconnect
      $iterm connect $net
      lassign [$free_gate getLocation] x y
      $buffer setLocation [expr {$x + ($count + 1) * $spacing}] $y
      $buffer setPlacementStatus PLACED
      estimate_parasitics -placement
      set previous $late
      set late [mean_register_arrival [[$free_gate findITerm GCLK] getNet]]
      set step [expr {$late - $previous}]
    }
    puts [format "Clock gate %s: %d delay buffers, its registers from %.1f to %.1f ps against %.1f ps" \
      [$free_gate getName] $count $early $late $gated]

    # Move a late gate up the chain of single buffers that the tree builder put in front
    # of it. The register bus gate sat behind eight of them, 47 ps late at SS (run P20).
    set raised 0
    while {$late > $gated + 7.0} {
      set clock_net [$iterm getNet]
      set driver ""
      set loads 0
      foreach load [$clock_net getITerms] {
        if {[$load isOutputSignal]} {
          set driver [$load getInst]
        } elseif {[$load isInputSignal] && ![string match clkload* [[$load getInst] getName]]} {
          incr loads
        }
      }
      if {$driver eq "" || $loads != 1 || ![string match BUF* [[$driver getMaster] getName]]} {
        break
      }
      $iterm disconnect
      $iterm connect [[$driver findITerm A] getNet]
      estimate_parasitics -placement
      set previous $late
      set late [mean_register_arrival [[$free_gate findITerm GCLK] getNet]]
      if {$gated - $late > $previous - $gated} {
        $iterm disconnect
        $iterm connect $clock_net
        set late $previous
        break
      }
      foreach load [$clock_net getITerms] {
        if {[string match clkload* [[$load getInst] getName]]} {
          odb::dbInst_destroy [$load getInst]
        }
      }
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $clock_net
      incr raised
    }
    if {$raised > 0} {
      estimate_parasitics -placement
      puts [format "Clock gate %s: moved up %d buffers, its registers at %.1f ps against %.1f ps" \
        [$free_gate getName] $raised $late $gated]
    }
  }

  # Give the free registers at the end of ing_valid's deepest cone their lead back. Its
  # input budget runs from the gated registers' mean, and with the whole free branch early
  # the settle counter, gate_enable and ing_ready missed setup by up to 15.8 ps after
  # repair at global route (run P21). The ingress input register stays early for hold.
  set free_nets {}
  set pending [list $free_net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend free_nets [$net getName]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend_net pending [[$inst findITerm Y] getNet]
      }
    }
  }
  set valid_groups [dict create]
  foreach inst [$block getInsts] {
    if {![string match u_clock/* [$inst getName]] && [$inst getName] ne "u_ingress/ing_ready_reg"} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    set net_name [[$clock_pin getNet] getName]
    if {$net_name ni $free_nets} {
      continue
    }
    if {![dict exists $valid_groups $net_name] || $clock_pin ni [dict get $valid_groups $net_name]} {
      dict lappend valid_groups $net_name $clock_pin
    }
  }
  dict for {net_name clock_pins} $valid_groups {
    set names [lmap clock_pin $clock_pins {[$clock_pin getInst] getName}]
    set early [expr {[tcl::mathop::+ {*}[lmap name $names {pin_arrival $name/CLK}]] / [llength $names]}]
    set late $early
    set x 0
    set y 0
    foreach clock_pin $clock_pins {
      lassign [[$clock_pin getInst] getLocation] cell_x cell_y
      incr x $cell_x
      incr y $cell_y
    }
    set x [expr {$x / [llength $clock_pins]}]
    set y [expr {$y / [llength $clock_pins]}]
    set feed [$block findNet $net_name]
    for {set count 0} {$count < 4 && $late < $gated + $free_offset - 7.0} {incr count} {
      set name [string map {/ _} $net_name]_valid_delay_$count
      set buffer [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block ${name}_clk]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $net
      foreach clock_pin $clock_pins {
        $clock_pin disconnect
        $clock_pin connect $net
      }
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set feed $net
      estimate_parasitics -placement
      set late [expr {[tcl::mathop::+ {*}[lmap name $names {pin_arrival $name/CLK}]] / [llength $names]}]
    }
    puts [format "ing_valid registers on %s: %d delay buffers, from %.1f to %.1f ps against %.1f ps" \
      $net_name $count $early $late [expr {$gated + $free_offset}]]
  }

  detailed_placement
  estimate_parasitics -placement
  puts [format "Free registers %.1f ps, gated registers %.1f ps (late arrivals)" \
    [mean_register_arrival $free_net] [mean_register_arrival [[$gate findITerm GCLK] getNet]]]
}

# Level every group of the top's registers, a synthesis gate's or a region's direct ones,
# to the one tree target behind the pair gates. The delay goes in front of the group's
# gate or buffer, near the root, where it also gives a gate's enable path its time back.
if {[info exists clock_trunk]} {
  set groups $group_buffers
  set pending $region_nets
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || $inst in $group_buffers} {
        continue
      } elseif {[string match BUF* [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* [[$inst getMaster] getName]]} {
        lappend groups $inst
      }
    }
  }
  set master [[ord::get_db] findMaster $clock_buffer]
  set step 15.0
  set added 0
  for {set round 1} {$round <= 3} {incr round} {
    estimate_parasitics -placement
    set outputs [lmap gate $pair_gates {pin_arrival [$gate getName]/GCLK}]
    set target [expr {[tcl::mathop::+ {*}$outputs] / [llength $outputs] + $tree_target}]
    set changes 0
    set lowest inf
    set highest 0
    foreach group $groups {
      set output [expr {[string match ICG* [[$group getMaster] getName]] ? "GCLK" : "Y"}]
      set input [expr {$output eq "GCLK" ? "CLK" : "A"}]
      set arrival [mean_register_arrival [[$group findITerm $output] getNet] 1]
      if {$arrival eq ""} {
        continue
      }
      set lowest [expr {min($lowest, $arrival)}]
      set highest [expr {max($highest, $arrival)}]
      set count [expr {int(floor(($target - $arrival) / $step + 0.5))}]
      set iterm [$group findITerm $input]
      lassign [$group getLocation] x y
      for {set index 0} {$index < $count} {incr index} {
        set name [format "clock_level_%d" [incr added]]
        set buffer [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block ${name}_clk]
        $net setSigType CLOCK
        [$buffer findITerm A] connect [$iterm getNet]
        [$buffer findITerm Y] connect $net
        $iterm disconnect
        $iterm connect $net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr changes
      }
    }
    puts [format "Level round %d: target %.1f ps, groups %d from %.1f to %.1f ps, %d delay buffers added" \
      $round $target [llength $groups] $lowest $highest $changes]
    if {$changes == 0} {
      break
    }
  }
  detailed_placement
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
