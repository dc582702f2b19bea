# Top clock tree and post-tree repair

source flow/legalize_wide.tcl
source flow/cts.tcl
