# Port gates on the register leaves

# Give each leaf that a port gate's flops reached a gate of its own
# pre_cts.tcl put these flops on the gate's clock net, so the tree builder
# gave them ordinary leaves. The gate hangs on the net one level above the
# leaf and stands in for the leaf buffer, so its flops arrive about with
# their former peers and its own clock pin one buffer delay ahead. ICGx4
# keeps the clock-pin slew of a leaf under 60 ps at the typical corner,
# where the synthesized ICGx1 reaches about 100 ps at 12 fF.
set gate_block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set gate_count 0
set gate_leaves_removed 0
dict for {name flops} $::port_gate_flops {
  set original [$gate_block findInst $name]

  # Group the gate's flops by the tree builder's leaf net. A far group that
  # clock_leaves.tcl split off counts with its leaf, since a gate behind the
  # split buffer would clock its flops a whole stage late.
  set leaves {}
  foreach flop $flops {
    set leaf [[[$gate_block findInst $flop] findITerm CLK] getNet]
    set driver [$leaf getFirstOutput]
    if {$driver ne "NULL" && [string match leaf_split_* [[$driver getInst] getName]]} {
      set leaf [[[$driver getInst] findITerm A] getNet]
    }
    dict lappend leaves [$leaf getName] $flop
  }

  set index 0
  dict for {leaf_name members} $leaves {
    if {$index == 0} {
      set gate $original
    } else {
      set gate [odb::dbInst_create $gate_block $gate_master "[string map {/ _} $name]_leaf_$index"]
      [$gate findITerm ENA] connect [[$original findITerm ENA] getNet]
      [$gate findITerm SE] connect [[$original findITerm SE] getNet]
    }
    $gate swapMaster $gate_master
    set gated_net [odb::dbNet_create $gate_block "[string map {/ _} [$gate getName]]_clk"]
    $gated_net setSigType CLOCK

    # Feed the gate from above the leaf buffer
    set leaf [$gate_block findNet $leaf_name]
    set source $leaf
    set leaf_buffer ""
    set driver [$leaf getFirstOutput]
    if {$driver ne "NULL" && [[$driver getInst] findITerm A] ne "NULL"} {
      set leaf_buffer [$driver getInst]
      set source [[$leaf_buffer findITerm A] getNet]
    }
    [$gate findITerm CLK] connect $source
    [$gate findITerm GCLK] connect $gated_net

    # Move the flops onto the gate
    set sum_x 0
    set sum_y 0
    foreach flop $members {
      set pin [[$gate_block findInst $flop] findITerm CLK]
      $pin disconnect
      $pin connect $gated_net
      lassign [[$gate_block findInst $flop] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $members]}]
    set y [expr {$sum_y / [llength $members]}]

    # Put the gate in place of a leaf buffer that has no load left
    if {$leaf_buffer ne "" && [llength [$leaf getITerms]] == 1} {
      lassign [$leaf_buffer getLocation] x y
      odb::dbInst_destroy $leaf_buffer
      odb::dbNet_destroy $leaf
      incr gate_leaves_removed
    }
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    incr index
    incr gate_count
  }
  puts "Port gates: $name gates [llength $flops] flops on $index leaves"
}
estimate_parasitics -placement
puts "Port gates: $gate_count gates on register leaves, $gate_leaves_removed leaf buffers replaced"
