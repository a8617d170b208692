# Port register balance

# Sign-off holds the clock arrival of every clk register on a port path
# within 50 ps of the mean arrival of all clk registers, each arrival taken
# as the middle of its early and late value. The tree builder leaves the
# gated stream registers and the scan chain ends early (run r09, 104 of 258
# over), and a few registers late. Early ones get delay cells on a branch of
# their own below their leaf buffer, up to just below the mean. Late ones get
# a buffer of their own from the net two buffers above their leaf. Run r13
# balanced to the latest port register instead of the mean, and its delayed
# registers arrived 58 ps after the mean once extracted.

set port_stage_cell BUFx2_ASAP7_75t_L
set port_lift_cell BUFx12_ASAP7_75t_L
set port_lift_levels 2

source $::env(TDEC_FLOW)/port_registers.tcl

set port_pins [port_register_clock_pins]
if {[llength $port_pins] == 0} {
  utl::error FLW 940 "no port registers found on clk"
}
set port_block [ord::get_db_block]
set port_stage_delay 20.0
set port_stages 0
set arrivals [port_arrivals $port_pins]
port_report "before" $arrivals

# Give each group of late registers a buffer from the net two buffers above
# its leaf, and keep it only where the group arrives earlier. All groups are
# lifted at once and timed once, since a timing update takes most of a
# minute.
set lifts {}
set mean [mean_clock_arrival clk slow]
dict for {net_name members} [port_groups $arrivals -1e9 [expr {$mean + 0.3 * $::port_band}]] {
  set first [lindex $members 0 0]
  set leaf_net [[sta::sta_to_db_pin [get_pins $first]] getNet]
  set upper_net $leaf_net
  for {set level 0} {$level < $port_lift_levels} {incr level} {
    set driver [$upper_net getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
      break
    }
    set upper_net [[[$driver getInst] findITerm A] getNet]
  }
  if {$level < $port_lift_levels} {
    continue
  }
  set iterms [lmap member $members {sta::sta_to_db_pin [get_pins [lindex $member 0]]}]
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set index [llength $lifts]
  set buffer [odb::dbInst_create $port_block [[ord::get_db] findMaster $port_lift_cell] port_lift_$index]
  set net [odb::dbNet_create $port_block port_lift_net_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $upper_net
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  $buffer setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
  $buffer setPlacementStatus PLACED
  lappend lifts [list $buffer $net $leaf_net $iterms $members $upper_net]
}
estimate_parasitics -placement
set lifted_arrivals [port_arrivals $port_pins]
set lifted 0
set undone 0
foreach lift $lifts {
  lassign $lift buffer net leaf_net iterms members upper_net
  set before [tcl::mathfunc::max {*}[lmap member $members {lindex $member 1}]]
  set after [tcl::mathfunc::max {*}[lmap member $members {dict get $lifted_arrivals [lindex $member 0]}]]
  if {$after < $before - 5.0} {
    puts [format "Port balance: %d late registers of %s lifted to %s, latest %.1f -> %.1f ps" \
      [llength $members] [$leaf_net getName] [$upper_net getName] $before $after]
    incr lifted
    continue
  }
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $leaf_net
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  incr undone
}
if {$undone > 0} {
  estimate_parasitics -placement
}
set arrivals [port_arrivals $port_pins]
port_report "after $lifted lifts" $arrivals

# Give each early group on a leaf net one delay chain, up to just below the mean
for {set round 0} {$round < 3} {incr round} {
  set mean [mean_clock_arrival clk slow]
  set target [expr {$mean - 0.1 * $::port_band}]
  set inserted 0
  dict for {net_name members} [port_groups $arrivals [expr {$mean - 0.3 * $::port_band}] 1e9] {
    set shortest [tcl::mathfunc::min {*}[lmap member $members {expr {$target - [lindex $member 1]}}]]
    set count [expr {int(floor($shortest / $port_stage_delay + 0.5))}]
    set first [lindex $members 0 0]
    set pins [lmap member $members {get_pins [lindex $member 0]}]
    for {set i 0} {$i < $count} {incr i} {
      set net [get_full_name [get_nets -of_objects [get_pins $first]]]
      insert_buffer -buffer_cell $port_stage_cell -net $net -load_pins $pins \
        -buffer_name port_delay_$port_stages -net_name port_delay_net_$port_stages
      incr port_stages
      incr inserted
    }
  }
  estimate_parasitics -placement
  set arrivals [port_arrivals $port_pins]
  port_report "round $round, $inserted cells" $arrivals
  if {$inserted == 0} {
    break
  }
}

# Upsize the register gate above each port register still over 40 ps late
# A lift below a synthesized ICGx1 gains little, because the gate's own
# output is late. In a trial tree of commit 3fe9795 one scan chain end stayed
# 54 ps after the mean at the slow corner behind such a gate, and ICGx4 in
# LVT brought the latest port register to 41 ps. ICGx4 is the gate that the
# benches already model (ICGx2 gave the same figure).
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set mean [mean_clock_arrival clk slow]
set upsized 0
dict for {name arrival} $arrivals {
  if {$arrival <= $mean + 0.8 * $::port_band} {
    continue
  }
  set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
  for {set level 0} {$level < 3} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[string match ICGx1_* [[$inst getMaster] getName]]} {
      $inst swapMaster $gate_master
      incr upsized
      break
    }
    if {[$inst findITerm A] eq "NULL"} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
}
if {$upsized > 0} {
  estimate_parasitics -placement
  set arrivals [port_arrivals $port_pins]
  port_report "after $upsized register gates upsized" $arrivals
}
