# Top settings

# Synthesis
set top bitonto_rrb
set kept_modules {rrb_clock_root* rrb_bank* rrb_pair_return* rrb_pool_bus* rrb_pool_column* rrb_axi_lite* rrb_csr*}
# Map without SLVT to keep it under a quarter of the instances, repair may still use it
set map_vt_tags {L R}
set blackbox_modules {rrb_port}

# Views of hardened blocks, CORNER is replaced by slow, typical or fast. They lie beside
# the top's own build folder, and a test can point PARTITION_VIEW_DIR at copies of them.
set partition_view_dir build/rrb_port
if {[info exists ::env(BUILD_DIR)]} {
  set partition_view_dir [file dirname $::env(BUILD_DIR)]/rrb_port
}
if {[info exists ::env(PARTITION_VIEW_DIR)]} {
  set partition_view_dir $::env(PARTITION_VIEW_DIR)
}
set extra_lefs [list $partition_view_dir/rrb_port.lef]
set extra_libs [list $partition_view_dir/rrb_port_CORNER.lib]

# Floorplan, partition origins on a 1.728 um grid to keep their pins on the top's tracks
set partition_master rrb_port
# The channels between partitions and the margins beside them hold only taps and a few port
# buffers (about 600 um2 in all, run T28), so they are kept narrow and the die's height goes to
# the crossbar band. With the partition of run P32 (124.416 x 102.06 um) a band of 71.5 um
# gives a die of 528.768 x 267.3 um, within the die goal.
set partition_channel 6.912
set partition_gap_south 8.64
set side_margin 5.184
set band_height 71.5
set core_margin 1.08
set macro_halo 2.0

# A pair's 2,136 um2 of cells fill 50.9 um beside the 84 um banks at half density, and the
# channel adds both halos. The floorplan stops if the netlist outgrows it.
set pair_channel 55.296
set pair_channel_density 0.50

# Pins: per column on the north and south edges, the rest west and at the north centre
set column_north_pins {{ingN_*}}
set column_south_pins {{rxN_* rx_clkN rx_rst_nN} {egrN_*}}
set centre_north_pins {cfg_sync core_clk core_rst_n}
set west_pins {{axi_* cfg_rst_n} {scan_clk scan_en test_mode scan_in* scan_out*}}
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Routing
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4
# Leave a tenth of each layer's tracks to the detailed router. At 0.05 the global route left 8
# markers, but the detailed router could not reach the tracks it counted in the crossbar band
# (219,379 violations after one pass, run T27). At the partition's 0.15 the global route kept
# its overflow through 20 passes and began to lift the trunk's rule (run T28), and at 0.10 it
# left 44 markers (run X3). Placement is not routability driven here, so only routing reads it.
set layer_adjustment 0.10

# Power grid
set supply_pin_layer M9

# Placement
set place_density 0.60

# Place by wire length, because the virtual repair of timing-driven placement took over
# 15 minutes a pass on the pool buses, and repair follows in the placement stage anyway
set timing_driven 0
set setup_margin 0.0
set derate 0.05

# Floorplan and scan check
set pin_sides [list \
  north [concat {ing*_*} $centre_north_pins] \
  south {egr*_* rx*_* rx_clk* rx_rst_n*} \
  west [join $west_pins]]
set utilization_limit 0.70
set unscanned_limit 16

# Clock tree, with the trunk placed by script and the gates of the partition's cell
set clock_trunk 1
set trunk_buffer BUFx24_ASAP7_75t_SL
set regional_gate_cell ICGx5_ASAP7_75t_R
# Late mean arrival of the partition's gated registers behind its gate output at SS. The
# flat clock report of P30's final netlist under run T23's tree measures 238.6 ps in each
# partition, and 260 ps put the top's registers 58 ps after the partitions' on average.
set tree_target 240.0
# Driver of each read return hop between pairs, placed beside its stage after the tree
set return_hop_buffer BUFx12f_ASAP7_75t_L

# Layout of the hardened partition, merged into the top's GDS
set extra_gds {build/rrb_port/final.gds}

# Routing passes. Global route needs 20 congestion passes: after 3 it left 281 of overflow in
# small spots at the pair channels' edges, and after 20 none, in 29 minutes on 4 threads
# (run T17). The read return's hops, routed as clock nets on M4 to M7, left 4 overflow
# markers there (run T21), which the detailed route resolves, so the route goes on with
# overflow; its report counts the markers before and after repair. The detailed route runs
# its full passes: one pass of T4 took over an hour and 30 GB only on a band that overflowed
# by 32,771, which the bank entries' move and the hop rebuild have since removed.
set congestion_iterations 20
set clock_ndr_at_route 0
set route_with_overflow 1
# Route in detail straight from the global route, with no repair between them. On global-route
# parasitics every buffer that repair adds reruns the router's congestion pass over the whole
# die, about 2.7 s each, and T23's repair at SS and FF had not ended when the stage's 5 h
# time-out stopped it. The top's repair belongs to an ECO stage on the routed database.
set route_repair 0
