# Hand-off constraints of one mode

source flow/platform.tcl
source flow/util.tcl
source flow/$::env(LEVEL).tcl
set_thread_count $::env(VIEW_THREADS)
set mode $::env(MODE)
set sdc_file constraints/${top}_$mode.sdc
read_views slow
read_db $::env(VIEW_DB)
source $platform_dir/setRC.tcl
read_spef $::env(VIEW_SPEF)
puts "views: read $::env(VIEW_DB) and its parasitics"

# Resolve the port budgets on the routed tree. The committed SDC picks their reference
# pins with the sign-off installation's script, which chip integration does not have.
set ::clock_tree_built 1
read_sdc $sdc_file
set written $::env(VIEW_DIR)/${top}_$mode.sdc
write_sdc -no_timestamp $written.body

# Name the source, whose comments give the reason of every exception
set handle [open $written.body]
set body [read $handle]
close $handle
set handle [open $written w]
puts $handle "# $top, $mode mode, resolved from $sdc_file on [file tail $::env(VIEW_DB)] at SS"
puts -nonewline $handle $body
close $handle
file delete $written.body
puts "views: wrote $written"
