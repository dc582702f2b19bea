# Port partition settings

# Synthesis
set top rrb_port
set kept_modules {rrb_port_*}
set map_vt_tags {L R SL}
set blackbox_modules {}
# Input register of the ingress pins, loaded whenever ing_valid is high
set ungated_enables {ing_valid}

# Views of hardened blocks
set extra_lefs {}
set extra_libs {}

# Floorplan
set utilization 0.52
set aspect_ratio [expr {90.0 / 110.0}]
set core_margin 1.08
set macro_halo 2.0
set descriptor_channel 12.0

# Pins by edge, in order from west to east
set north_pins {
  {core_clk core_rst_n port_enable test_mode scan_en scan_in* scan_out* csr_*}
  {pr_*}
  {pw_*}
  {ing_*}
}
set south_pins {
  {rx_*}
  {egr_*}
}
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Routing
set min_routing_layer M2
set max_routing_layer M6
set min_clock_layer M4
# Global route keeps 15% of each layer back. With 25% it overflowed by one track in 130
# cells at the ingress pins while the layers were 36% used on average (run P8).
set layer_adjustment 0.15

# Clock tree from the regional gate, which stands at the clock pin
set regional_gate u_clock/u_gate.u_icg
set regional_gate_cell ICGx5_ASAP7_75t_R

# Repair timing once more on the routed database (flow/eco.tcl), and build the final views from
# its database (run E1)
set route_eco 1

# Clock tree leaves: clusters of at most 16 registers within 35 um, since leaves of 20
# within 50 um gave 65 ps of clock slew at TT against 60 (run P6)
set cts_cluster_diameter 35
set cts_cluster_size 16

# Power grid
set supply_pin_layer M6

# Placement
set place_density 0.60
set timing_driven 1
set setup_margin 0.0
set derate 0.05

# Floorplan and scan check
set pin_sides [list north [join $north_pins] south [join $south_pins]]
set utilization_limit 0.70
set unscanned_limit 8
