# Well taps and end caps

source flow/platform.tcl
source flow/util.tcl
source flow/$::env(LEVEL).tcl
set_thread_count 8
open_stage 3_pdn

# Insert taps within the kit's distance
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell
global_connect
set taps 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $tap_cell} {
    incr taps
  }
}
puts "Taps and end caps: $taps"

save_stage 4_tapcell
