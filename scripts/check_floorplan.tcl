# Floorplan and scan check

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(RESULTS_DIR)/3_place.odb"}]
set chains_expected [expr {[info exists ::env(CHECK_CHAINS)] ? $::env(CHECK_CHAINS) : 1}]
read_db $odb_file
read_sdc $::env(RESULTS_DIR)/3_place.sdc
puts "Checking $odb_file"
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL: $message"
}

proc microns {value} {
  global dbu
  return [format %.2f [expr {double($value) / $dbu}]]
}

# Starting utilization
# Logic cells and macros over the core, without taps and end caps.
puts "Checking utilization"
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match TAPCELL* [$master getName]] || [string match FILL* [$master getName]]} {
    continue
  }
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $used / $core_area}]
puts [format "Utilization: %.1f%% of a %s x %s um core" $utilization [microns [$core dx]] [microns [$core dy]]]
if {$utilization < 50.0 || $utilization > 56.0} {
  fail [format "utilization %.1f%% is outside 50 to 56%%" $utilization]
}

# Macro pin edges and orientations
# Each macro's pin edge is found from its pin shapes, not from its orientation.
puts "Checking macro pin edges"
set facing {
  u_chan_0 east u_chan_1 east
  u_mem_m2i_even west u_mem_m2i_odd west
  u_mem_i2m_even east u_mem_i2m_odd east
  u_mem_o2m_even west u_mem_o2m_odd west
  u_mem_m2o_even east u_mem_m2o_odd east
}
set strips {}
set column_x {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set unit [lindex [split [$inst getName] /] 0]
  set box [$inst getBBox]
  set west 0
  set east 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin xMin] == [$box xMin]} {
      incr west
    } elseif {[$pin xMax] == [$box xMax]} {
      incr east
    }
  }
  set edge [expr {$west > 0 && $east == 0 ? "west" : ($east > 0 && $west == 0 ? "east" : "mixed")}]
  if {![dict exists $facing $unit]} {
    fail "[$inst getName] is not an expected SRAM instance"
    continue
  }
  if {$edge ne [dict get $facing $unit]} {
    fail "[$inst getName] ([$inst getOrient]) has its pins facing $edge, not [dict get $facing $unit]"
  }
  dict set column_x $unit [$box xMin]
  if {$edge eq "west"} {
    lappend strips [list [$inst getName] [expr {[$box xMin] - 5 * $dbu}] [$box yMin] [$box xMin] [$box yMax]]
  } elseif {$edge eq "east"} {
    lappend strips [list [$inst getName] [$box xMax] [$box yMin] [expr {[$box xMax] + 5 * $dbu}] [$box yMax]]
  }
}
if {[dict size $column_x] != 10} {
  fail "expected 10 SRAM macros, found [dict size $column_x]"
} else {
  set order {u_chan_0 u_mem_m2i_even u_mem_i2m_even u_mem_o2m_even u_mem_m2o_even}
  for {set i 1} {$i < [llength $order]} {incr i} {
    set before [lindex $order [expr {$i - 1}]]
    set after [lindex $order $i]
    if {[dict get $column_x $before] >= [dict get $column_x $after]} {
      fail "$before is not west of $after"
    }
  }
}
puts "Macros: [dict size $column_x] checked"

# Keep-outs in front of the pin edges
puts "Checking pin-edge keep-outs"
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    continue
  }
  set box [$inst getBBox]
  foreach strip $strips {
    lassign $strip macro x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      incr intruders
      if {$intruders <= 10} {
        fail "[$inst getName] lies within 5 um of the pin edge of $macro"
      }
      break
    }
  }
}
if {$intruders > 10} {
  fail "[expr {$intruders - 10}] more cells lie within 5 um of SRAM pin edges"
}
puts "Keep-outs: [llength $strips] pin edges, $intruders cells inside"

