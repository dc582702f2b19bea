# Retry buffer top, functional mode

# Core clock
create_clock -name core_clk -period 888.889 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Configuration clock. The divider in the clock root enables its gate on every second core
# cycle, so the gate passes the high half of that cycle (edges 1, 2 and 5 of core_clk).
create_generated_clock -name cfg_clk -source [get_ports core_clk] -edges {1 2 5} \
  [get_pins u_clock_root/u_cfg_gate.u_icg/GCLK]
set_clock_uncertainty -setup 53 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# Receive clocks, 937.5 MHz at +100 ppm
foreach port {0 1 2 3} {
  create_clock -name rx_clk$port -period 1066.56 [get_ports rx_clk$port]
  set_clock_uncertainty -setup 27 [get_clocks rx_clk$port]
  set_clock_uncertainty -hold 8 [get_clocks rx_clk$port]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The pool macro has a typical view only, so it takes a 10% derate at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x256]

# Hold the test pins in functional mode, since scan_en and test_mode are static here.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {core_clk rx_clk* scan_clk}]
set_load 10 [all_outputs]

# Slew limit of the kit's cells on every pin. The partitions' timing views carry no limit on
# their pins, so without it repair left the register bus into the eastern ports unbuffered
# over 450 um (2.3 ns of slew at u_port3/csr_wdata in run T12).
set_max_transition 320 [current_design]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# Ingress and the divider phase, north edge
set ingress_in [get_ports -filter "direction == input" {ing*_* cfg_sync}]
set_input_delay {*}$core_outside -max 400 $ingress_in
set_input_delay {*}$core_outside -min 0 $ingress_in
set_output_delay {*}$core_outside -max 400 [get_ports ing*_ready]
set_output_delay {*}$core_outside -min 0 [get_ports ing*_ready]

# Egress, south edge
set_input_delay {*}$core_outside -max 440 [get_ports egr*_ready]
set_input_delay {*}$core_outside -min 0 [get_ports egr*_ready]
set egress_out [get_ports -filter "direction == output" egr*_*]
set_output_delay {*}$core_outside -max 440 $egress_out
set_output_delay {*}$core_outside -min 0 $egress_out

# Receive words, south edge, each on its own receive clock
foreach port {0 1 2 3} {
  set rx_outside [at_mean_arrival rx_clk$port]
  set rx_in [get_ports "rx${port}_*"]
  set_input_delay {*}$rx_outside -max 430 $rx_in
  set_input_delay {*}$rx_outside -min 0 $rx_in
}

# AXI4-Lite, west edge
set axi_in [get_ports -filter "direction == input" axi_*]
set_input_delay {*}$cfg_outside -max 880 $axi_in
set_input_delay {*}$cfg_outside -min 0 $axi_in
set axi_out [get_ports -filter "direction == output" axi_*]
set_output_delay {*}$cfg_outside -max 880 $axi_out
set_output_delay {*}$cfg_outside -min 0 $axi_out

# Scan inputs reach only the scan muxes, which scan_en holds in this mode, so no path from
# them is timed. They get half a period of the clock of the chain that they start. The
# first chain of each partition is its receive chain, so the top's scan_in[4N+4] is timed
# on rx_clkN, and a crossing from core_clk into a receive chain does not arise.
set receive_chain_ins {}
foreach port {0 1 2 3} {
  set receive_chain_in [get_ports "scan_in\[[expr {4 * $port + 4}]\]"]
  lappend receive_chain_ins [get_full_name $receive_chain_in]
  set_input_delay {*}[at_mean_arrival rx_clk$port] -max 444 $receive_chain_in
  set_input_delay {*}[at_mean_arrival rx_clk$port] -min 0 $receive_chain_in
}
set core_chain_ins {}
foreach scan_in [get_ports scan_in*] {
  if {[get_full_name $scan_in] ni $receive_chain_ins} {
    lappend core_chain_ins $scan_in
  }
}
set_input_delay {*}$core_outside -max 444 $core_chain_ins
set_input_delay {*}$core_outside -min 0 $core_chain_ins

# The partitions' timing views keep an arc from scan_in to their chains' first flops, but
# inside them scan_en holds every scan mux on its functional input in this mode, so no data
# moves from a scan_in pin into a partition. Cut only those arcs.
set_false_path -from [get_ports scan_in*] -to [get_pins u_port*/scan_in*]

# Scan outputs carry the last register of each chain, and nothing samples them in this mode,
# so each gets 100 ps, the least that keeps the pin timed. The first chain of each partition is
# its receive chain, so the top's scan_out[4N+4] is timed on rx_clkN. That chain ends on a
# lockup latch that opens on the falling edge of rx_clkN, so the pin changes after that edge
# and is timed from it.
set receive_chain_outs {}
foreach port {0 1 2 3} {
  set receive_chain_out [get_ports "scan_out\[[expr {4 * $port + 4}]\]"]
  lappend receive_chain_outs [get_full_name $receive_chain_out]
  set_output_delay {*}[at_mean_arrival rx_clk$port] -clock_fall -max 100 $receive_chain_out
  set_output_delay {*}[at_mean_arrival rx_clk$port] -clock_fall -min 0 $receive_chain_out
}
set core_chain_outs {}
foreach scan_out [get_ports scan_out*] {
  if {[get_full_name $scan_out] ni $receive_chain_outs} {
    lappend core_chain_outs $scan_out
  }
}
set_output_delay {*}$core_outside -max 100 $core_chain_outs
set_output_delay {*}$core_outside -min 0 $core_chain_outs

# Core and configuration resets. The pins are asynchronous and reach only the reset
# synchronizers in the clock root, so their wires are bounded to one core period and their
# removal checks are dropped.
set_max_delay 888.889 -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]

# Receive resets. Each pin passes straight to its partition's receive reset synchronizer and
# is bounded as above. It is launched on its own receive clock, because the partition checks
# it against that clock.
foreach port {0 1 2 3} {
  set_input_delay {*}[at_mean_arrival rx_clk$port] 0 [get_ports rx_rst_n$port]
}
set_max_delay 888.889 -ignore_clock_latency -from [get_ports rx_rst_n*]
set_false_path -hold -from [get_ports rx_rst_n*]
