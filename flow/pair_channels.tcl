# Bank pair cells into their channels

# Global placement pulls the outer pairs' cells toward the die centre, where the four write
# broadcasts meet, and fences around the channels made it diverge. Move each pair's cells
# into the channel between its two banks instead, spread by their rank in x and y so that
# the channel fills evenly and the cells keep their order from global placement. The
# detailed placer then legalizes them.
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core [$block getCoreArea]
set halo [dbu $macro_halo]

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
  set x0 [expr {[$west xMax] + $halo}]
  set x1 [expr {[$east xMin] - $halo}]
  set y0 [expr {min([$west yMin], [$east yMin])}]
  set y1 [$core yMax]

  # Collect the pair's standard cells
  set cells {}
  foreach inst [$block getInsts] {
    if {[string match "u_pair$pair/*" [$inst getName]] && ![[$inst getMaster] isBlock]} {
      lappend cells $inst
    }
  }
  set count [llength $cells]
  set area 0.0
  foreach inst $cells {
    set area [expr {$area + [master_area $inst]}]
  }
  puts [format "Pair %d: %d cells, %.0f um2 into a channel of %.1f x %.1f um (%.0f%%)" \
    $pair $count $area [microns [expr {$x1 - $x0}]] [microns [expr {$y1 - $y0}]] \
    [expr {100.0 * $area / ([microns [expr {$x1 - $x0}]] * [microns [expr {$y1 - $y0}]])}]]

  # Spread them by rank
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
  array unset x_rank
  array unset y_rank
}
