# Top floorplan

source flow/platform.tcl
source flow/util.tcl
source flow/bitonto_rrb.tcl
set_thread_count 8

# Read the netlist with the partition abstract
read_views slow
read_verilog $::env(BUILD_DIR)/synth.v
link_design $top
set block [ord::get_db_block]
set db [ord::get_db]

# Derive the outline from the partition and bank sizes
set partition [$db findMaster $partition_master]
set partition_width [microns [$partition getWidth]]
set partition_height [microns [$partition getHeight]]
set bank [$db findMaster fakeram7_256x256]
set bank_width [microns [$bank getWidth]]
set bank_height [microns [$bank getHeight]]
set column_pitch [expr {$partition_width + $partition_channel}]
set die_width [expr {4 * $partition_width + 3 * $partition_channel + 2 * $side_margin}]
set die_height [expr {$partition_gap_south + $partition_height + $band_height + $bank_height + $core_margin}]
set die_height [expr {ceil($die_height / 0.54) * 0.54}]
puts [format "Die %.3f x %.3f um, column pitch %.3f um" $die_width $die_height $column_pitch]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# Collect partitions and bank macros by master, ordered by name
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}
set partitions [instances_of $partition_master]
set banks [instances_of fakeram7_256x256]
if {[llength $partitions] != 4 || [llength $banks] != 8} {
  error "expected 4 partitions and 8 banks, found [llength $partitions] and [llength $banks]"
}

# Place the partitions in a row along the south edge
set column_centres {}
foreach name $partitions index {0 1 2 3} {
  set x [expr {$side_margin + $index * $column_pitch}]
  place_macro -macro_name $name -location [list $x $partition_gap_south] -orientation R0
  lappend column_centres [expr {$x + $partition_width / 2}]
}

# Check the pair channel against the largest pair's standard cells
set pair_area 0.0
foreach pair {0 1 2 3} {
  set area 0.0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match "u_pair$pair/*" $name] && ![string match "u_pair$pair/u_return/*" $name]
        && ![[$inst getMaster] isBlock]} {
      set area [expr {$area + [master_area $inst]}]
    }
  }
  set pair_area [expr {max($pair_area, $area)}]
}
set channel_density [expr {$pair_area / (($pair_channel - 2 * $macro_halo) * $bank_height)}]
set pair_gap [expr {$column_pitch - 2 * $bank_width - $pair_channel}]
puts [format "Pair cells %.0f um2, channel %.3f um at density %.2f, gap between pairs %.3f um" \
  $pair_area $pair_channel $channel_density $pair_gap]
if {$channel_density > $pair_channel_density + 0.02} {
  error "the pair channel of $pair_channel um is too narrow for $pair_area um2 of cells"
}
if {$pair_gap < 2 * $macro_halo} {
  error "pair channels of $pair_channel um leave no room between the pairs"
}

# Place each bank pair along the north edge over its column, pins toward the pair's channel
set core_top [expr {$die_height - $core_margin}]
set bank_y [expr {floor(($core_top - $bank_height) / 0.432) * 0.432}]
foreach {west east} $banks centre $column_centres {
  set west_x [snap [expr {$centre - $pair_channel / 2 - $bank_width}] 0.432]
  set east_x [snap [expr {$centre + $pair_channel / 2}] 0.432]
  place_macro -macro_name $west -location [list $west_x $bank_y] -orientation MY
  place_macro -macro_name $east -location [list $east_x $bank_y] -orientation R0
}
set band [expr {$bank_y - $partition_gap_south - $partition_height}]
puts [format "Band between banks and partitions %.2f um" $band]

# Give every load of a constant its own tie cell. Logic mapping leaves one tie cell with a
# buffer for each constant output of a module, and at the top such a buffer drove the constant
# CSR address bits of all four partitions across the die (1.48 ns of slew in run T30).
set tie_buffers 0
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set tie_net [[lindex [$inst getITerms] 0] getNet]
  foreach iterm [$tie_net getITerms] {
    set buffer [$iterm getInst]
    if {![string match BUF* [[$buffer getMaster] getName]] || [[$iterm getMTerm] getName] ne "A"} {
      continue
    }
    set buffer_net [[$buffer findITerm Y] getNet]
    if {[llength [$buffer_net getBTerms]] > 0} {
      continue
    }
    foreach load [$buffer_net getITerms] {
      if {[$load getInst] ne $buffer} {
        $load disconnect
        $load connect $tie_net
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $buffer_net
    incr tie_buffers
  }
}
puts "Tie buffers removed: $tie_buffers"
foreach {cell port} [list $tie_lo_cell L $tie_hi_cell H] {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 1.0 $library/$cell/$port
}

# Leave the new tie cells to global placement, since those beside a partition pin lie over the
# partition, where no rail reaches them
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus NONE
  }
}

# Cut rows under the partitions, the banks and their halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Block placement over every macro and its halo, so that global placement leaves no cell
# there for legalization to move
set core [$block getCoreArea]
foreach name [concat $partitions $banks] {
  set box [[$block findInst $name] getBBox]
  create_blockage -region [list \
    [expr {max([microns [$box xMin]] - $macro_halo, [microns [$core xMin]])}] \
    [expr {max([microns [$box yMin]] - $macro_halo, [microns [$core yMin]])}] \
    [expr {min([microns [$box xMax]] + $macro_halo, [microns [$core xMax]])}] \
    [expr {min([microns [$box yMax]] + $macro_halo, [microns [$core yMax]])}]]
}

# Place pins, column interfaces above and below their column
set die [$block getDieArea]
foreach index {0 1 2 3} centre $column_centres {
  set column_start [expr {$centre - $column_pitch / 2}]
  foreach edge {north south} groups [list $column_north_pins $column_south_pins] {
    set lists {}
    set total 0
    foreach patterns $groups {
      set names [ports_matching [string map [list N $index] $patterns]]
      lappend lists $names
      incr total [llength $names]
    }
    set start $column_start
    set width $column_pitch

    # Leave 4 um on each side of the die's middle to the clock pins
    if {$edge eq "north" && $index == 1} {
      set width [expr {$width - 4.0}]
    }
    if {$edge eq "north" && $index == 2} {
      set start [expr {$start + 4.0}]
      set width [expr {$width - 4.0}]
    }
    foreach names $lists {
      set span [expr {$width * [llength $names] / $total}]
      place_pin_row $names $edge $start [expr {$start + $span}] $pin_layer_vertical
      set start [expr {$start + $span}]
    }
  }
}

# Clock, divider phase and core reset at the north centre
set middle [expr {$die_width / 2}]
place_pin_row [ports_matching $centre_north_pins] north [expr {$middle - 2.0}] [expr {$middle + 2.0}] $pin_layer_vertical

# Register and scan pins on the west edge, beside the band
set lists {}
set total 0
foreach patterns $west_pins {
  set names [ports_matching $patterns]
  lappend lists $names
  incr total [llength $names]
}
set start [expr {$partition_gap_south + $partition_height}]
set usable [expr {$band - 2.0}]
foreach names $lists {
  set span [expr {$usable * [llength $names] / $total}]
  place_pin_row $names west $start [expr {$start + $span}] $pin_layer_horizontal
  set start [expr {$start + $span}]
}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] belongs to no pin group"
  }
}

save_stage 2_floorplan
