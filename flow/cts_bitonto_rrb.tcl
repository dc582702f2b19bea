# Top clock tree and post-tree repair

source flow/legalize_wide.tcl
source flow/cts.tcl

# Find the clock gates of some registers, back through the tree's buffers
proc register_gates {registers} {
  set gates {}
  foreach register $registers {
    set net [[$register findITerm CLK] getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        break
      }
      if {[string match ICG* [[$driver getMaster] getName]]} {
        lappend gates $driver
        break
      }
      set net [[$driver findITerm A] getNet]
    }
  }
  return [lsort -unique $gates]
}

# Clock the column read registers after the bank output registers. The read return crosses
# up to three other pairs in its cycle, while the column registers' own path into the
# partition had 419 ps to spare on the tree of run T19. The delay goes in front of the
# column's read gate, whose enable comes down the same return chain.

# Find the bank output registers' mean arrival
set bank_registers {}
foreach inst [$block getInsts] {
  if {[regexp {^u_pair\d/u_bank\d/out_data} [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend bank_registers $inst
  }
}
set bank_arrival [expr {[tcl::mathop::+ {*}[lmap inst $bank_registers {pin_arrival [$inst getName]/CLK}]] \
  / [llength $bank_registers]}]
set target [expr {$bank_arrival + $column_read_lag}]

# Delay each column's read gate
set master [[ord::get_db] findMaster $clock_buffer]
set added 0
foreach column {0 1 2 3} {
  set registers {}
  foreach inst [$block getInsts] {
    if {[string match "u_pool_bus/u_column$column/pr_rdata*" [$inst getName]] && [[$inst getMaster] isSequential]} {
      lappend registers $inst
    }
  }
  foreach gate [register_gates $registers] {
    set arrival [mean_register_arrival [[$gate findITerm GCLK] getNet]]
    set count [expr {max(0, int(floor(($target - $arrival) / 15.0 + 0.5)))}]
    set iterm [$gate findITerm CLK]
    lassign [$gate getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
      set name [format "clock_lag_%d" [incr added]]
      set buffer [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block ${name}_clk]
      $net setSigType CLOCK
      [$buffer findITerm A] connect [$iterm getNet]
      [$buffer findITerm Y] connect $net
      $iterm disconnect
      $iterm connect $net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
    }
    puts [format "Column %d read gate %s at %.1f ps, %d delay buffers for %.1f ps" \
      $column [$gate getName] $arrival $count $target]
  }
}

# Legalize the delay buffers and report the new arrivals
detailed_placement
estimate_parasitics -placement
foreach column {0 1 2 3} {
  set registers [get_cells u_pool_bus/u_column$column/pr_rdata*_reg]
  set arrivals [lmap register $registers {pin_arrival [get_full_name $register]/CLK}]
  puts [format "Column %d read registers at %.1f ps, bank output registers at %.1f ps" \
    $column [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] $bank_arrival]
}
save_stage 9_cts_tree
