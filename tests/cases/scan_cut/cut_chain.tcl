# Cut one scan chain

source flow/platform.tcl
source flow/util.tcl
source flow/$::env(LEVEL).tcl
read_views slow
set source_db [expr {[info exists ::env(CUT_DB)] ? $::env(CUT_DB) : "$::env(BUILD_DIR)/final.odb"}]
read_db $source_db
set block [ord::get_db_block]

# Find the next scan input along a net, through hold buffers and lockup latches. The top's
# routed chains carry more than eight hold buffers between some flops.
proc next_scan_input {net} {
  set pending [list $net]
  for {set depth 0} {$depth < 64 && [llength $pending] > 0} {incr depth} {
    set following {}
    foreach candidate $pending {
      foreach iterm [$candidate getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return $iterm
        }
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB)} $master]} {
          lappend following [[$inst findITerm Y] getNet]
        } elseif {[string match DLL* $master] && [[$iterm getMTerm] getName] eq "D"} {
          lappend following [[$inst findITerm Q] getNet]
        }
      }
    }
    set pending $following
  }
  error "no scan input found after [$net getName]"
}

# Walk a number of flops down one chain and leave the next scan input undriven
set cut_port [expr {[info exists ::env(CUT_PORT)] ? $::env(CUT_PORT) : "scan_in\[1\]"}]
set cut_after [expr {[info exists ::env(CUT_AFTER)] ? $::env(CUT_AFTER) : 100}]
set port [$block findBTerm $cut_port]
if {$port eq "NULL"} {
  error "no port $cut_port"
}
puts "Walking $cut_after flops from $cut_port"
set net [$port getNet]
for {set step 0} {$step < $cut_after} {incr step} {
  set scan_input [next_scan_input $net]
  set net [[[$scan_input getInst] findITerm QN] getNet]
}
set scan_input [next_scan_input $net]
puts "Cutting the chain at [[$scan_input getInst] getName]/SI"
$scan_input disconnect
$scan_input connect [odb::dbNet_create $block scan_cut]

file mkdir $::env(OUT_DIR)
write_verilog -remove_cells {FILLER* TAPCELL*} $::env(OUT_DIR)/final.v
puts "Wrote $::env(OUT_DIR)/final.v"
