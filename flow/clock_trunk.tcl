# Core clock trunk of the top

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set trunk_master [$db findMaster $trunk_buffer]

proc place_near {inst x y} {
  global core row_height site_width
  set x [expr {max([$core xMin], min($x, [$core xMax] - [[$inst getMaster] getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - $row_height))}]
  set x [expr {$x - ($x - [$core xMin]) % $site_width}]
  set y [expr {$y - ($y - [$core yMin]) % $row_height}]
  # Take the orientation of the row, since a fixed cell keeps the one it was given and a
  # flipped pair gate left its supply pins on no rail of their net (run T27, grid check)
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x && [$box xMax] > $x} {
      $inst setOrient [$row getOrient]
      break
    }
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Add a trunk buffer that drives a new net
proc trunk_buffer {name input x y} {
  global block trunk_master
  set inst [odb::dbInst_create $block $trunk_master $name]
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  place_near $inst $x $y
  return $net
}

# Move a clock pin onto a new net
proc move_sink {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# Find the root: the core clock mux behind the core_clk port
set root_mux ""
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
  set root_mux [$iterm getInst]
}
set root_net [[$root_mux findITerm Y] getNet]
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]

# Find the partitions, the pair gates and the configuration clock gate
set partitions {}
set pair_gates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $partition_master} {
    lappend partitions $inst
  } elseif {[string match ICG* [$master getName]] && [[[$inst findITerm CLK] getNet] getName] eq [$root_net getName]} {
    if {[regexp {^u_pair([0-9])/u_gate} [$inst getName] -> pair]} {
      set pair_gate($pair) $inst
      lappend pair_gates $inst
    } elseif {[string match "u_clock_root/u_cfg_gate*" [$inst getName]]} {
      set cfg_gate $inst
    }
  }
}
set partitions [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $partitions]
if {[llength $partitions] != 4 || [llength $pair_gates] != 4 || ![info exists cfg_gate]} {
  error "expected 4 partitions, 4 pair gates and the cfg_clk gate on [$root_net getName]"
}

# Give every gate of the top the partition's strong gate cell, so that the gates
# drive their trees' first wires alike
foreach inst [concat $pair_gates [list $cfg_gate]] {
  $inst swapMaster [$db findMaster $regional_gate_cell]
}

# Place the root mux at the pin, in the gap between the centre banks, with its select inverter
set root_y [expr {[$core yMax] - $row_height}]
place_near $root_mux $root_x $root_y
foreach iterm [[[$root_mux findITerm B2] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    place_near [$iterm getInst] $root_x [expr {$root_y - $row_height}]
  }
}

# Place each pair gate at the foot of its channel, where its tree reaches up into the
# channel and down into the band below the pair
set bank_bottom [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne $partition_master} {
    set bank_bottom [expr {min($bank_bottom, [[$inst getBBox] yMin])}]
  }
}
foreach pair {0 1 2 3} {
  set banks {}
  foreach inst [$block getInsts] {
    if {[string match "u_pair$pair/*" [$inst getName]] && [[$inst getMaster] isBlock]} {
      lappend banks [$inst getBBox]
    }
  }
  set banks [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $banks]
  set gate_x($pair) [expr {([[lindex $banks 0] xMax] + [[lindex $banks 1] xMin]) / 2}]
  set gate_y($pair) [expr {$bank_bottom + 2 * $row_height}]
  place_near $pair_gate($pair) $gate_x($pair) $gate_y($pair)
  $pair_gate($pair) setPlacementStatus FIRM
}

# Put each column's tap halfway between its pair gate and its partition's clock pin,
# so that the two branches have one length. The taps then share one line in the band.
foreach inst $partitions index {0 1 2 3} {
  set clock_pin($index) [$inst findITerm core_clk]
  lassign [$clock_pin($index) getAvgXY] found pin_x pin_y
  set tap_x($index) [expr {($gate_x($index) + $pin_x) / 2}]
  set tap_y($index) [expr {($gate_y($index) + $pin_y) / 2}]
  set branch($index) [expr {(abs($gate_x($index) - $pin_x) + abs($gate_y($index) - $pin_y)) / 2}]
}
set band_y [expr {($tap_y(0) + $tap_y(1) + $tap_y(2) + $tap_y(3)) / 4}]
foreach index {0 1 2 3} {
  puts [format "Tap %d at (%.1f, %.1f) um, %.1f um to its pair gate and its partition pin" \
    $index [microns $tap_x($index)] [microns $band_y] [microns $branch($index)]]
}

