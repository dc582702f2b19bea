# Placed partition with one descriptor macro turned

read_db $::env(BUILD_DIR)/6_global_place.odb
set block [ord::get_db_block]

# Flip the east descriptor macro so its pins face the core edge
set east {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
    if {$east eq "" || [[$inst getBBox] xMin] > [[$east getBBox] xMin]} {
      set east $inst
    }
  }
}
$east setPlacementStatus PLACED
$east setOrient MY
$east setPlacementStatus FIRM
puts "Turned [$east getName] to [$east getOrient]"
write_db $::env(OUT_DB)
