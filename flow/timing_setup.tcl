# Timing setup at the slow corner

set_timing_derate -early [expr {1.0 - $derate}]
set_timing_derate -late [expr {1.0 + $derate}]

# Stop on a constraint that matches nothing
tee -variable sdc_messages -quiet [list read_sdc $::env(SDC_FILE)]
if {[regexp -line {^\[?(WARNING|ERROR).*$} $sdc_messages finding]} {
  puts $sdc_messages
  error "$::env(SDC_FILE) does not read cleanly: $finding"
}
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use [concat $dont_use_cells DFFHQN* DFFLQN* ICG*]
# Give repair a fanout limit, so that it builds trees on wide enables
set_max_fanout 24 [current_design]
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment
