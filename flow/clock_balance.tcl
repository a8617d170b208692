# Clock balance

# The tree builder's latency balancing put its delay chains ahead of the root
# gates and the ungated register-level gates, where they toggle while the
# decoder idles (run r22: 116 stages, 0.166 mW of the 1.082 mW idle power at
# the slow corner). Its chains are replaced here, with the delay of each
# gated branch behind its root gate.

set ::balance_block [ord::get_db_block]
set balance_block $::balance_block
set ::balance_cell BUFx4_ASAP7_75t_L
set ::balance_load_cell BUFx12_ASAP7_75t_L
set ::balance_stage_delay 27.0

# Delay cells for the long chains
# An HB4xp67 switches a quarter of a BUFx4's energy for each picosecond of
# delay, so a chain is built from them, with buffers for the remainder and
# the load. At the slow corner it takes 58 to 66 ps behind a buffer and up to
# 92 ps behind a root gate's long wire. It is counted at 75 ps, because a
# chain built long cannot be taken back: counted at 62 ps, with a BUFx4 ahead
# of the first one, the counters' registers came out 13 ps later (r25 trial
# t25).
set ::balance_delay_cell HB4xp67_ASAP7_75t_L
set ::balance_delay_cell_delay 75.0

# Take one buffer out of a clock net, its loads moving to its input net
proc balance_bypass {inst} {
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst getFirstOutput] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}

proc balance_is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc balance_is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc balance_is_sink {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 1
  }
  set name [$master getName]
  return [expr {[[$iterm getMTerm] getName] eq "CLK" && ([string match DFF* $name] || [string match SDF* $name])}]
}

