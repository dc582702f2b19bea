# Hand-off views read as chip integration reads them

source flow/platform.tcl
set_thread_count 2
set level $::env(LEVEL)
set part $::env(READ)
set handoff $::env(HANDOFF_DIR)
set dir $handoff/$level
set partition_dir $handoff/rrb_port

proc progress {text} {
  puts "read_views: $text"
}

# Read the PDK and the partition views
# The PDK's Liberty warnings (timing groups on output pins) and LEF notes are left out, as in
# the flow. The partition views are read at the top only.
suppress_message STA 1212
suppress_message ODB 227
read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] {
  read_lef $lef
}
foreach lib [concat [cell_libs slow] $sram_libs] {
  read_liberty $lib
}
if {$level eq "bitonto_rrb"} {
  read_lef $partition_dir/rrb_port.lef
  read_liberty $partition_dir/rrb_port_slow.lib
  progress "read the partition's LEF and SS Liberty from $partition_dir"
}

if {$part eq "netlist"} {
  # Link the netlist and annotate it
  read_verilog $dir/$level.v
  link_design $level
  progress "linked $dir/$level.v"
  read_spef $dir/${level}_slow.spef
  report_parasitic_annotation
  set ::clock_tree_built 1
  read_sdc $dir/${level}_func.sdc
  progress "read ${level}_slow.spef and ${level}_func.sdc"

  # List the ports for the abstract's session
  set handle [open $handoff/logs/${level}_ports.txt w]
  foreach port [get_ports *] {
    puts $handle "[get_full_name $port] [get_property $port direction]"
  }
  close $handle

  # Look for open pins and unconstrained endpoints
  report_floating_nets -verbose
  set open_inputs {}
  set open_outputs 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isInputSignal]} {
        lappend open_inputs [$iterm getName]
      } else {
        incr open_outputs
      }
    }
  }
  puts "Open instance pins: [llength $open_inputs] inputs [lrange $open_inputs 0 9], $open_outputs outputs"
  check_setup -verbose
  progress "checked the netlist"

  # Time the worst path at SS
  report_checks -path_delay max -group_path_count 1 -fields {fanout cap slew} -digits 1
  report_checks -path_delay min -group_path_count 1 -digits 1
  report_tns -digits 1
  report_wns -digits 1
} else {
  # Read the block's own abstract and timing view
  read_lef $dir/$level.lef
  read_liberty $dir/${level}_slow.lib
  progress "read $level.lef and ${level}_slow.lib"

  # Compare the pins of the three views
  set master [[ord::get_db] findMaster $level]
  set lef_pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      lappend lef_pins [$mterm getName]
    }
  }
  set handle [open $dir/${level}_slow.lib]
  set lib_pins [lsort -unique [lmap {match name} [regexp -all -inline {pin\("([^"]+)"\)} [read $handle]] {set name}]]
  close $handle
  set handle [open $handoff/logs/${level}_ports.txt]
  set port_lines [split [string trim [read $handle]] "\n"]
  close $handle
  set netlist_pins [lmap line $port_lines {lindex $line 0}]
  foreach {label first second} [list "LEF not Liberty" $lef_pins $lib_pins "Liberty not LEF" $lib_pins $lef_pins \
      "netlist not LEF" $netlist_pins $lef_pins "LEF not netlist" $lef_pins $netlist_pins] {
    set missing [lmap name $first {expr {$name in $second ? [continue] : $name}}]
    puts [format "%-16s %5d %s" $label [llength $missing] [lrange $missing 0 9]]
  }
  puts "Pins: LEF [llength $lef_pins], Liberty [llength $lib_pins], netlist [llength $netlist_pins]"
  puts [format "LEF size %.3f x %.3f um" [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}]]

  # Place the block in a chip netlist with every pin on a chip port
  set ports {}
  set connections {}
  foreach line $port_lines {
    lassign $line name direction
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
      set width($base) [expr {max([info exists width($base)] ? $width($base) : 0, $index + 1)}]
      set kind($base) $direction
    } else {
      set width($name) 0
      set kind($name) $direction
    }
  }
  set chip $handoff/logs/${level}_chip.v
  set handle [open $chip w]
  puts $handle "module chip ([join [lsort [array names width]] {, }]);"
  foreach name [lsort [array names width]] {
    set range [expr {$width($name) > 0 ? "\[[expr {$width($name) - 1}]:0\] " : ""}]
    puts $handle "  $kind($name) $range$name;"
    lappend connections ".$name\($name\)"
  }
  puts $handle "  $level u_block ([join $connections {, }]);"
  puts $handle "endmodule"
  close $handle
  read_verilog $chip
  link_design chip
  progress "linked the block's abstract in a chip netlist"

  # Time the abstract at SS
  # The clocks are on their pins with no budget outside, and are propagated as after the
  # chip's tree. With ideal clocks the timer takes the block's tree out of its arcs, and the
  # late clock-to-output falls below the early one.
  create_clock -name core_clk -period 888.889 [get_ports core_clk]
  foreach port [get_ports -quiet rx_clk*] {
    create_clock -name [get_full_name $port] -period 1066.56 $port
    set_clock_groups -asynchronous -group core_clk -group [get_full_name $port]
  }
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[string match *clk* $name]} {
      continue
    }
    set clock core_clk
    if {[regexp {^rx(\d?)_(valid|data)|^rx_rst_n(\d?)} $name -> index _ reset_index]} {
      set clock rx_clk$index$reset_index
    }
    if {[get_property $port direction] eq "input"} {
      set_input_delay 0 -clock $clock $port
    } else {
      set_output_delay 0 -clock $clock $port
    }
  }
  set_propagated_clock [all_clocks]
  report_checks -path_delay max -group_path_count 1 -digits 1
  report_checks -path_delay max -to [all_outputs] -group_path_count 1 -digits 1
  report_checks -path_delay min -group_path_count 1 -digits 1
  check_setup -verbose
}
progress done
