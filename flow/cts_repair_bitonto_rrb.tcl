# Top post-tree repair

source flow/legalize_wide.tcl
source flow/cts_repair.tcl