# Size a slow clock buffer up by its need
# A BUFx6f is as fast as a BUFx12 up to about 20 fF at the slow corner, for
# half of its internal energy, so the BUFx12 is taken only where the BUFx6f
# still takes longer than the limit.
proc balance_size_up {inst limit} {
  set name [$inst getName]
  foreach master {BUFx6f_ASAP7_75t_L BUFx12_ASAP7_75t_L} {
    $inst swapMaster [[ord::get_db] findMaster $master]
    set delay [expr {[get_property [get_pins $name/Y] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
    if {$delay <= $limit} {
      break
    }
  }
  return $master
}

proc balance_mean {pin_names} {
  set sum 0.0
  foreach name $pin_names {
    set sum [expr {$sum + [get_property [get_pins $name] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pin_names]}]
}

# Clock the root gates straight from their driver
# The tree builder buffers the port net and the root gates' net again,
# though the two drivers stand at the port and the gates in one row beside
# them.
set bypassed 0
foreach driver_name {clk_root_gate_driver clk_ungated_driver} {
  while 1 {
    set driver [[[$balance_block findInst $driver_name] findITerm A] getNet]
    set source [$driver getFirstOutput]
    if {$source eq "NULL" || ![balance_is_buffer [$source getInst]]} {
      break
    }
    balance_bypass [$source getInst]
    incr bypassed
  }
}
foreach gate [$balance_block getInsts] {
  if {![string match u_cg_*/u_icg [$gate getName]]} {
    continue
  }
  while 1 {
    set source [[[$gate findITerm CLK] getNet] getFirstOutput]
    if {$source eq "NULL" || [[$source getInst] getName] eq "clk_root_gate_driver"} {
      break
    }
    balance_bypass [$source getInst]
    incr bypassed
  }
}
estimate_parasitics -placement
puts "Clock balance: $bypassed buffers between the port, the drivers and the root gates removed"

# Take out the tree builder's delay chains on clk
# Its latency balancing is kept for the structure it gives, a register tree
# beside the gate tree in every branch, but its chains stand ahead of the
# gates. The chains are placed again below.
set removed 0
foreach inst [$balance_block getInsts] {
  set name [$inst getName]
  if {[string match *delaybuf_*_clk $name] && ![string match *_axil_clk $name]} {
    balance_bypass $inst
    incr removed
  }
}
estimate_parasitics -placement
puts "Clock balance: $removed delay stages of the tree builder removed"

# Size down the ungated tree
# Its sinks are few and far apart, so its buffers drive long wires to a few
# pins each, and the ungated sinks must be delayed to the gated ones
# anyway. Smaller buffers there toggle less charge while the decoder idles.
set small_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set resized 0
set nets [list [[[$balance_block findInst clk_ungated_driver] findITerm Y] getNet]]
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[balance_is_buffer $inst]} {
      if {[[$inst getMaster] getName] eq "BUFx12_ASAP7_75t_L"} {
        $inst swapMaster $small_master
        incr resized
      }
      lappend nets [[$inst getFirstOutput] getNet]
    }
  }
}
estimate_parasitics -placement
puts "Clock balance: $resized ungated tree buffers sized down to BUFx4"

# Size up the slow buffers of the gated branches
# The tree builder roots each tree in a BUFx4, and the roots of the large
# branches drive long wires. BUFx12 everywhere doubled the leakage of the
# closed branches, so only the slow ones change.
set upsized {}
foreach gate [$balance_block getInsts] {
  if {![string match u_cg_*/u_icg [$gate getName]]} {
    continue
  }
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![balance_is_buffer $inst] && ![balance_is_gate $inst]} {
        continue
      }
      set output [$inst getFirstOutput]
      lappend nets [$output getNet]
      if {[balance_is_buffer $inst] && [[$inst getMaster] getName] eq "BUFx4_ASAP7_75t_L"} {
        set name [$inst getName]
        set delay [expr {[get_property [get_pins $name/Y] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
        if {$delay > 40.0} {
          dict incr upsized [balance_size_up $inst 40.0]
        }
      }
    }
  }
}
estimate_parasitics -placement
puts "Clock balance: gated-branch buffers slower than 40 ps sized up: $upsized"

# Size up the slow register-level gates
# A synthesized ICGx1 drives the root buffer of its subtree, which the tree
# builder places at the centre of the gate's registers. The gate of the
# reorder buffer's 1024 registers took 105 ps to do so.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set upsized 0
foreach inst [$balance_block getInsts] {
  if {![balance_is_gate $inst] || [string match u_cg_* [$inst getName]] || [$inst getMaster] eq $gate_master} {
    continue
  }
  set name [$inst getName]
  set delay [expr {[get_property [get_pins $name/GCLK] arrival_max_rise] - [get_property [get_pins $name/CLK] arrival_max_rise]}]
  if {$delay > 45.0} {
    $inst swapMaster $gate_master
    incr upsized
  }
}
estimate_parasitics -placement
puts "Clock balance: $upsized register-level gates slower than 45 ps sized up to ICGx4"

# Plan the delay stages of one net's subtree
# Every load gets the delay its subtree still needs to reach the target,
# and loads that need more than the least of them get a chain of their
# own once the difference reaches three quarters of a stage. A root gate
# takes the whole need of its subtree behind it, so no chain toggles ahead
# of a closed root gate, and the ungated sinks share one chain at the port.
# Leaf nets are not split, so their registers keep one buffer.
proc balance_plan {net gated} {
  set items {}
  set leaf 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[balance_is_sink $iterm]} {
      set arrival [get_property [get_pins [$iterm getName]] arrival_max_rise]
      lappend items [list $iterm [expr {max(0.0, $::balance_target - $arrival)}]]
    } elseif {[balance_is_gate $inst]} {
      set leaf 0
      set output [[$inst findITerm GCLK] getNet]
      set barrier [string match u_cg_*/u_icg [$inst getName]]
      set need [balance_plan $output [expr {$gated || $barrier}]]
      if {$barrier} {
        set count [expr {int(floor($need / $::balance_stage_delay + 0.5))}]
        if {$count > 0} {
          lappend ::balance_plans [list [$output getName] {} $count 1]
        }
        set need 0.0
      }
      lappend items [list $iterm $need]
    } elseif {[balance_is_buffer $inst]} {
      set leaf 0
      set output [[$inst getFirstOutput] getNet]
      if {$output ne "NULL"} {
        lappend items [list $iterm [balance_plan $output $gated]]
      }
    }
  }
  if {[llength $items] == 0} {
    return 0.0
  }
  if {$leaf} {
    set sum 0.0
    foreach item $items {
      set sum [expr {$sum + [lindex $item 1]}]
    }
    return [expr {$sum / [llength $items]}]
  }
  set least [tcl::mathfunc::min {*}[lmap item $items {lindex $item 1}]]
  set groups {}
  foreach item $items {
    lassign $item iterm need
    set count [expr {int(floor(($need - $least) / $::balance_stage_delay + 0.25))}]
    if {$count > 0} {
      dict lappend groups $count $iterm
    }
  }
  dict for {count iterms} $groups {
    lappend ::balance_plans [list [$net getName] $iterms $count $gated]
  }
  return $least
}

