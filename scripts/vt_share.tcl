# Threshold-voltage share of standard cells

set slvt_limit 25.0
set flavours {R L SL}
array set flavour_name {R RVT L LVT SL SLVT}

proc fail {message} {
  puts "VT SHARE FAIL: $message"
  exit 1
}

# Find the input
if {[info exists ::env(VT_SHARE_INPUT)]} {
  set input $::env(VT_SHARE_INPUT)
  set top ""
} else {
  if {$argc < 1 || $argc > 2} {
    puts stderr "usage: tclsh vt_share.tcl NETLIST.v|DATABASE.odb \[TOP\]"
    exit 2
  }
  set input [lindex $argv 0]
  set top [lindex $argv 1]
}

if {![file isfile $input] || ![file readable $input]} {
  fail "cannot read $input"
}

# Hand a database to openroad
# openroad passes no arguments to a script, so the input goes in the environment.
if {[string match *.odb $input] && [info commands read_db] eq ""} {
  if {[auto_execok openroad] eq ""} {
    fail "openroad is needed to read $input"
  }
  set ::env(VT_SHARE_INPUT) $input
  set status [catch {
    exec timeout 600 openroad -no_init -no_splash -threads 2 -exit [info script] >@ stdout 2>@ stderr
  }]
  exit $status
}

# Sort one master into a flavour, a physical-only cell or another master
proc classify {master} {
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
    return other
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    return physical
  }
  return $flavour
}

foreach kind [concat $flavours physical other] {
  set count($kind) 0
}
set other_masters [dict create]

if {[string match *.odb $input]} {

  # Count the instances of a database
  puts "vt_share: reading database $input"
  if {[catch {read_db $input} message]} {
    fail "cannot read $input: $message"
  }
  set block [[ord::get_db] getChip]
  if {$block eq "NULL"} {
    fail "$input holds no design"
  }
  set block [$block getBlock]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    set kind [classify [$master getName]]
    if {$type eq "BLOCK"} {
      set kind other
    } elseif {[string match CORE_SPACER* $type] || [string match CORE_WELLTAP* $type] || [string match ENDCAP* $type]} {
      set kind physical
    }
    incr count($kind)
    if {$kind eq "other"} {
      dict incr other_masters [$master getName]
    }
  }

} else {

  # Read a structural netlist statement by statement
  puts "vt_share: reading netlist $input"
  if {[catch {
    set handle [open $input r]
    set text [read $handle]
    close $handle
  } message]} {
    fail "cannot read $input: $message"
  }

  # Drop comments, attributes and directives
  regsub -all {/\*.*?\*/} $text " " text
  regsub -all {\(\*.*?\*\)} $text " " text
  regsub -all -line {//.*$} $text "" text
  regsub -all -line {^\s*`.*$} $text "" text

  set module ""
  set modules [dict create]
  set line_count 0
  foreach statement [split $text ";"] {
    set statement [string trim $statement]

    # Close modules ahead of the statement
    while {[regexp {^endmodule\M\s*(.*)$} $statement -> statement]} {
      set module ""
    }
    if {$statement eq ""} {
      continue
    }
    incr line_count

    if {[regexp {^module\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)} $statement -> name]} {
      set module $name
      dict set modules $module [dict create]
      continue
    }
    if {$module eq ""} {
      fail "statement outside a module: [string range $statement 0 79]"
    }
    if {[regexp {^(input|output|inout|wire|reg|tri|supply0|supply1|assign|parameter|localparam|defparam)\M} $statement]} {
      continue
    }
    if {[regexp {^(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*(#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)(\s*\[[^\]]*\])?\s*\(.*\)$} $statement -> master]} {
      set masters [dict get $modules $module]
      dict incr masters $master
      dict set modules $module $masters
      continue
    }
    fail "cannot parse in $module: [string range $statement 0 79]"
  }

  if {[dict size $modules] == 0} {
    fail "$input holds no module"
  }

  # Find the top, the one module that no other instantiates
  if {$top eq ""} {
    set roots [dict keys $modules]
    dict for {name masters} $modules {
      foreach master [dict keys $masters] {
        set index [lsearch -exact $roots $master]
        if {$index >= 0} {
          set roots [lreplace $roots $index $index]
        }
      }
    }
    if {[llength $roots] != 1} {
      fail "cannot pick a top among [llength $roots] modules: [lrange $roots 0 4]"
    }
    set top [lindex $roots 0]
  } elseif {![dict exists $modules $top]} {
    fail "no module $top in $input"
  }
  puts "vt_share: top $top, [dict size $modules] modules read"

  # Count leaf instances down the hierarchy
  proc count_module {modules name multiplier depth} {
    upvar count count other_masters other_masters
    if {$depth > 64} {
      fail "hierarchy deeper than 64 levels at $name"
    }
    dict for {master number} [dict get $modules $name] {
      if {[dict exists $modules $master]} {
        count_module $modules $master [expr {$multiplier * $number}] [expr {$depth + 1}]
        continue
      }
      set kind [classify $master]
      incr count($kind) [expr {$multiplier * $number}]
      if {$kind eq "other"} {
        dict incr other_masters $master [expr {$multiplier * $number}]
      }
    }
  }

  count_module $modules $top 1 0
}

# Report the counts and the share
set cells 0
foreach flavour $flavours {
  incr cells $count($flavour)
}
if {$cells == 0} {
  fail "no standard cells in $input"
}

puts [format "%-10s %10s %8s" flavour instances share]
foreach flavour $flavours {
  puts [format "%-10s %10d %7.1f%%" $flavour_name($flavour) $count($flavour) [expr {100.0 * $count($flavour) / $cells}]]
}
puts [format "%-10s %10d" total $cells]
puts "vt_share: not counted: $count(physical) physical-only cells, $count(other) macros and other instances"
dict for {master number} $other_masters {
  puts "vt_share:   $master $number"
}

set share [expr {100.0 * $count(SL) / $cells}]
if {$share > $slvt_limit} {
  puts [format "VT SHARE FAIL: SLVT is %.1f%% of %d cells, over the limit of %.0f%%" $share $cells $slvt_limit]
  exit 1
}
puts [format "VT SHARE PASS: SLVT is %.1f%% of %d cells, limit %.0f%%" $share $cells $slvt_limit]
exit 0
