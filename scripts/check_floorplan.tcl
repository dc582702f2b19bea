# Floorplan and scan check

source flow/platform.tcl
source flow/util.tcl
set level $::env(LEVEL)
source flow/$level.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
puts "Checking $::env(CHECK_DB) against the $level settings"

set failures 0
proc verdict {name passed detail} {
  global failures
  puts [format "%-4s %-34s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr failures
  }
}

proc box_um {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 - 1e-6 && $bx0 < $ax1 - 1e-6 && $ay0 < $by1 - 1e-6 && $by0 < $ay1 - 1e-6}]
}

set die [box_um [$block getDieArea]]
set core [box_um [$block getCoreArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
lassign $core core_x0 core_y0 core_x1 core_y1
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]

# Sort instances into macros and cells
set macros {}
set cells {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [master_area $inst]}]
  } else {
    lappend cells $inst
    set cell_area [expr {$cell_area + [master_area $inst]}]
  }
}

# Check utilization
set used [expr {($cell_area + $macro_area) / $core_area}]
verdict utilization [expr {$used <= $utilization_limit}] \
  [format "%.3f of the core (cells %.0f um2, macros %.0f um2, limit %.2f)" $used $cell_area $macro_area $utilization_limit]

# Check macros are legal
set grid [expr {[$tech getManufacturingGrid] > 0 ? [$tech getManufacturingGrid] : 1}]
set bad {}
foreach inst $macros {
  set box [box_um [$inst getBBox]]
  lassign $box x0 y0 x1 y1
  lassign [$inst getLocation] x y
  if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1 || $x % $grid || $y % $grid
      || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend bad [$inst getName]
  }
  foreach other $macros {
    if {$other ne $inst && [overlaps $box [box_um [$other getBBox]]]} {
      lappend bad [$inst getName]
    }
  }
}
verdict "macros legal and fixed" [expr {[llength $bad] == 0}] "[llength $macros] macros [lsort -unique $bad]"

# Check no cell or row enters a macro's halo
set intruders {}
foreach inst $macros {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set keepout [list [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] \
    [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}]]
  foreach cell $cells {
    if {[$cell getPlacementStatus] ne "NONE" && [overlaps $keepout [box_um [$cell getBBox]]]} {
      lappend intruders [$cell getName]
    }
  }
  foreach row [$block getRows] {
    if {[overlaps $keepout [box_um [$row getBBox]]]} {
      lappend intruders [$row getName]
    }
  }
}
verdict "macro halos clear" [expr {[llength $intruders] == 0}] \
  "[format %.1f $macro_halo] um around each macro, [llength $intruders] intruders [lrange $intruders 0 4]"

# Check every pin lies on its edge and layer
proc pin_side {bterm} {
  global die_x0 die_y0 die_x1 die_y1
  set bpin [lindex [$bterm getBPins] 0]
  if {$bpin eq ""} {
    return none
  }
  lassign [box_um [$bpin getBBox]] x0 y0 x1 y1
  if {abs($y1 - $die_y1) < 0.01} { return north }
  if {abs($y0 - $die_y0) < 0.01} { return south }
  if {abs($x0 - $die_x0) < 0.01} { return west }
  if {abs($x1 - $die_x1) < 0.01} { return east }
  return inside
}

proc pin_layer {bterm} {
  set bpin [lindex [$bterm getBPins] 0]
  return [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
}

set misplaced {}
set checked 0
foreach {edge patterns} $pin_sides {
  foreach name [ports_matching $patterns] {
    set bterm [$block findBTerm $name]
    incr checked
    if {[pin_side $bterm] ne $edge} {
      lappend misplaced "$name:[pin_side $bterm]"
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set found 0
  foreach {edge patterns} $pin_sides {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        set found 1
      }
    }
  }
  if {!$found} {
    lappend misplaced "[$bterm getName]:unassigned"
  }
}
verdict "pin sides" [expr {[llength $misplaced] == 0}] "$checked pins, [llength $misplaced] off their edge [lrange $misplaced 0 4]"

# Check signal pins and supply pins use the allowed layers
set max_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
set wrong {}
foreach bterm [$block getBTerms] {
  set layer [pin_layer $bterm]
  set type [[$bterm getNet] getSigType]
  if {$type in {POWER GROUND}} {
    if {$layer ne $supply_pin_layer} {
      lappend wrong "[$bterm getName]:$layer"
    }
  } elseif {[[$tech findLayer $layer] getRoutingLevel] > $max_level} {
    lappend wrong "[$bterm getName]:$layer"
  }
}
verdict "pin layers" [expr {[llength $wrong] == 0}] \
  "signals up to $max_routing_layer, supplies on $supply_pin_layer, [llength $wrong] wrong [lrange $wrong 0 4]"

# Check every supply pin is tied
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend floating [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
verdict "supply pins connected" [expr {[llength $floating] == 0}] "[llength $floating] floating [lrange $floating 0 4]"

# Check the scan swap left no plain flop with a scan twin
set plain {}
set scan 0
set unscanned {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF[HL]QNx[0-9])_} $master -> function] && [info exists scan_twin($function)]} {
    lappend plain [$inst getName]
  } elseif {[string match SDF* $master]} {
    incr scan
  } elseif {[lsearch -glob $unscanned_flops [lindex [split $master _] 0]] >= 0} {
    lappend unscanned [$inst getName]
  }
}
verdict "scan swap" [expr {[llength $plain] == 0 && $scan > 0}] \
  "$scan scan flops, [llength $plain] plain flops left [lrange $plain 0 4]"
verdict "flops off the chains" [expr {[llength $unscanned] <= $unscanned_limit}] \
  "[llength $unscanned] asynchronous reset flops, at most $unscanned_limit"