# Insert the planned chains
proc balance_insert {} {
  set stages 0
  foreach plan $::balance_plans {
    lassign $plan net_name iterms count gated
    set pins [lmap iterm $iterms {get_pins [$iterm getName]}]
    set loads $iterms
    if {[llength $loads] == 0} {
      set loads [lmap iterm [[$::balance_block findNet $net_name] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set microns [$::balance_block getDbUnitsPerMicron]
    set location [list [expr {$sum_x / [llength $loads] / $microns}] [expr {$sum_y / [llength $loads] / $microns}]]
    # Drive several loads of a gated branch from a BUFx12, since a BUFx4
    # took up to 63 ps in place of 27 there. The ungated ones keep BUFx4,
    # which toggles less while the decoder idles.
    set load_cell $::balance_cell
    if {$gated && [llength $loads] > 1} {
      set load_cell $::balance_load_cell
    }

    # Order the stages from the source: delay cells, buffers, the load stage.
    # Each insert_buffer puts its buffer between the last one and the loads,
    # with load pins named or not.
    set need [expr {$count * $::balance_stage_delay}]
    set delay_cells [expr {max(0, int(floor(($need - $::balance_stage_delay) / $::balance_delay_cell_delay)))}]
    set buffers [expr {max(1, int(floor(($need - $delay_cells * $::balance_delay_cell_delay) / $::balance_stage_delay + 0.5)))}]
    set cells [lrepeat $delay_cells $::balance_delay_cell]
    if {$buffers > 1} {
      lappend cells {*}[lrepeat [expr {$buffers - 1}] $::balance_cell]
    }
    lappend cells $load_cell

    foreach cell $cells {
      set name clock_balance_$::balance_stages
      if {[llength $pins] == 0} {
        insert_buffer -buffer_cell $cell -net $net_name -location $location -buffer_name $name -net_name ${name}_net
      } else {
        insert_buffer -buffer_cell $cell -net $net_name -load_pins $pins -location $location -buffer_name $name -net_name ${name}_net

        # Take the next stage's net from a load pin, since insert_buffer
        # ignores -net_name when it drives a single load pin
        set net_name [[[lindex $iterms 0] getNet] getName]
      }
      incr ::balance_stages
      incr stages
    }
  }
  return $stages
}

# Take the latest leaf net's mean arrival as the target
set leaf_means {}
foreach net [$balance_block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set sinks {}
  set leaf 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[balance_is_sink $iterm]} {
      lappend sinks [$iterm getName]
    } else {
      set leaf 0
    }
  }
  if {$leaf && [llength $sinks] > 0} {
    lappend leaf_means [list [balance_mean $sinks] [$net getName] [llength $sinks]]
  }
}
set leaf_means [lsort -real -index 0 -decreasing $leaf_means]
foreach item [lrange $leaf_means 0 4] {
  puts [format "Clock balance: leaf %s, %d sinks, mean %.1f ps" [lindex $item 1] [lindex $item 2] [lindex $item 0]]
}
set ::balance_target [lindex $leaf_means 0 0]
set ::balance_stages 0
set port_net [[$balance_block findBTerm clk] getNet]
for {set round 0} {$round < 2} {incr round} {
  set ::balance_plans {}
  set left [balance_plan $port_net 0]
  set stages [balance_insert]
  estimate_parasitics -placement
  puts [format "Clock balance round %d: target %.1f ps, %d stages in %d chains, %.1f ps left at the port" \
    $round $::balance_target $stages [llength $::balance_plans] $left]
}

# Speed up the paths of the latest sinks
# A chain's loads and the repairs after it move some sinks later than the
# target, and the latest then set the insertion delay. Every slow buffer or
# register-level gate on their clock paths is sized up. post_cts.tcl runs
# this again after its repairs.
proc balance_speed_late {} {
  set limit [expr {$::balance_target + 15.0}]
  set gate [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
  set sped {}
  foreach pin [all_registers -edge_triggered -clock_pins -clock clk] {
    if {[get_property $pin arrival_max_rise] <= $limit} {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      set input [expr {[balance_is_gate $inst] ? "CLK" : "A"}]
      if {[$inst findITerm $input] eq "NULL" || [string match u_cg_*/u_icg $name]} {
        break
      }
      set delay [expr {[get_property [get_pins $name/[[$driver getMTerm] getName]] arrival_max_rise]
        - [get_property [get_pins $name/$input] arrival_max_rise]}]
      if {$master in {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L} && $delay > 30.0} {
        dict set sped $name buffer
      } elseif {[string match ICGx1* $master] && $delay > 35.0} {
        dict set sped $name $gate
      }
      set net [[$inst findITerm $input] getNet]
    }
  }
  dict for {name master} $sped {
    set inst [$::balance_block findInst $name]
    if {$master eq "buffer"} {
      balance_size_up $inst 30.0
    } else {
      $inst swapMaster $master
    }
  }
  estimate_parasitics -placement
  puts [format "Clock balance: %d cells sized up on the paths of sinks later than %.1f ps" [dict size $sped] $limit]
}
balance_speed_late

# Report the spread of clk's register and SRAM clock pins
set arrivals [lsort -real [lmap pin [all_registers -edge_triggered -clock_pins -clock clk] {get_property $pin arrival_max_rise}]]
set count [llength $arrivals]
puts [format "Clock balance: %d clk sinks, %.1f to %.1f ps, 1%% at %.1f and 99%% at %.1f ps, %d stages" $count \
  [lindex $arrivals 0] [lindex $arrivals end] [lindex $arrivals [expr {$count / 100}]] [lindex $arrivals [expr {$count * 99 / 100}]] $::balance_stages]
