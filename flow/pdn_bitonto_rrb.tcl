# Top power grid

source flow/platform.tcl
source flow/util.tcl
source flow/bitonto_rrb.tcl
set_thread_count 8
open_stage 2_floorplan

# Connect supplies of cells, banks and partitions
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Give M8 and M9 the extraction rules' resistance, which the platform leaves out
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# Build rails and straps up to M9, the bumps land on M9
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 pairs stand 4.32 um apart. Each pair drops a via stack through M3 and M4 onto every rail,
# and at 2.16 um 27% of the markers of the top's detailed route were signal wires against those
# stacks in the band (run T29). The floorplan's worst drop stays at 1.587% (run IR3).
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.5
# Keep M6 pairs 8.64 um apart, because M6 is the only horizontal layer over the bank row, where
# the read return crosses. With half as many pairs the floorplan's worst drop went from 1.586% to
# 1.587% (run IR2).
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 8.64 -offset 1.504
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 8.0 -offset 3.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 8.0 -offset 3.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the upper cuts as the rule deck asks, V6 to 45 nm and V8 as the GDS writer needs
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Drop the core straps onto the bank macros' M4 supply bars
define_pdn_grid -name banks -macro -cells fakeram7_256x256 -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid banks -layers {M4 M5}

# Join the partitions' M6 supply pins from the M7 straps
define_pdn_grid -name partitions -macro -cells $partition_master -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen

# Stop on a floating supply
file mkdir $::env(BUILD_DIR)/reports
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::env(BUILD_DIR)/reports/grid_$net.rpt
}

save_stage 3_pdn
