# Flipped macro case

# Turn one SRAM of the pi2 block so that its pins face away from the
# inner array, as a floorplan that the check must reject.
read_db $::env(CHECK_SOURCE)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_mem_m2i_even/* [$inst getName]]} {
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus FIRM
    puts "Flipped [$inst getName] to MY"
  }
}
write_db $::env(CHECK_ODB)