proc sort_by_x {insts} {
  return [lsort -real -index 0 [lmap inst $insts {list [microns [[$inst getBBox] xMin]] $inst}]]
}

proc macros_of {master_name} {
  global macros
  return [lmap entry [sort_by_x [lmap inst $macros {expr {[[$inst getMaster] getName] eq $master_name ? $inst : [continue]}}]] {lindex $entry 1}]
}

if {$level eq "rrb_port"} {
  # Check the descriptor macros face each other across the channel
  set descriptors [macros_of fakeram7_256x32]
  set detail "[llength $descriptors] descriptor macros"
  set passed [expr {[llength $descriptors] == 2}]
  if {$passed} {
    lassign $descriptors west east
    set gap [expr {[microns [[$east getBBox] xMin]] - [microns [[$west getBBox] xMax]]}]
    set middle [expr {([microns [[$west getBBox] xMin]] + [microns [[$east getBBox] xMax]]) / 2}]
    set passed [expr {[$west getOrient] eq "MY" && [$east getOrient] eq "R0"
      && abs($gap - $descriptor_channel) < 1.0 && abs($middle - ($core_x0 + $core_x1) / 2) < 2.0}]
    append detail [format ", orientations %s %s, channel %.1f um, centre off by %.1f um" \
      [$west getOrient] [$east getOrient] $gap [expr {$middle - ($core_x0 + $core_x1) / 2}]]
  }
  verdict "descriptor macros" $passed $detail

  # Check the receive domain stays in the south-west corner
  set region [$block findRegion rx_domain]
  set outside 0
  set members 0
  if {$region ne "NULL"} {
    set box [box_um [lindex [$region getBoundaries] 0]]
    lassign $box x0 y0 x1 y1
    # Count the receive group only, since the ingress ready register has a region of its own
    set group [$block findGroup rx_domain]
    if {$group ne "NULL"} {
      foreach inst [$group getInsts] {
        incr members
        lassign [box_um [$inst getBBox]] cx0 cy0 cx1 cy1
        if {$cx0 < $x0 - 0.5 || $cy0 < $y0 - 0.5 || $cx1 > $x1 + 0.5 || $cy1 > $y1 + 0.5} {
          incr outside
        }
      }
    }
  }
  verdict "receive domain south-west" [expr {$members > 0 && $outside == 0 && $x0 - $core_x0 < 1 && $y0 - $core_y0 < 1}] \
    "$members cells, $outside outside the region"
}

if {$level eq "bitonto_rrb"} {
  # Check the partitions stand in a row along the south with narrow channels
  set partitions [lmap entry [sort_by_x [lmap inst $macros {expr {[[$inst getMaster] getName] eq $partition_master ? $inst : [continue]}}]] {lindex $entry 1}]
  set channels {}
  set rows {}
  set orients {}
  foreach inst $partitions {
    lappend rows [format %.3f [microns [[$inst getBBox] yMin]]]
    lappend orients [$inst getOrient]
  }
  for {set i 1} {$i < [llength $partitions]} {incr i} {
    lappend channels [format %.2f [expr {[microns [[[lindex $partitions $i] getBBox] xMin]] - [microns [[[lindex $partitions [expr {$i - 1}]] getBBox] xMax]]}]]
  }
  set widest [tcl::mathfunc::max 0 {*}$channels]
  verdict "partition row" [expr {[llength $partitions] == 4 && [llength [lsort -unique $rows]] == 1
    && $widest <= 12.0 && [lsort -unique $orients] eq "R0" && [lindex $rows 0] - $core_y0 < 12.0}] \
    "[llength $partitions] partitions at y $rows, channels $channels um, orientations [lsort -unique $orients]"

  # Check each bank pair faces its channel and sits over its partition
  set banks [macros_of fakeram7_256x256]
  set detail "[llength $banks] bank macros"
  set passed [expr {[llength $banks] == 8 && [llength $partitions] == 4}]
  if {$passed} {
    foreach {west east} $banks partition $partitions {
      set gap [expr {[microns [[$east getBBox] xMin]] - [microns [[$west getBBox] xMax]]}]
      set pair_middle [expr {([microns [[$west getBBox] xMin]] + [microns [[$east getBBox] xMax]]) / 2}]
      set column_middle [expr {([microns [[$partition getBBox] xMin]] + [microns [[$partition getBBox] xMax]]) / 2}]
      set band [expr {[microns [[$west getBBox] yMin]] - [microns [[$partition getBBox] yMax]]}]
      set top_gap [expr {$core_y1 - [microns [[$west getBBox] yMax]]}]
      if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0" || abs($gap - $pair_channel) > 2.0
          || abs($pair_middle - $column_middle) > 2.0 || abs($band - $band_height) > 6.0 || $top_gap > 2.0} {
        set passed 0
      }
      append detail [format ", %s %s channel %.1f band %.1f" [$west getOrient] [$east getOrient] $gap $band]
    }
  }
  verdict "bank pairs" $passed $detail

  # Check the clock and divider phase pins sit at the north centre
  set far {}
  foreach name {core_clk cfg_sync} {
    set bpin [lindex [[$block findBTerm $name] getBPins] 0]
    lassign [box_um [$bpin getBBox]] x0 y0 x1 y1
    if {abs(($x0 + $x1) / 2 - ($die_x0 + $die_x1) / 2) > 10.0} {
      lappend far $name
    }
  }
  verdict "clock pins at north centre" [expr {[llength $far] == 0}] "off centre: $far"
}

if {$failures > 0} {
  puts "Floorplan check failed: $failures findings"
  exit 1
}
puts "Floorplan check passed"
