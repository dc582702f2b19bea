# Bank pair and column cells into the band

# Global placement pulls the outer pairs' cells toward the die centre, where the four write
# broadcasts meet, and fences around the channels made it diverge. Move each pair's cells,
# with its banks' write entries and write muxes, into the band below the pair instead, beside
# the column's pool registers. The broadcasts then stay in the band, and only each bank's
# own write data, address and read data climb the channel. Cells are
# spread by their rank in x and y, so that an area fills evenly and the cells keep their
# order from global placement. The detailed placer then legalizes them.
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

# Bit of the line that a return stage cell carries, -1 for the shared select buffers
proc return_bit {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [regexp {(pair_return_data|out_data)\\?\[(\d+)\\?\]$} [$net getName] -> bus index]} {
      return [expr {$index % 256}]
    }
  }
  return -1
}

# Put each return cell at the mean height of the placed cells that drive or load it, and
# spread the cells across the channel by their order in x
proc place_return_stage {label cells x0 y0 x1 y1} {
  global site_width row_height core kept
  set count [llength $cells]
  if {$count == 0} {
    error "$label has no cells"
  }
  foreach inst $cells {
    set member($inst) 1
  }
  set middle [expr {($y0 + $y1) / 2}]
  foreach pass {0 1 2} {
    foreach inst $cells {
      if {[info exists height($inst)]} {
        continue
      }
      set sum 0.0
      set found 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst} {
            continue
          }
          if {[info exists kept($neighbour)]} {
            set sum [expr {$sum + [lindex [$neighbour getLocation] 1]}]
            incr found
          } elseif {$pass > 0 && [info exists member($neighbour)] && [info exists height($neighbour)]} {
            set sum [expr {$sum + $height($neighbour)}]
            incr found
          }
        }
      }
      if {$found > 0} {
        set height($inst) [expr {$sum / $found}]
      } elseif {$pass == 2} {
        set height($inst) $middle
      }
    }
  }
  set by_x [lsort -integer -index 1 [lmap inst $cells {list $inst [lindex [$inst getLocation] 0]}]]
  set rank 0
  set area 0.0
  foreach item $by_x {
    set inst [lindex $item 0]
    set width [[$inst getMaster] getWidth]
    set x [expr {$x0 + int(($x1 - $x0 - $width) * ($rank + 0.5) / $count)}]
    set y [expr {min(max(int($height($inst)), $y0), $y1 - $row_height)}]
    set x [expr {$x - $x % $site_width}]
    set y [expr {$y - ($y - [$core yMin]) % $row_height}]
    $inst setLocation $x $y
    set area [expr {$area + [master_area $inst]}]
    incr rank
  }
  puts [format "%s: %d cells, %.0f um2 into %.1f x %.1f um" \
    $label $count $area [microns [expr {$x1 - $x0}]] [microns [expr {$y1 - $y0}]]]
}

