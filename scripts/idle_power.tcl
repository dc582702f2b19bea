# Standard-cell power of one activity window, flat across both levels

source flow/platform.tcl

set window $::env(POWER_WINDOW)
set vcd_file $::env(POWER_VCD)
set top_netlist $::env(TOP_NETLIST)
set port_netlist $::env(PORT_NETLIST)
set top_spef $::env(TOP_SPEF)
set port_spef $::env(PORT_SPEF)
set report_file $::env(POWER_REPORT)

# Read the typical views and both netlists
suppress_msg 1212
foreach lib [concat [cell_libs typical] $sram_libs] {
  read_liberty $lib
}
read_verilog $port_netlist
read_verilog $top_netlist
link_design bitonto_rrb
puts "$window: [llength [get_cells -hierarchical *]] instances"

# Read parasitics, one partition copy at a time
if {$top_spef ne "none"} {
  read_spef $top_spef
  foreach copy {0 1 2 3} {
    read_spef -path u_port$copy $port_spef
  }
  report_parasitic_annotation
} else {
  puts "note: $window power without parasitics"
}

# Clocks at the simulated periods, so that slews and the unannotated clock pins are set
create_clock -name core_clk -period 888.889 [get_ports core_clk]
foreach port {0 1 2 3} {
  create_clock -name rx_clk$port -period 1066.56 [get_ports rx_clk$port]
}
set_propagated_clock [all_clocks]

# Annotate the window's activity
puts "$window: reading $vcd_file"
read_vcd -scope rrb_tb/dut $vcd_file

sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
puts $annotation

# Check clock pins are annotated
# Each register clock pin and clock gate pin must take its activity from the simulation.
sta::redirect_string_begin
report_activity_annotation -report_unannotated
set unannotated_text [sta::redirect_string_end]
set unannotated [dict create]
foreach line [split $unannotated_text "\n"] {
  set name [string trim $line]
  if {[string first / $name] > 0} {
    dict set unannotated $name 1
  }
}
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set clock_pins [concat [all_registers -clock_pins] [get_pins -of_objects $gates]]
set missing {}
foreach pin $clock_pins {
  if {[dict exists $unannotated [get_full_name $pin]]} {
    lappend missing [get_full_name $pin]
  }
}
puts "$window: [llength $gates] clock gates, [llength $missing] of [llength $clock_pins] clock pins without activity"
foreach name [lrange $missing 0 9] {
  puts "  no activity on $name"
}

sta::redirect_string_begin
report_power -digits 6
set power_text [sta::redirect_string_end]
puts $power_text

# Sum the macros' share, which the ratio leaves out
set macros [get_cells -hierarchical -filter "ref_name =~ fakeram7_*"]
sta::redirect_string_begin
report_power -digits 6 -instances $macros
set macro_text [sta::redirect_string_end]

set report [open $report_file w]
puts $report "window $window"
puts $report "annotation_begin"
puts $report $annotation
puts $report "annotation_end"
puts $report "power_begin"
puts $report $power_text
puts $report "power_end"
puts $report "clock_pins [llength $clock_pins] missing [llength $missing]"
puts $report "macros [llength $macros]"
puts $report "macro_begin"
puts $report $macro_text
puts $report "macro_end"
close $report
