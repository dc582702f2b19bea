# Top clock tree and post-tree repair

source flow/legalize_wide.tcl
source flow/cts.tcl

# Read return hops
# Each return stage whose sum goes on to the next pair or to the column register drives that
# hop through one strong buffer beside it, in place of the buffers that synthesis and the
# placement repair left on the way. Those buffers stood over the macro row, where there are
# no rows, so legalization pushed them into the band and the hops doubled back through it
# (run T21).
proc buffer_tree {net} {
  set buffers {}
  set loads {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers $inst
        lappend pending [[$inst findITerm Y] getNet]
      } else {
        lappend loads $iterm
      }
    }
  }
  return [list $buffers $loads]
}

# Find the stages that drive a hop
set hops {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^u_pair(\d)/u_return/} $name -> own] || [string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  lassign [buffer_tree [$output getNet]] buffers loads
  set far 0
  foreach iterm $loads {
    set load [[$iterm getInst] getName]
    if {([regexp {^u_pair(\d)/} $load -> other] && $other != $own) || [string match "u_pool_bus/u_column*" $load]} {
      set far 1
    }
  }
  if {$far} {
    lappend hops [list $inst $buffers]
  }
}

# Take the old buffers off every hop
set removed {}
foreach hop $hops {
  foreach buffer [lindex $hop 1] {
    lappend removed [$buffer getName]
  }
}
if {[llength $removed] > 0} {
  if {[llength [get_cells -quiet $removed]] != [llength $removed]} {
    error "only [llength [get_cells -quiet $removed]] of [llength $removed] hop buffers found"
  }
  remove_buffers {*}$removed
}

# Drive each hop from a buffer at its stage
set hop_master [[ord::get_db] findMaster $return_hop_buffer]
set hop_nets {}
foreach hop $hops {
  set stage [lindex $hop 0]
  set net [[$stage findITerm Y] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set name return_hop_[llength $hop_nets]
  set buffer [odb::dbInst_create $block $hop_master $name]
  set hop_net [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $hop_net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $hop_net
  }
  $buffer setLocation {*}[$stage getLocation]
  $buffer setPlacementStatus PLACED
  lappend hop_nets $hop_net
}
puts "Read return hops rebuilt: [llength $hops], their [llength $removed] old buffers taken off"

# Mark the hops as clock nets, which global route keeps on M4 to M7 (min_clock_layer). As signal
# nets they ran partly on M2 and M3, on routes that changed layer every few microns (run T21).
foreach net $hop_nets {
  $net setSigType CLOCK
}

detailed_placement
estimate_parasitics -placement
save_stage 9_cts_tree