foreach pair {0 1 2 3} {

  # Find the channel between the pair's banks
  set banks {}
  foreach inst [$block getInsts] {
    if {[string match "u_pair$pair/*" [$inst getName]] && [[$inst getMaster] isBlock]} {
      lappend banks $inst
    }
  }
  if {[llength $banks] != 2} {
    error "expected two banks in pair $pair, found [llength $banks]"
  }
  lassign [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $banks] west east
  set bank_bottom [expr {min([[$west getBBox] yMin], [[$east getBBox] yMin])}]
  set channel_middle [expr {([[$west getBBox] xMax] + [[$east getBBox] xMin]) / 2}]

  # Find the partition of the same column
  set partition [$block findInst u_port$pair]
  if {$partition eq "NULL"} {
    error "no partition u_port$pair below pair $pair"
  }
  set below [$partition getBBox]
  set band_bottom [expr {[$below yMax] + $halo}]
  set band_top [expr {$bank_bottom - $halo}]

  # Find each bank's read data registers, their output inverters and their clock gate, which
  # stay beside the macro, so that the read data keeps its path down the channel and the tree
  # a leaf near the macro clock. In the band they broke hold into the column registers (run
  # T7). Without the inverters the registers drove the channel's height themselves, and the
  # placement stage's setup repair ran for over 15 minutes without finishing (run T9).
  set read_cells(west) {}
  set read_cells(east) {}
  foreach side {west east} {
    set macro [set $side]
    foreach iterm [$macro getITerms] {
      if {![string match "rd_out*" [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach sink [[$iterm getNet] getITerms] {
        set register [$sink getInst]
        if {![$sink isInputSignal] || [$register isBlock]} {
          continue
        }
        lappend read_cells($side) $register
        foreach output [$register getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
          }
          foreach load [[$output getNet] getITerms] {
            if {[$load isInputSignal] && [string match INV* [[[$load getInst] getMaster] getName]]} {
              lappend read_cells($side) [$load getInst]
            }
          }
        }
        set clock [[$register findITerm CLK] getNet]
        foreach driver [$clock getITerms] {
          if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
            lappend read_cells($side) [$driver getInst]
          }
        }
      }
    }
    set read_cells($side) [lsort -unique $read_cells($side)]
    foreach inst $read_cells($side) {
      set kept($inst) 1
    }
  }

  # Sort the other standard cells by bank, return stage, the rest of the pair and the column
  # Three bits in four of the read return run from channel to channel over the banks on M6,
  # which the macros leave free, and every fourth bit stays in the band. With every bit in
  # the band, the returns and the broadcasts took 2,080 of its 3,354 free tracks at a column
  # boundary (run T12), while M6 over the banks kept 1,077 free tracks mostly unused. With
  # half the bits over the banks the band still overflowed at the feet of pair 1 (run T13).
  set bank_cells(west) {}
  set bank_cells(east) {}
  set band_cells {}
  set return_cells {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [info exists kept($inst)]} {
      continue
    }
    set name [$inst getName]
    if {[string match "u_pair$pair/u_return/*" $name]} {
      set bit [return_bit $inst]
      if {$bit >= 0 && $bit % 4 == 0} {
        lappend band_cells $inst
      } else {
        lappend return_cells $inst
      }
    } elseif {[regexp "^u_pair$pair/(u_bank\\d+)/" $name -> bank]} {
      set side [expr {[string match "u_pair$pair/$bank/*" [$west getName]] ? "west" : "east"}]
      lappend bank_cells($side) $inst
    } elseif {[string match "u_pair$pair/*" $name] || [string match "u_pool_bus/u_column$pair/*" $name]} {
      lappend band_cells $inst
    }
  }
  if {[llength $bank_cells(west)] == 0 || [llength $bank_cells(east)] == 0 || [llength $band_cells] == 0} {
    error "pair $pair has [llength $bank_cells(west)] and [llength $bank_cells(east)] bank cells\
      and [llength $band_cells] band cells"
  }

  # Spread each bank's read registers over its half of the channel
  spread_cells "Pair $pair west read registers" $read_cells(west) \
    [expr {[[$west getBBox] xMax] + $halo}] $bank_bottom $channel_middle [$core yMax]
  spread_cells "Pair $pair east read registers" $read_cells(east) \
    $channel_middle $bank_bottom [expr {[[$east getBBox] xMin] - $halo}] [$core yMax]

  # Place the channel's return cells level with the read registers that feed them
  place_return_stage "Pair $pair channel return" $return_cells \
    [expr {[[$west getBBox] xMax] + $halo}] $bank_bottom [expr {[[$east getBBox] xMin] - $halo}] [$core yMax]

  # Spread each bank's cells under its own half of the pair, the column's over the whole band
  spread_cells "Pair $pair west bank" $bank_cells(west) \
    [$below xMin] $band_bottom $channel_middle $band_top
  spread_cells "Pair $pair east bank" $bank_cells(east) \
    $channel_middle $band_bottom [$below xMax] $band_top
  spread_cells "Column $pair band" $band_cells \
    [$below xMin] $band_bottom [$below xMax] $band_top
}
