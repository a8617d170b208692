# Long clock leaves

# Give the far sinks of each long leaf a buffer of their own beside them.
# The tree builder clusters a few registers with distant neighbours, so a
# leaf buffer can drive registers 56 to 74 um away (run r13: 63.6 ps of
# clock slew at the typical corner, against 60). Far sinks on one side of
# the leaf buffer share one new buffer at their centre.
set leaf_reach 35.0
set leaf_cell BUFx4_ASAP7_75t_L
set leaf_block [ord::get_db_block]
set leaf_microns [expr {double([$leaf_block getDbUnitsPerMicron])}]

proc leaf_is_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    return 0
  }
  set name [$master getName]
  return [expr {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
    && ([string match DFF* $name] || [string match SDF* $name] || [string match ICG* $name])}]
}

# Collect the far sinks of every leaf before any change
set leaf_groups {}
foreach net [$leaf_block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  foreach iterm [$net getITerms] {
    if {![leaf_is_sink $iterm]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set dx [expr {($x - $driver_x) / $leaf_microns}]
    set dy [expr {($y - $driver_y) / $leaf_microns}]
    if {abs($dx) + abs($dy) <= $leaf_reach} {
      continue
    }
    if {abs($dx) >= abs($dy)} {
      set side [expr {$dx > 0 ? "east" : "west"}]
    } else {
      set side [expr {$dy > 0 ? "north" : "south"}]
    }
    dict lappend leaf_groups [list [$net getName] $side] [list $iterm $x $y]
  }
}

# Insert one buffer for each group, at the centre of its sinks
set leaf_master [[ord::get_db] findMaster $leaf_cell]
set leaf_count 0
dict for {key members} $leaf_groups {
  lassign $key net_name side
  set sum_x 0
  set sum_y 0
  foreach member $members {
    lassign $member iterm x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $members]}]
  set y [expr {$sum_y / [llength $members]}]
  set buffer [odb::dbInst_create $leaf_block $leaf_master leaf_split_$leaf_count]
  set net [odb::dbNet_create $leaf_block leaf_split_net_$leaf_count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$leaf_block findNet $net_name]
  [$buffer findITerm Y] connect $net
  foreach member $members {
    set iterm [lindex $member 0]
    $iterm disconnect
    $iterm connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "Leaf split: %d sinks of %s to the %s, buffer at (%.1f, %.1f)" \
    [llength $members] $net_name $side [expr {$x / $leaf_microns}] [expr {$y / $leaf_microns}]]
  incr leaf_count
}
estimate_parasitics -placement
puts "Leaf split: $leaf_count buffers for sinks over $leaf_reach um from their leaf buffer"
