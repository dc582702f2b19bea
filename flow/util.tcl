# Shared procedures

proc read_views {corner} {
  global tech_lef cell_lefs sram_lefs sram_libs extra_lefs extra_libs
  # The kit's Liberty files carry timing groups on output pins, which are ignored
  suppress_message STA 1212
  suppress_message ODB 227
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $sram_lefs $extra_lefs] {
    read_lef $lef
  }
  foreach lib [concat [cell_libs $corner] $sram_libs [string map [list CORNER $corner] $extra_libs]] {
    read_liberty $lib
  }
}

# Load the slow and the fast corner, so that repair sees setup at SS and hold at FF
proc read_views_slow_fast {} {
  global tech_lef cell_lefs sram_lefs sram_libs extra_lefs extra_libs
  suppress_message STA 1212
  suppress_message ODB 227
  define_corners slow fast
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $sram_lefs $extra_lefs] {
    read_lef $lef
  }
  foreach corner {slow fast} {
    foreach lib [concat [cell_libs $corner] $sram_libs [string map [list CORNER $corner] $extra_libs]] {
      read_liberty -corner $corner $lib
    }
  }
}

proc open_stage {name} {
  global top
  read_views slow
  read_db $::env(BUILD_DIR)/$name.odb
}

proc save_stage {name} {
  write_db $::env(BUILD_DIR)/$name.odb
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap {value grid} {
  return [expr {round(floor($value / $grid + 0.5)) * $grid}]
}

proc master_area {inst} {
  set master [$inst getMaster]
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Instance names of a kept module, read from the netlist
proc module_instances {netlist module_pattern} {
  set handle [open $netlist]
  set text [read $handle]
  close $handle
  set names {}
  foreach {match module name} [regexp -all -inline {\n\s*(\S+)\s+(\S+)\s*\(\s*\n?\s*\.} $text] {
    set bare [lindex [split $module "\$"] 0]
    if {[string match $module_pattern [string trimleft $bare "\\"]]} {
      lappend names [string trimleft $name "\\"]
    }
  }
  return $names
}

# Ports matching a list of globs, in bus order
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# Spread pins evenly over a stretch of one edge, on M4 or M5 tracks
proc place_pin_row {names edge start end layer} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set pitch 0.048
  set offset 0.012
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set step [expr {($end - $start) / $count}]
  if {$step < 2 * $pitch} {
    error "$count pins do not fit between $start and $end um on the $edge edge"
  }
  set index 0
  foreach name $names {
    set along [expr {$start + ($index + 0.5) * $step}]
    set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
    switch $edge {
      north { set location [list $along [microns [$die yMax]]] }
      south { set location [list $along [microns [$die yMin]]] }
      west { set location [list [microns [$die xMin]] $along] }
      east { set location [list [microns [$die xMax]] $along] }
    }
    set size [expr {$edge in {north south} ? {0.024 0.096} : {0.096 0.024}}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}
