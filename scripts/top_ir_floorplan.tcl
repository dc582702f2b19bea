# Static IR of the top's floorplan grid

source flow/platform.tcl
source flow/util.tcl
source flow/bitonto_rrb.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set db_file [setting IR_DB build/bitonto_rrb/3_pdn.odb]
set out_dir [setting IR_OUT build/power/top_ir_floorplan]
file mkdir $out_dir

# Supply of the SS corner, at which the drop budget is judged
set supply_volts 0.63
set limit_pct 1.6

# Set the planned power of banks, partitions and top cells
# A partition uses the planned figure until its measured power is set.
set bank_mw 8.0
set partition_mw [setting IR_PARTITION_MW 20.0]
set cell_uw [setting IR_CELL_UW 0.667]

puts "Reading $db_file"
if {![file exists $db_file]} {
  puts "FAIL top IR: no database $db_file"
  exit 1
}
# Read the typical views first, since they set the units of set_layer_rc
suppress_message STA 1212
foreach lib [concat [cell_libs typical] $sram_libs] {
  read_liberty $lib
}
read_db $db_file
set block [ord::get_db_block]

# Give every layer the platform's resistance, and M8 and M9 the extraction rules' values
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# Read the die, the macro row and the M9 straps
set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set banks {}
set partitions {}
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "fakeram7_256x256"} {
    lappend banks $inst
  } elseif {[$master getName] eq $partition_master} {
    lappend partitions $inst
  } elseif {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
    incr cell_count
  }
}
if {[llength $banks] != 8 || [llength $partitions] != 4} {
  puts "FAIL top IR: found [llength $banks] banks and [llength $partitions] partitions, expected 8 and 4"
  exit 1
}
set row_bottom 1e9
set row_top -1e9
foreach inst $banks {
  set box [$inst getBBox]
  set row_bottom [expr {min($row_bottom, [microns [$box yMin]])}]
  set row_top [expr {max($row_top, [microns [$box yMax]])}]
}

set strap_args {}
foreach net_name {VDD VSS} {
  set centres {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
        set strap_width [microns [expr {[$box xMax] - [$box xMin]}]]
      }
    }
  }
  set centres [lsort -integer -unique $centres]
  if {[llength $centres] < 2} {
    puts "FAIL top IR: no M9 straps on $net_name"
    exit 1
  }
  set strap_pitch [microns [expr {[lindex $centres 1] - [lindex $centres 0]}]]
  lappend strap_args --strap $net_name [microns [lindex $centres 0]]
}
puts [format "Die %.3f x %.3f um, macro row y %.2f to %.2f um, M9 straps %.2f um wide every %.2f um a rail" \
  $die_width $die_height $row_bottom $row_top $strap_width $strap_pitch]

# Write the bump sources, or take given ones
set source_dir [setting IR_SOURCES ""]
if {$source_dir eq ""} {
  set source_dir $out_dir
  puts [exec python3 scripts/bump_sources.py --die $die_width $die_height --macro-row $row_bottom $row_top \
    {*}$strap_args --strap-pitch $strap_pitch --strap-width $strap_width \
    --vsrc VDD $supply_volts $out_dir/VDD.vsrc --vsrc VSS 0 $out_dir/VSS.vsrc]
} else {
  puts "Taking sources from $source_dir"
}

# Compare the sign-off configuration's sources with this grid's
set config signoff/bitonto_rrb.toml
file copy -force $config $out_dir/config.toml
exec python3 scripts/bump_sources.py --die $die_width $die_height --macro-row $row_bottom $row_top \
  {*}$strap_args --strap-pitch $strap_pitch --strap-width $strap_width --update $out_dir/config.toml
if {[exec cat $config] ne [exec cat $out_dir/config.toml]} {
  puts "note: the sources in $config do not match this grid, update them with"
  puts "  scripts/bump_sources.py --die $die_width $die_height --macro-row $row_bottom $row_top $strap_args\
    --strap-pitch $strap_pitch --strap-width $strap_width --update $config"
}

