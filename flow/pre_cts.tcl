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

# Take the port gates off the clock
# Their flops go onto the gate's own clock net, so the tree builder clusters
# them with their neighbours, and port_gates.tcl puts a gate on each leaf that
# they reach. Left in place, a gate would be clocked a whole subtree ahead
# of the port registers.
set ::port_gate_flops {}
foreach inst [$block getInsts] {
  if {![string match *port_gate_* [$inst getName]] || ![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set gated_net [[$inst findITerm GCLK] getNet]
  set flops {}
  foreach sink [$gated_net getITerms] {
    if {![$sink isInputSignal]} {
      continue
    }
    lappend flops [[$sink getInst] getName]
    $sink disconnect
    $sink connect $clock_net
  }
  if {[llength $flops] == 0} {
    utl::error FLW 934 "port gate [$inst getName] clocks no flop"
  }
  [$inst findITerm CLK] disconnect
  [$inst findITerm GCLK] disconnect
  odb::dbNet_destroy $gated_net
  dict set ::port_gate_flops [$inst getName] $flops
}
puts "Pre-CTS: [dict size $::port_gate_flops] port gates taken off the clock, [llength [concat {*}[dict values $::port_gate_flops]]] flops on their clock nets"

# Move the enable logic and the reset flop of each root clock gate beside it.
# The gates capture ENA at the clock root, so these paths must stay short.
# Moved before the tree, the reset flop gets a leaf near the root. Moved
# after it, it kept a far leaf, launched 820 ps after the clock root and
# missed ENA by 200 ps.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach gate {u_cg_inner u_cg_middle u_cg_outer u_cg_loader u_cg_reorder u_cg_prefetch u_cg_counters u_cg_seq} {
  set icg [$block findInst $gate/u_icg]
  if {$icg eq "NULL"} {
    utl::error FLW 933 "no clock gate $gate/u_icg"
  }
  lassign [$icg getLocation] x y
  set rows 1
  foreach inst [$block getInsts] {
    if {$inst eq $icg || ![string match "$gate/*" [$inst getName]]} {
      continue
    }
    $inst setLocation $x [expr {$y + $rows * $row_height}]
    $inst setPlacementStatus PLACED
    incr rows
  }
  puts "Pre-CTS: [expr {$rows - 1}] cells of $gate moved beside its clock gate"
}
