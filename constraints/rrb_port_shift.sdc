# Port partition, scan shift mode

# Scan clock. The top's clock root sends scan_clk to both clock pins in this mode.
create_clock -name scan_clk -period 10000 [get_ports {core_clk rx_clk}]
set_clock_uncertainty -setup 27 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The descriptor macro has a typical view only, so it takes a 10% derate at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# Hold the test pins in shift mode
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {core_clk rx_clk}]
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]

# Every data pin is timed on scan_clk. The top's 5 ns at its west pins plus up to 500 ps of
# wire to the farthest partition gives 5.5 ns each way.
set data_in [get_ports -filter "direction == input" {ing_* egr_* rx_valid rx_data* rx_rst_n pw_* pr_* csr_* port_enable core_rst_n scan_in*}]
set_input_delay {*}$scan_outside -max 5500 $data_in
set_input_delay {*}$scan_outside -min 0 $data_in

# The top reaches these inputs over the same wires and registers in both modes, so they keep
# the functional minimum delays. At 0 ps the shift hold repair put 1,041 buffers on the
# ingress inputs, which cost their functional setup (run P16).
set_input_delay {*}$scan_outside -min 30 [get_ports -filter "direction == input" ing_*]
set_input_delay {*}$scan_outside -min 10 [get_ports -filter "direction == input" {pw_* pr_* csr_* port_enable core_rst_n}]
set data_out [get_ports -filter "direction == output" {ing_* egr_* pw_* pr_* csr_* scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$scan_outside -max 5500 $data_out
set_output_delay {*}$scan_outside -min 0 $data_out

# The receive chain ends on a lockup latch (flow/scan_stitch.tcl), so scan_out[0] changes
# half a period after the edge, and the tester's 5 ns would leave nothing for the latch and
# the pin's buffer (-217 ps at SS after the tree in run P11). The pin keeps 4.5 ns for the
# top. There the rx_clk pin takes scan_clk from the clock root's mux ahead of the core tree,
# whose mean arrival the die pin's budget counts from, and that lead covers the top's wire.
set_output_delay {*}$scan_outside -max 4500 [get_ports {scan_out[0]}]
set_output_delay {*}$scan_outside -min 0 [get_ports {scan_out[0]}]

# Scan data pins. scan_en holds every scan flop on its scan input in this mode (SDFH
# captures SI while SE is 1), so no flop captures its D input and a hold check at D guards
# nothing. Both clock pins carry scan_clk here, and without the cut the receive FIFO words
# and the register bus inputs drew hold repair and misses on paths that shift never uses
# (runs P15 and P17). The cut starts at registers, since sign-off wants every timed input
# pin held, and the scan inputs keep their hold checks. Setup stays timed over the scan
# period, and the scan shift through every chain shows each flop taking SI.
set scan_data_pins {}
foreach pin [get_fanout -from [get_ports {core_clk rx_clk}] -endpoints_only -flat] {
  set cell [get_cells -of_objects $pin]
  if {[string match SDF* [get_property $cell ref_name]]} {
    lappend scan_data_pins [get_pins -of_objects $cell -filter "lib_pin_name == D"]
  }
}
if {[llength $scan_data_pins] > 0} {
  set_false_path -hold -from [all_registers] -to $scan_data_pins
}