# Set the plan's power on the banks and the partitions, since their Liberty views do not carry it
foreach inst $banks {
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$bank_mw * 1e-3}]
}
foreach inst $partitions {
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$partition_mw * 1e-3}]
}

# Spread the top's cells over the free core as small loads on every eighth row
set core [$block getCoreArea]
set keepouts {}
foreach inst [concat $banks $partitions] {
  set box [$inst getBBox]
  set halo [dbu $macro_halo]
  lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set load_master [[ord::get_db] findMaster $tap_cell]
set load_width [$load_master getWidth]
set load_height [$load_master getHeight]
set load_pitch [dbu 4.32]
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set loads {}
set row_index 0
foreach row [$block getRows] {
  if {[incr row_index] % 8 != 1} {
    continue
  }
  set origin [$row getOrigin]
  set row_y [lindex $origin 1]
  set row_end [expr {[lindex $origin 0] + [$row getSiteCount] * [[$row getSite] getWidth]}]
  for {set x [lindex $origin 0]} {$x + $load_width <= $row_end} {incr x $load_pitch} {
    set free 1
    foreach box $keepouts {
      lassign $box x0 y0 x1 y1
      if {$x + $load_width > $x0 && $x < $x1 && $row_y + $load_height > $y0 && $row_y < $y1} {
        set free 0
        break
      }
    }
    if {!$free} {
      continue
    }
    set inst [odb::dbInst_create $block $load_master ir_load_[llength $loads]]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $row_y
    $inst setPlacementStatus PLACED
    [$inst findITerm VDD] connect $vdd
    [$inst findITerm VSS] connect $vss
    lappend loads $inst
  }
}
set cell_mw [expr {$cell_count * $cell_uw * 1e-3}]
set free_area [expr {[llength $loads] * [microns $load_pitch] * 8 * [microns $load_height]}]
puts [format "Top cells: %d cells at %.3f uW each (the partition's 16 mW over 24,000 cells) is %.1f mW" \
  $cell_count $cell_uw $cell_mw]
puts [format "  spread over %d loads on %.0f um2 of free core, %.2f W/mm2" \
  [llength $loads] $free_area [expr {$cell_mw / $free_area * 1e3}]]
puts [format "Banks: %d at %.1f mW, partitions: %d at %.1f mW" [llength $banks] $bank_mw [llength $partitions] $partition_mw]
set load_watts [expr {$cell_mw * 1e-3 / [llength $loads]}]
foreach inst $loads {
  set_pdnsim_inst_power -inst [$inst getName] -power $load_watts
}

# Solve each rail at the SS supply
set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0.0
set worst_pct 0.0
set failed 0
foreach net_name {VDD VSS} {
  puts "Solving $net_name"
  tee -variable report -quiet [list analyze_power_grid -net $net_name -vsrc $source_dir/$net_name.vsrc \
    -voltage_file $out_dir/$net_name.voltage.csv -error_file $out_dir/$net_name.error.rpt]
  if {![regexp {Worstcase IR drop:\s*(\S+)\s*V} $report match drop_volts] ||
      ![regexp {Total power\s*:\s*(\S+)\s*W} $report match total_watts]} {
    puts $report
    puts "FAIL top IR: no drop in the report of $net_name"
    exit 1
  }
  set drop_pct [expr {100.0 * $drop_volts / $supply_volts}]
  set worst_pct [expr {max($worst_pct, $drop_pct)}]
  set verdict [expr {$drop_pct > $limit_pct ? "FAIL" : "PASS"}]
  if {$verdict eq "FAIL"} {
    set failed 1
  }
  puts [format "%s %s drop %.2f mV, %.3f%% of %.2f V (limit %.1f%%), %.1f mW drawn" \
    $verdict $net_name [expr {$drop_volts * 1e3}] $drop_pct $supply_volts $limit_pct [expr {$total_watts * 1e3}]]
}

if {$failed} {
  puts [format "TOP IR FAIL: worst drop %.3f%% of %.2f V, over %.1f%%" $worst_pct $supply_volts $limit_pct]
  exit 1
}
puts [format "TOP IR PASS: worst drop %.3f%% of %.2f V, limit %.1f%%" $worst_pct $supply_volts $limit_pct]
