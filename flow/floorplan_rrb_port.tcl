# Partition floorplan

source flow/platform.tcl
source flow/util.tcl
source flow/rrb_port.tcl
set_thread_count 8

# Read the netlist
read_views slow
read_verilog $::env(BUILD_DIR)/synth.v
link_design $top
set block [ord::get_db_block]

# Take out the buffers that logic mapping put in without placement, as the stock flow does
# ahead of timing-driven placement. Placement's repair buffers the nets again on their placed
# lengths. The outline then counts the netlist that placement starts from: in run P26 the
# mapping's 2,995 buffers held 233 um2, and the outline grew past its goal with them.
# Keep those that drive a pin, since the scan outputs' ties reach their pins only through them.
set pin_buffers {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set output_net [[$inst findITerm Y] getNet]
  if {$output_net ne "NULL" && [llength [$output_net getBTerms]] > 0} {
    lappend pin_buffers [$inst getName]
  }
}
set_dont_touch [get_cells $pin_buffers]
set cells_before [llength [$block getInsts]]
remove_buffers
unset_dont_touch [get_cells $pin_buffers]
puts [format "Mapping buffers removed: %d, kept at pins: %d" \
  [expr {$cells_before - [llength [$block getInsts]]}] [llength $pin_buffers]]

# Sum cell and macro area, each flop at its scan twin's size
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $inst]}]
    continue
  }
  if {[regexp {^(DFF[HL]QNx[0-9])_(ASAP7_75t_[A-Z]+)$} [$master getName] -> function suffix]} {
    set master [[ord::get_db] findMaster $scan_twin($function)_$suffix]
    incr flops
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
puts [format "Cells %d, flops %d, cell area with scan %.1f um2, macro area %.1f um2" \
  [llength [$block getInsts]] $flops $cell_area $macro_area]

# Derive the outline at the starting utilization
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {sqrt($core_area / $aspect_ratio)}]
set core_height [expr {$core_area / $core_width}]
# Round the width up to the site pitch and the height to the nearest row, since rounding
# both up grew the outline by a row for 0.7 um2 of cells (run P14)
set die_width [expr {ceil(($core_width + 2 * $core_margin) / 0.432) * 0.432}]
set die_height [expr {round(($core_height + 2 * $core_margin) / 0.54) * 0.54}]
puts [format "Die %.3f x %.3f um" $die_width $die_height]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# Place the descriptor macros back to back in the middle, pins toward the channel
set core [$block getCoreArea]
set centre_x [expr {([microns [$core xMin]] + [microns [$core xMax]]) / 2}]
set centre_y [expr {([microns [$core yMin]] + [microns [$core yMax]]) / 2}]
set descriptors {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
    lappend descriptors $inst
  }
}
set descriptors [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $descriptors]
if {[llength $descriptors] != 2} {
  error "expected two descriptor macros, found [llength $descriptors]"
}
set macro_width [microns [[[lindex $descriptors 0] getMaster] getWidth]]
set macro_height [microns [[[lindex $descriptors 0] getMaster] getHeight]]
set macro_y [snap [expr {$centre_y - $macro_height / 2}] 2.16]
set west_x [snap [expr {$centre_x - $descriptor_channel / 2 - $macro_width}] 0.432]
set east_x [snap [expr {$centre_x + $descriptor_channel / 2}] 0.432]
place_macro -macro_name [[lindex $descriptors 0] getName] -location [list $west_x $macro_y] -orientation MY
place_macro -macro_name [[lindex $descriptors 1] getName] -location [list $east_x $macro_y] -orientation R0

# Cut rows under the macros and their halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Keep the receive domain in the south-west corner
set rx_names [module_instances $::env(BUILD_DIR)/synth.v rrb_port_rx]
set rx_area 0.0
set rx_insts {}
foreach name $rx_names {
  foreach inst [$block getInsts] {
    if {[string first "$name/" [$inst getName]] == 0} {
      lappend rx_insts $inst
      set rx_area [expr {$rx_area + [master_area $inst]}]
    }
  }
}
if {[llength $rx_insts] == 0} {
  error "no receive-domain cells found"
}
set rx_side [expr {sqrt($rx_area / 0.4)}]
set rx_region [odb::dbRegion_create $block rx_domain]
odb::dbBox_create $rx_region [$core xMin] [$core yMin] \
  [expr {[$core xMin] + [dbu $rx_side]}] [expr {[$core yMin] + [dbu $rx_side]}]
$rx_region setRegionType INCLUSIVE
set rx_group [odb::dbGroup_create $rx_region rx_domain]
foreach inst $rx_insts {
  $rx_group addInst $inst
}
puts [format "Receive domain: %d cells in %.1f um square" [llength $rx_insts] $rx_side]

# Place pins by interface and edge
set die [$block getDieArea]
set die_width [microns [$die xMax]]
foreach edge {north south} {
  set groups [set ${edge}_pins]
  set lists {}
  set total 0
  foreach patterns $groups {
    set names [ports_matching $patterns]
    lappend lists $names
    incr total [llength $names]
  }
  set x [expr {$core_margin}]
  set usable [expr {$die_width - 2 * $core_margin}]
  foreach names $lists {
    set span [expr {$usable * [llength $names] / $total}]
    place_pin_row $names $edge $x [expr {$x + $span}] $pin_layer_vertical
    set x [expr {$x + $span}]
  }
}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] belongs to no pin group"
  }
}

# Keep the ingress ready register beside its pins. ing_valid reaches it through the pin's
# handshake in the cycle that it arrives, and its output is the ing_ready pin; the rest of its
# cone comes from registers. Left to the placer, it sat 125 to 150 um from the pins, pulled by
# that cone, and the ing_valid path to it missed setup by 6.2 ps at SS (run P26).
set ready_inst [$block findInst u_ingress/ing_ready_reg]
if {$ready_inst eq "NULL"} {
  error "no ingress ready register u_ingress/ing_ready_reg"
}
set ready_pin_box [[lindex [[$block findBTerm ing_ready] getBPins] 0] getBBox]
set ready_pin_x [expr {([$ready_pin_box xMin] + [$ready_pin_box xMax]) / 2}]
set ready_box_x0 [expr {max([$core xMin], $ready_pin_x - [dbu 4.32])}]
set ready_box_x1 [expr {min([$core xMax], $ready_box_x0 + [dbu 6.48])}]
set ready_box_x0 [expr {$ready_box_x1 - [dbu 6.48]}]
set ready_region [odb::dbRegion_create $block ingress_ready]
odb::dbBox_create $ready_region $ready_box_x0 [expr {[$core yMax] - [dbu 2.16]}] \
  $ready_box_x1 [$core yMax]
$ready_region setRegionType INCLUSIVE
set ready_group [odb::dbGroup_create $ready_region ingress_ready]
$ready_group addInst $ready_inst
puts [format "Ingress ready register kept within %.2f to %.2f um of x, below the north edge" \
  [microns $ready_box_x0] [microns $ready_box_x1]]

save_stage 2_floorplan
