# Bank pair cells into their channels, column cells into the band

# Global placement pulls the outer pairs' cells toward the die centre, where the four write
# broadcasts meet, and fences around the channels made it diverge. Move each pair's cells
# into the channel between its two banks instead, and each column's read return stage and
# pool registers into the band below its pair, so that the crossbar buses cross each
# column boundary once. Cells are spread by their rank in x and y, so that an area fills
# evenly and the cells keep their order from global placement. The detailed placer then
# legalizes them.
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core [$block getCoreArea]
set halo [dbu $macro_halo]

proc spread_cells {label cells x0 y0 x1 y1} {
  global site_width row_height core
  set count [llength $cells]
  set area 0.0
  foreach inst $cells {
    set area [expr {$area + [master_area $inst]}]
  }
  puts [format "%s: %d cells, %.0f um2 into %.1f x %.1f um (%.0f%%)" \
    $label $count $area [microns [expr {$x1 - $x0}]] [microns [expr {$y1 - $y0}]] \
    [expr {100.0 * $area / ([microns [expr {$x1 - $x0}]] * [microns [expr {$y1 - $y0}]])}]]

  set by_x [lsort -integer -index 1 [lmap inst $cells {list $inst [lindex [$inst getLocation] 0]}]]
  set by_y [lsort -integer -index 1 [lmap inst $cells {list $inst [lindex [$inst getLocation] 1]}]]
  set rank 0
  foreach item $by_x {
    set x_rank([lindex $item 0]) $rank
    incr rank
  }
  set rank 0
  foreach item $by_y {
    set y_rank([lindex $item 0]) $rank
    incr rank
  }
  foreach inst $cells {
    set width [[$inst getMaster] getWidth]
    set x [expr {$x0 + int(($x1 - $x0 - $width) * ($x_rank($inst) + 0.5) / $count)}]
    set y [expr {$y0 + int(($y1 - $y0 - $row_height) * ($y_rank($inst) + 0.5) / $count)}]
    set x [expr {$x - $x % $site_width}]
    set y [expr {$y - ($y - [$core yMin]) % $row_height}]
    $inst setLocation $x $y
  }
}

foreach pair {0 1 2 3} {

  # Find the channel between the pair's banks
  set banks {}
  foreach inst [$block getInsts] {
    if {[string match "u_pair$pair/*" [$inst getName]] && [[$inst getMaster] isBlock]} {
      lappend banks [$inst getBBox]
    }
  }
  if {[llength $banks] != 2} {
    error "expected two banks in pair $pair, found [llength $banks]"
  }
  lassign [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $banks] west east
  set bank_bottom [expr {min([$west yMin], [$east yMin])}]

  # Find the partition of the same column
  set partition [$block findInst u_port$pair]
  if {$partition eq "NULL"} {
    error "no partition u_port$pair below pair $pair"
  }
  set below [$partition getBBox]

  # Sort the pair's and the column's standard cells
  set channel_cells {}
  set band_cells {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {[string match "u_pair$pair/u_return/*" $name] || [string match "u_pool_bus/u_column$pair/*" $name]} {
      lappend band_cells $inst
    } elseif {[string match "u_pair$pair/*" $name]} {
      lappend channel_cells $inst
    }
  }
  if {[llength $channel_cells] == 0 || [llength $band_cells] == 0} {
    error "pair $pair has [llength $channel_cells] channel cells and [llength $band_cells] band cells"
  }

  spread_cells "Pair $pair channel" $channel_cells \
    [expr {[$west xMax] + $halo}] $bank_bottom [expr {[$east xMin] - $halo}] [$core yMax]
  spread_cells "Column $pair band" $band_cells \
    [$below xMin] [expr {[$below yMax] + $halo}] [$below xMax] [expr {$bank_bottom - $halo}]
}

# Buffer each broadcast at the foot of every channel that it reaches, so that its tree runs
# along the band and up the channels rather than from channel to channel over the banks,
# where M6 is the only horizontal layer (run T5)
set foot_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set foot_height [dbu 12.0]
set feet {}
foreach pair {0 1 2 3} {
  set banks {}
  foreach inst [$block getInsts] {
    if {[string match "u_pair$pair/*" [$inst getName]] && [[$inst getMaster] isBlock]} {
      lappend banks [$inst getBBox]
    }
  }
  lassign [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $banks] west east
  set bottom [expr {min([$west yMin], [$east yMin]) - $halo}]
  dict set feet $pair [list [expr {[$west xMax] + $halo}] [expr {$bottom - $foot_height}] \
    [expr {[$east xMin] - $halo}] $bottom]
  set foot_count($pair) 0
}

set broadcast_nets 0
set foot_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set sinks {}
  set clock 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      set clock 1
    }
    set name [[$iterm getInst] getName]
    if {[$iterm isInputSignal] && [regexp {^u_pair([0-3])/} $name -> pair]
        && ![string match "u_pair*/u_return/*" $name]} {
      dict lappend sinks $pair $iterm
    }
  }
  if {$clock || [dict size $sinks] < 2} {
    continue
  }
  incr broadcast_nets
  dict for {pair iterms} $sinks {
    set index $foot_count($pair)
    incr foot_count($pair)
    set buffer [odb::dbInst_create $block $foot_master "foot${pair}_$index"]
    set branch [odb::dbNet_create $block "foot${pair}_${index}_net"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $branch
    }
    lassign [dict get $feet $pair] x0 y0 x1 y1
    set columns [expr {max(1, ($x1 - $x0) / (4 * $site_width))}]
    set x [expr {$x0 + ($index % $columns) * 4 * $site_width}]
    set y [expr {$y0 + (($index / $columns) % max(1, ($y1 - $y0) / $row_height)) * $row_height}]
    set y [expr {$y - ($y - [$core yMin]) % $row_height}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr foot_buffers
  }
}
puts "Broadcast nets buffered at the channel feet: $broadcast_nets, with $foot_buffers buffers"
if {$broadcast_nets == 0} {
  error "no broadcast net reaches two pair channels"
}
