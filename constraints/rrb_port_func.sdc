# Port partition, functional mode

# Core clock
create_clock -name core_clk -period 888.889 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Receive clock, 937.5 MHz at +100 ppm
create_clock -name rx_clk -period 1066.56 [get_ports rx_clk]
set_clock_uncertainty -setup 27 [get_clocks rx_clk]
set_clock_uncertainty -hold 8 [get_clocks rx_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The descriptor macro has a typical view only, so it takes a 10% derate at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# Hold the test pins in functional mode, since scan_en and test_mode are static here.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {core_clk rx_clk}]
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set rx_outside [at_mean_arrival rx_clk]

# Ingress, north edge. The top's 400 ps at the die pin plus about 130 ps of wire across the
# pool at SS gives 530 ps, rounded up to 550 ps for the top's port buffer. The shortest
# path from a die pin to this pin took 46.3 ps at FF with the early derate (run T4), so the
# minimum is 30 ps, which leaves 16 ps for the offset between the two levels' mean arrivals.
set ingress_in [get_ports {ing_valid ing_data* ing_sof ing_eof ing_bytes*}]
set_input_delay {*}$core_outside -max 550 $ingress_in
set_input_delay {*}$core_outside -min 30 $ingress_in
set_output_delay {*}$core_outside -max 550 [get_ports ing_ready]
set_output_delay {*}$core_outside -min 0 [get_ports ing_ready]

# Egress, south edge. The top's 440 ps plus about 20 ps for the short wire and port buffer.
set_input_delay {*}$core_outside -max 460 [get_ports egr_ready]
set_input_delay {*}$core_outside -min 0 [get_ports egr_ready]
set egress_out [get_ports -filter "direction == output" egr_*]
set_output_delay {*}$core_outside -max 460 $egress_out
set_output_delay {*}$core_outside -min 0 $egress_out

# Receive words, south edge. The top's 430 ps plus 20 ps, as for egress.
set rx_in [get_ports {rx_valid rx_data*}]
set_input_delay {*}$rx_outside -max 450 $rx_in
set_input_delay {*}$rx_outside -min 0 $rx_in

# Pool, register bus, enable and core reset. Each pin meets a register at the top, either in the
# band above the partition or in the register file at the west end. The period less the setup
# uncertainty is 862 ps, split evenly between the partition and the top (444 ps each way), which
# covers the top's longest wire from the west end with about 100 ps to spare.
# Each of these inputs is launched by a top register, whose clock-to-output is at least
# 25.6 ps at FF with the early derate (SDFHx1, LVT, smallest load), so the minimum is 10 ps
# after the same 16 ps for the offset between the two levels' mean arrivals.
set top_in [get_ports {pw_done* pr_slot* pr_rvalid pr_rdata* csr_req csr_write csr_addr* csr_wdata* port_enable core_rst_n}]
set_input_delay {*}$core_outside -max 444 $top_in
set_input_delay {*}$core_outside -min 10 $top_in
set top_out [get_ports {pw_valid pw_line* pw_data* pr_valid pr_line* csr_ack csr_rdata*}]
set_output_delay {*}$core_outside -max 444 $top_out
set_output_delay {*}$core_outside -min 0 $top_out

# Scan inputs reach only the scan muxes, which scan_en holds in this mode. Timing still
# reads the mux input, so each scan input gets half a period of the clock of the chain
# that it starts: the receive chain starts at scan_in[0] (flow/scan_stitch.tcl), so that
# pin is timed on rx_clk, and the core chains' inputs on core_clk.
set core_scan_in [get_ports {scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$core_outside -max 444 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_input_delay {*}$rx_outside -max 444 [get_ports {scan_in[0]}]
set_input_delay {*}$rx_outside -min 0 [get_ports {scan_in[0]}]

# Scan outputs carry the last flop of each chain once the chains are stitched. The top
# registers nothing from them in this mode, so they get the same inner budget, which also
# gives the abstract an arc for the top's own scan_out ports. The receive chain ends at
# scan_out[0] (flow/scan_stitch.tcl), so that pin is timed on rx_clk.
set core_scan_out [get_ports {scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core_outside -max 444 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out

# The receive chain ends on a lockup latch that opens on the falling edge of rx_clk, so
# scan_out[0] changes half a receive period after the edge. Nothing samples a scan output
# in this mode, so that pin gets 100 ps, nearly the whole period.
set_output_delay {*}$rx_outside -max 100 [get_ports {scan_out[0]}]
set_output_delay {*}$rx_outside -min 0 [get_ports {scan_out[0]}]

# Receive reset. The pin is asynchronous and reaches only the receive reset synchronizer, so
# its wire is bounded to one core period and its removal check is dropped.
set_max_delay 888.889 -ignore_clock_latency -from [get_ports rx_rst_n]
set_false_path -hold -from [get_ports rx_rst_n]

# Find the synchronizer stages that a clock samples with
proc synchronizer_stages {clock} {
  set stages {}
  foreach cell [all_registers -cells -clock $clock] {
    if {[string match {*[./]stage[12]*} [get_full_name $cell]]} {
      lappend stages $cell
    }
  }
  return $stages
}

# Receive FIFO, toward the core. The Gray write pointer, the write side's reset request and
# acknowledge, the receive reset flag and the Gray RX_DROPPED count each enter a two-flop
# synchronizer on core_clk. A bound of one core period keeps the skew between pointer bits
# below one core cycle, and hold has no meaning between unrelated clocks.
set core_stages [synchronizer_stages core_clk]
set_max_delay 888.889 -ignore_clock_latency -from [get_clocks rx_clk] -to $core_stages
set_false_path -hold -from [get_clocks rx_clk] -to $core_stages

# FIFO words are read on core_clk only after the synchronized write pointer has passed them,
# so they are stable when sampled. The same bound as the pointers keeps a word ahead of its
# pointer.
set fifo_words [get_cells *u_fifo.storage*]
set_max_delay 888.889 -ignore_clock_latency -from $fifo_words -to [get_clocks core_clk]
set_false_path -hold -from $fifo_words -to [get_clocks core_clk]

# Receive FIFO, toward the receive side. The Gray read pointer and the read side's reset
# request and acknowledge enter two-flop synchronizers on rx_clk, bounded as above.
set rx_stages [synchronizer_stages rx_clk]
set_max_delay 888.889 -ignore_clock_latency -from [get_clocks core_clk] -to $rx_stages
set_false_path -hold -from [get_clocks core_clk] -to $rx_stages
