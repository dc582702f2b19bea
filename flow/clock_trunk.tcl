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
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc centre_of {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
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
lassign [centre_of $pin_box] root_x root_y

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

# Place the band's trunk level at the band's centre line
set partition_top [[[lindex $partitions 0] getBBox] yMax]
set bank_bottom [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne $partition_master} {
    set bank_bottom [expr {min($bank_bottom, [[$inst getBBox] yMin])}]
  }
}
set band_y [expr {($partition_top + $bank_bottom) / 2}]
puts [format "Trunk: pin at %.1f um, band centre line at %.1f um" [microns $root_x] [microns $band_y]]

# Place the root mux at the pin, in the gap between the centre banks, with its select inverter
set root_y [expr {[$core yMax] - $row_height}]
place_near $root_mux $root_x $root_y
foreach iterm [[[$root_mux findITerm B2] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    place_near [$iterm getInst] $root_x [expr {$root_y - $row_height}]
  }
}

# Place each pair gate at the foot of its channel
foreach pair {0 1 2 3} {
  set banks {}
  foreach inst [$block getInsts] {
    if {[string match "u_pair$pair/*" [$inst getName]] && [[$inst getMaster] isBlock]} {
      lappend banks [$inst getBBox]
    }
  }
  set west [lindex [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $banks] 0]
  set east [lindex [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $banks] 1]
  set gate_x($pair) [expr {([$west xMax] + [$east xMin]) / 2}]
  set gate_y($pair) [expr {$bank_bottom + 2 * $row_height}]
  place_near $pair_gate($pair) $gate_x($pair) $gate_y($pair)
}

# Find each partition's clock pin
foreach inst $partitions index {0 1 2 3} {
  set clock_pin($index) [$inst findITerm core_clk]
  lassign [$clock_pin($index) getAvgXY] found pin_x($index) pin_y($index)
}

# Put each column's tap where its pair gate and its partition pin are equally far
foreach index {0 1 2 3} {
  set distance [expr {abs($gate_x($index) - $pin_x($index)) + abs($gate_y($index) - $pin_y($index))}]
  set rise [expr {min($distance / 2, $gate_y($index) - $pin_y($index))}]
  set tap_y($index) [expr {$pin_y($index) + $rise}]
  set run [expr {$distance / 2 - $rise}]
  set tap_x($index) [expr {$pin_x($index) + ($gate_x($index) > $pin_x($index) ? $run : -$run)}]
  puts [format "Tap %d at (%.1f, %.1f) um, %.1f um to its pair gate and its partition pin" \
    $index [microns $tap_x($index)] [microns $tap_y($index)] [microns [expr {$distance / 2}]]]
}

# Build the trunk: a root buffer at the mux drives down the centre gap to the band, and an
# H-tree there gives one buffer per half and one tap per column
set centre_x [expr {($tap_x(1) + $tap_x(2)) / 2}]
set drop_net [trunk_buffer clock_trunk_root $root_net $root_x [expr {$root_y - 2 * $row_height}]]
set trunk_net [trunk_buffer clock_trunk_band $drop_net $centre_x $band_y]
set west_net [trunk_buffer clock_trunk_west $trunk_net [expr {($tap_x(0) + $tap_x(1)) / 2}] $band_y]
set east_net [trunk_buffer clock_trunk_east $trunk_net [expr {($tap_x(2) + $tap_x(3)) / 2}] $band_y]
foreach index {0 1 2 3} half {west west east east} {
  set tap_net($index) [trunk_buffer clock_tap$index [set ${half}_net] $tap_x($index) $tap_y($index)]
  move_sink $clock_pin($index) $tap_net($index)
  move_sink [$pair_gate($index) findITerm CLK] $tap_net($index)
}

# Feed the cfg_clk gate from the west tap, like a pair gate
move_sink [$cfg_gate findITerm CLK] $tap_net(0)

# Give each column a local tree for the top's other registers, nearest by x
foreach index {0 1 2 3} {
  set local_net($index) [trunk_buffer clock_local$index $tap_net($index) $tap_x($index) $tap_y($index)]
}
set moved 0
foreach iterm [$root_net getITerms] {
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

# List the nets that get a tree: the local nets and every gated net below them
set tree_nets {}
foreach index {0 1 2 3} {
  lappend tree_nets [$local_net($index) getName]
}
set pending [concat [list [[$cfg_gate findITerm GCLK] getNet]] \
  [lmap gate $pair_gates {[$gate findITerm GCLK] getNet}] \
  [lmap index {0 1 2 3} {set local_net($index)}]]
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
