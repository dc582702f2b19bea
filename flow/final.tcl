# Final database, netlist, parasitics and GDS

source flow/platform.tcl
source flow/util.tcl
source flow/$::env(LEVEL).tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# Start from the repaired database where the level has a routed-database ECO
if {[info exists route_eco] && $route_eco} {
  open_stage 10_eco
} else {
  open_stage 10_route
}
set out_dir $::env(BUILD_DIR)

# Rename an internal net that carries an output port's name, because write_verilog would join
# it to the port. Buffering an output whose net also has internal loads leaves the port's name
# on the internal side (egr_seq, whose register also feeds the replay timeout in rrb_port).
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set port_net [$bterm getNet]
  if {$port_net eq "NULL" || [$port_net getName] eq [$bterm getName]} {
    continue
  }
  set clash [$block findNet [$bterm getName]]
  if {$clash ne "NULL"} {
    $clash rename "[$bterm getName]_internal"
    puts "Renamed net [$bterm getName] to [$bterm getName]_internal"
  }
}

# Write the database, the DEF and the netlist before extraction
save_stage final
write_def $out_dir/final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $out_dir/final.v
puts "Wrote $out_dir/final.odb, final.def and final.v"

# Extract the routed wires for the hand-off
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/final.spef
puts "Wrote $out_dir/final.spef"

# Point a copy of the platform's KLayout technology at every LEF by absolute
# path, since KLayout reads relative LEF paths from the DEF's folder and
# would otherwise drop the vias with only a warning.
set handle [open $platform_dir/KLayout/asap7.lyt]
set technology [read $handle]
close $handle
set lef_entries ""
foreach lef [concat [list $tech_lef] $cell_lefs $sram_lefs $extra_lefs] {
  append lef_entries "<lef-files>[file normalize $lef]</lef-files>"
}
regsub {<lef-files>[^<]*</lef-files>} $technology $lef_entries technology
set lyt $out_dir/final.lyt
set handle [open $lyt w]
puts -nonewline $handle $technology
close $handle

# Merge the cell and partition GDS into the routed layout. The kit ships no GDS
# for the fakeram macros, so their cells stay empty as in the stock flow.
set gds_files {}
foreach tag $vt_tags {
  lappend gds_files $platform_dir/gds/asap7sc7p5t_28_${tag}_220121a.gds
}
if {[info exists extra_gds]} {
  set gds_files [concat $gds_files $extra_gds]
}
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
set ::env(QT_QPA_PLATFORM) offscreen
exec klayout -zz -rd design_name=$top -rd in_def=[file normalize $out_dir/final.def] \
  -rd in_files=[join $gds_files " "] -rd seal_file= -rd layer_map= \
  -rd tech_file=[file normalize $lyt] -rd out_file=[file normalize $out_dir/final.gds] \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
puts "Wrote $out_dir/final.gds"
