# Top hold repair in shift mode

source flow/legalize_wide.tcl
source flow/shift_hold.tcl
