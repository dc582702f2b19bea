# Retry buffer top, scan shift mode

# Scan clock. The clock root sends it to every register and to the partitions' clock pins.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 27 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The pool macro has a typical view only, so it takes a 10% derate at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x256]

# Hold the test pins in shift mode
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {core_clk rx_clk* scan_clk}]
set_load 10 [all_outputs]

# Slew limit of the kit's cells, also on the partition pins, whose views carry none
set_max_transition 320 [current_design]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]

# Every data pin is timed on scan_clk with the tester's 5 ns each way
set data_in [get_ports -filter "direction == input" {ing*_* egr*_* rx0_* rx1_* rx2_* rx3_* axi_* cfg_sync core_rst_n cfg_rst_n rx_rst_n* scan_in*}]
set_input_delay {*}$scan_outside -max 5000 $data_in
set_input_delay {*}$scan_outside -min 0 $data_in
set receive_chain_outs [get_ports {scan_out[4] scan_out[8] scan_out[12] scan_out[16]}]
set receive_chain_names [lmap port $receive_chain_outs {get_full_name $port}]
set data_out {}
foreach port [get_ports -filter "direction == output" {ing*_* egr*_* axi_* scan_out*}] {
  if {[get_full_name $port] ni $receive_chain_names} {
    lappend data_out $port
  }
}
set_output_delay {*}$scan_outside -max 5000 $data_out
set_output_delay {*}$scan_outside -min 0 $data_out

# Each partition's receive chain ends on a lockup latch that opens on the falling edge, so
# its scan output changes after that edge and is timed from it. From the rising edge, the
# tester's 5 ns left none of the half period after the latch opens (-227.6 ps in run T16).
set_output_delay {*}$scan_outside -clock_fall -max 5000 $receive_chain_outs
set_output_delay {*}$scan_outside -clock_fall -min 0 $receive_chain_outs

# Reset synchronizers. test_mode hands core_rst_n and cfg_rst_n straight to the registered
# resets in this mode, so neither synchronizer's stages are read, and their removal against
# scan_clk is dropped. The pins keep their budget through the bypass.
set reset_stages [get_cells {u_clock_root/u_core_reset_sync.stage*_reg u_clock_root/u_cfg_reset_sync.stage*_reg}]
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}] -to $reset_stages
