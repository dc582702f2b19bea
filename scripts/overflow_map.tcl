# Global route overflow map

source flow/platform.tcl
source flow/util.tcl
source flow/$::env(LEVEL).tcl
set build_dir $::env(BUILD_DIR)
read_views slow
read_db $build_dir/10_global_route.odb
set block [ord::get_db_block]
set die [$block getDieArea]

# Size the picture, one pixel a tile of 2 um
set tile 2.0
set columns [expr {int(ceil([microns [$die xMax]] / $tile))}]
set rows [expr {int(ceil([microns [$die yMax]] / $tile))}]
set scale 3
puts "Overflow map of $columns x $rows tiles of $tile um"

# Sum the overflow of each marker into its tile
set report $build_dir/reports/congestion.rpt
if {![file readable $report]} {
  error "no congestion report at $report"
}
set handle [open $report]
set text [read $handle]
close $handle
set total 0
foreach {match overflow x0 y0} [regexp -all -inline \
    {overflow:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\)} $text] {
  set key [expr {int($x0 / $tile)}],[expr {int($y0 / $tile)}]
  dict incr heat $key $overflow
  incr total $overflow
}
puts "Overflow $total in [dict size $heat] tiles"

# Mark the macros' and partitions' tiles
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set shade [expr {[[$inst getMaster] getName] eq $partition_master ? 70 : 110}]
  for {set i [expr {int([microns [$box xMin]] / $tile)}]} {$i < int([microns [$box xMax]] / $tile)} {incr i} {
    for {set j [expr {int([microns [$box yMin]] / $tile)}]} {$j < int([microns [$box yMax]] / $tile)} {incr j} {
      set block_shade($i,$j) $shade
    }
  }
}

# Write the tiles as a plain pixmap, overflow from yellow to red at 40 a tile
set picture $build_dir/overflow_map.png
if {[info exists ::env(MAP_PICTURE)]} {
  set picture $::env(MAP_PICTURE)
}
set pixmap [file rootname $picture].ppm
set handle [open $pixmap w]
puts $handle "P3\n[expr {$columns * $scale}] [expr {$rows * $scale}]\n255"
for {set j [expr {$rows - 1}]} {$j >= 0} {incr j -1} {
  set line {}
  for {set i 0} {$i < $columns} {incr i} {
    if {[dict exists $heat $i,$j]} {
      set level [expr {min(1.0, [dict get $heat $i,$j] / 40.0)}]
      set pixel [list 255 [expr {int(230 * (1.0 - $level))}] 0]
    } elseif {[info exists block_shade($i,$j)]} {
      set pixel [lrepeat 3 $block_shade($i,$j)]
    } else {
      set pixel {30 30 30}
    }
    lappend line {*}[concat {*}[lrepeat $scale $pixel]]
  }
  for {set k 0} {$k < $scale} {incr k} {
    puts $handle $line
  }
}
close $handle
exec convert $pixmap $picture
file delete $pixmap
puts "Wrote $picture"
