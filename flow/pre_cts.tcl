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

# Take the SRAM clock pins off the clock. The tree builder would give them a
# macro tree of their own, clocked well ahead of the registers, so post_cts.tcl
# hangs each one on a register leaf of its former net instead.
set ::sram_clock_nets {}
set ::sram_clock_peers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {![dict exists $::sram_clock_peers [$net getName]]} {
    set peers {}
    foreach sink [$net getITerms] {
      set master [[$sink getInst] getMaster]
      if {[[$sink getMTerm] getName] eq "CLK" && ![string match ICG* [$master getName]]} {
        lappend peers [[$sink getInst] getName]
      }
    }
    if {[llength $peers] == 0} {
      utl::error FLW 930 "no register shares the clock net [$net getName] of [$inst getName]"
    }
    dict set ::sram_clock_peers [$net getName] $peers
  }
  dict set ::sram_clock_nets [$inst getName] [$net getName]
  $pin disconnect
}
puts "Pre-CTS: [dict size $::sram_clock_nets] SRAM clock pins disconnected"
