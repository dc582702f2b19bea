# Partition abstract, one corner a session

source flow/platform.tcl
source flow/util.tcl
source flow/rrb_port.tcl
set_thread_count 8
set corner $::env(CORNER)
set out_dir $::env(BUILD_DIR)
read_views $corner
read_db $out_dir/$::env(ABSTRACT_SOURCE).odb

# Read the constraints without driving cells, which the top supplies, and with the
# tree's propagated latency, so that every arc of the view counts the partition's own tree
set handle [open $::env(SDC_FILE)]
set text [string map [list "\\\n" " "] [read $handle]]
close $handle
set kept {}
foreach line [split $text "\n"] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    lappend kept $line
  }
}
set abstract_sdc $out_dir/abstract_$corner.sdc
set handle [open $abstract_sdc w]
puts $handle [join $kept "\n"]
close $handle
set ::clock_tree_built 1
read_sdc $abstract_sdc
source $platform_dir/setRC.tcl
if {$::env(ABSTRACT_SOURCE) eq "final"} {
  read_spef $out_dir/final.spef
} else {
  estimate_parasitics -placement
}

# Write the timing view and, from the slow session, the physical view
write_timing_model -library_name ${top}_$corner -cell_name $top $out_dir/${top}_$corner.lib
puts "Wrote $out_dir/${top}_$corner.lib"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$top.lef
  puts "Wrote $out_dir/$top.lef"
}