# Pin sides by group
puts "Checking pin sides"
set die [$block getDieArea]
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set groups {
  west {s_axis_*}
  east {m_axis_* stat_*}
  north {s_axil_* axil_clk axil_rst_n}
  south {scan_*}
  south_centre {clk rst_n}
}
set placed 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set want ""
  dict for {side patterns} $groups {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set want $side
      }
    }
  }
  if {$want eq ""} {
    fail "port $name belongs to no pin group"
    continue
  }
  set box [$bterm getBBox]
  if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    fail "port $name is not placed"
    continue
  }
  set side [expr {[$box xMin] == [$die xMin] ? "west" :
                  [$box xMax] == [$die xMax] ? "east" :
                  [$box yMax] == [$die yMax] ? "north" :
                  [$box yMin] == [$die yMin] ? "south" : "inside"}]
  if {$want eq "south_centre"} {
    if {$side ne "south" || abs(([$box xMin] + [$box xMax]) / 2 - $centre) > 10 * $dbu} {
      fail "port $name is not at the south centre"
    }
  } elseif {$side ne $want} {
    fail "port $name is on the $side edge, not $want"
  }
  incr placed
}
puts "Pins: $placed checked"

# Routing layers
puts "Checking routing layers"
if {$::env(MAX_ROUTING_LAYER) ne "M7"} {
  fail "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), not M7"
}
set top_level [[[ord::get_db_tech] findLayer M7] getRoutingLevel]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        fail "port [$bterm getName] has a pin on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach shape [$wire getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
      fail "net [$net getName] is routed on [[$shape getTechLayer] getName]"
      break
    }
  }
}

# Scan chains
# Follow each chain from scan_in through buffers and inverters to scan_out.
puts "Checking scan chains"
proc next_on_chain {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|INV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict set flops $inst 0
  }
}
set axil_flops {}
foreach cell [all_registers -edge_triggered -clock axil_clk] {
  dict set axil_flops [sta::sta_to_db_inst $cell] 1
}

set stitched 0
for {set i 0} {$i < 16} {incr i} {
  set net [[$block findBTerm "scan_in\[$i\]"] getNet]
  if {$net ne "NULL" && [llength [next_on_chain $net]] > 0} {
    incr stitched
  }
}
if {$stitched == 0 && !$chains_expected} {
  puts "Scan chains: not stitched yet in this database, chain checks skipped"
} elseif {$stitched == 0} {
  fail "no scan chain is stitched, but chains are expected"
} else {
  set lengths {}
  for {set i 0} {$i < 16} {incr i} {
    set net [[$block findBTerm "scan_in\[$i\]"] getNet]
    set length 0
    set mixed 0
    while 1 {
      set next [expr {$net eq "NULL" ? {} : [next_on_chain $net]}]
      if {[llength $next] != 1} {
        fail "chain $i breaks after $length flops ([llength $next] successors)"
        break
      }
      set next [lindex $next 0]
      if {[string match *dbBTerm* $next]} {
        if {[$next getName] ne "scan_out\[$i\]"} {
          fail "chain $i ends at [$next getName]"
        }
        break
      }
      set inst [$next getInst]
      if {![dict exists $flops $inst]} {
        fail "chain $i passes through [$inst getName], which is not a scan flop"
        break
      }
      if {[dict get $flops $inst]} {
        fail "[$inst getName] is on more than one chain"
        break
      }
      dict set flops $inst 1
      if {[dict exists $axil_flops $inst] != ($i == 15)} {
        incr mixed
      }
      incr length
      set net [[$inst findITerm QN] getNet]
    }
    if {$mixed > 0} {
      fail "chain $i holds $mixed flops of the wrong clock"
    }
    lappend lengths $length
  }
  set missing [llength [lsearch -all [dict values $flops] 0]]
  if {$missing > 0} {
    fail "$missing scan flops are on no chain"
  }
  set core_lengths [lrange $lengths 0 14]
  if {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
    fail "chains 0 to 14 are unbalanced: $core_lengths"
  }
  puts "Scan chains: lengths $lengths"
}

if {[llength $failures] > 0} {
  puts "check_floorplan: [llength $failures] failures"
  exit 1
}
puts "check_floorplan: all checks passed"
