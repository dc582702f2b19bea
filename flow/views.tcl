# Hand-off timing and physical views, one corner a session

source flow/platform.tcl
source flow/util.tcl
source flow/$::env(LEVEL).tcl
set_thread_count $::env(VIEW_THREADS)
set corner $::env(CORNER)
set out_dir $::env(VIEW_DIR)
read_views $corner
read_db $::env(VIEW_DB)
puts "views: read $::env(VIEW_DB) with the $corner views"

# Drop the driving cells, which the chip supplies. Left in, write_timing_model counts the
# clock port's driver into every arc and the view reads hold about 25 ps better than flat.
set handle [open constraints/${top}_func.sdc]
set text [string map [list "\\\n" " "] [read $handle]]
close $handle
set kept {}
foreach line [split $text "\n"] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    lappend kept $line
  }
}
set model_sdc $out_dir/model_$corner.sdc
set handle [open $model_sdc w]
puts $handle [join $kept "\n"]
close $handle

# Time the routed tree on the extracted wires. The SDC goes first, because a load
# set after read_spef is timed wrongly until the parasitics are read again.
set ::clock_tree_built 1
read_sdc $model_sdc
source $platform_dir/setRC.tcl
read_spef $::env(VIEW_SPEF)
puts "views: read $model_sdc and $::env(VIEW_SPEF)"

# Write the timing view and, from the slow session, the abstract
write_timing_model -library_name ${top}_$corner -cell_name $top $out_dir/${top}_$corner.lib
puts "views: wrote $out_dir/${top}_$corner.lib"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$top.lef
  puts "views: wrote $out_dir/$top.lef"
}
file delete $model_sdc
