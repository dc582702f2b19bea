# Top hold repair in shift mode

source flow/legalize_wide.tcl
source flow/shift_hold.tcl

# Stop on a placed cell whose supply pins miss the rails
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::env(BUILD_DIR)/reports/grid_cts_$net.rpt
}
