# Top clock tree and post-tree repair

source flow/legalize_wide.tcl
source flow/cts.tcl

# Bank macro clock taps
# A bank macro hangs on the nearest leaf of its pair's register group, behind that group's
# delay chain, and its own buffer beside the clock pin adds a long wire. On run T22's tree the
# macros were clocked up to 115 ps after their entry registers at FF, and 1,854 write data pins
# missed hold by up to 67.8 ps, while setup into them kept 298 ps at SS. Each macro's buffer
# therefore takes its clock from further up the branch, one buffer at a time, until the clock
# pin is within 10 ps of the tree target.
proc macro_clock_pin {buffer} {
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] isBlock]} {
      return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  error "clock buffer [$buffer getName] drives no macro"
}

set macro_taps {}
foreach buffer [$block getInsts] {
  if {![string match clock_macro_* [$buffer getName]]} {
    continue
  }
  lappend macro_taps $buffer
}
estimate_parasitics -placement
foreach buffer $macro_taps {
  set pin [macro_clock_pin $buffer]
  set input [$buffer findITerm A]
  set first [pin_arrival $pin]
  set steps 0

  # Move the tap up one buffer at a time while the pin stays more than 10 ps late
  while {[pin_arrival $pin] > $target + 10.0 && $steps < 16} {
    set driver ""
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set upstream [[$driver findITerm A] getNet]
    $input disconnect
    $input connect $upstream
    estimate_parasitics -placement
    incr steps
  }
  puts [format "Macro clock %s: %.1f ps, now %.1f ps, %d buffers up, tree target %.1f ps" \
    $pin $first [pin_arrival $pin] $steps $target]
}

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

# Route the hops as signal nets. As clock nets, kept on M4 to M7, they gained 94 ps on the read
# return, but global route then overflowed on M4 and M6 above the band (43,925 in run T22, with
# 87 markers), where the hops as signal nets left none (run T19).

detailed_placement
estimate_parasitics -placement
save_stage 9_cts_tree
