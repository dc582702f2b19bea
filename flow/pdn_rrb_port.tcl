# Partition power grid

source flow/platform.tcl
source flow/util.tcl
source flow/rrb_port.tcl
set_thread_count 8
open_stage 2_floorplan

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails and straps, supply pins on M6
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Drop the core straps onto the descriptor macros' M4 supply bars
define_pdn_grid -name descriptors -macro -cells fakeram7_256x32 -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid descriptors -layers {M4 M5}

pdngen

# Stop on a floating supply
file mkdir $::env(BUILD_DIR)/reports
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::env(BUILD_DIR)/reports/grid_$net.rpt
}

save_stage 3_pdn