# Build the trunk as an H-tree. A root buffer below the mux drives down the centre gap to
# the band's centre buffer, which drives one buffer for each half, and each of those two taps.
set west_x [expr {($tap_x(0) + $tap_x(1)) / 2}]
set east_x [expr {($tap_x(2) + $tap_x(3)) / 2}]
set centre_x [expr {($west_x + $east_x) / 2}]
set root_net [trunk_buffer clock_trunk_root $root_net $root_x [expr {$root_y - 2 * $row_height}]]
set centre_net [trunk_buffer clock_trunk_band $root_net $centre_x $band_y]
set west_net [trunk_buffer clock_trunk_west $centre_net $west_x $band_y]
set east_net [trunk_buffer clock_trunk_east $centre_net $east_x $band_y]
foreach index {0 1 2 3} half {west west east east} {
  set tap_net($index) [trunk_buffer clock_tap$index [set ${half}_net] $tap_x($index) $band_y]
  move_sink $clock_pin($index) $tap_net($index)
  move_sink [$pair_gate($index) findITerm CLK] $tap_net($index)
}
puts [format "Trunk from the pin to each tap %.1f um" [microns [expr {
  abs($root_x - $centre_x) + ($root_y - $band_y) + abs($centre_x - $west_x) + abs($west_x - $tap_x(0))}]]]

# Feed the cfg_clk gate from the west tap, like a pair gate
move_sink [$cfg_gate findITerm CLK] $tap_net(0)

# Give each column a local tree for the top's own registers, nearest by x, from a buffer
# beside its tap that stands in for a gate
foreach index {0 1 2 3} {
  set local_net($index) [trunk_buffer clock_local$index $tap_net($index) $tap_x($index) $band_y]
}
set moved 0
foreach iterm [[[$root_mux findITerm Y] getNet] getITerms] {
  if {[$iterm isOutputSignal] || [$iterm getInst] eq [$block findInst clock_trunk_root]} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  set best 0
  foreach index {1 2 3} {
    if {abs($x - $tap_x($index)) < abs($x - $tap_x($best))} {
      set best $index
    }
  }
  move_sink $iterm $local_net($best)
  incr moved
}
puts "Registers and gates moved to the local trees: $moved"

# Route the trunk at double width and spacing
set trunk_rule [odb::dbTechNonDefaultRule_create $block clock_trunk]
foreach layer [[$db getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    set rule [odb::dbTechLayerRule_create $trunk_rule $layer]
    $rule setWidth [expr {2 * [$layer getWidth]}]
    $rule setSpacing [expr {2 * [$layer getSpacing]}]
  }
}
foreach net [list $root_net $centre_net $west_net $east_net \
    $tap_net(0) $tap_net(1) $tap_net(2) $tap_net(3)] {
  $net setNonDefaultRule $trunk_rule
}

# Put the registers that hang straight on a region's net behind a buffer beside its gate, so
# that they form a group of their own like each synthesis gate's registers
set region_nets [concat [list [[$cfg_gate findITerm GCLK] getNet]] \
  [lmap gate $pair_gates {[$gate findITerm GCLK] getNet}] \
  [lmap index {0 1 2 3} {set local_net($index)}]]
set group_buffers {}
foreach net $region_nets {
  set direct {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal] && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend direct $iterm
    }
  }
  if {[llength $direct] == 0} {
    continue
  }
  set name clock_group_[string map {/ _ . _} [$driver getName]]
  set buffer [odb::dbInst_create $block [$db findMaster $clock_buffer] $name]
  set group_net [odb::dbNet_create $block ${name}_clk]
  $group_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $group_net
  lassign [$driver getLocation] x y
  place_near $buffer $x [expr {$y - $row_height}]
  foreach iterm $direct {
    move_sink $iterm $group_net
  }
  lappend group_buffers $buffer
}
puts "Registers moved behind group buffers: [llength $group_buffers] groups"

# List the nets that get a tree: the region nets, the group nets and every gated net below them
set tree_nets {}
set pending [concat $region_nets [lmap buffer $group_buffers {[$buffer findITerm Y] getNet}]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[$net getName] ni $tree_nets} {
    lappend tree_nets [$net getName]
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend pending [[$inst findITerm GCLK] getNet]
    }
  }
}
puts "Nets given a tree below the trunk: [llength $tree_nets]"
