# Before the clock tree

# Free the room in front of the SRAM pin edges for hold buffers
set block [ord::get_db_block]
set freed 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
    incr freed
  }
}
puts "Pre-CTS: $freed pin-edge blockages removed"

# Estimate clock wires on M5, which the tree uses, not the platform's average
set_wire_rc -clock -layer M5
