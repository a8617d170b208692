# Scan chain stitching

set block [ord::get_db_block]
set chain_count 16
set core_chains 15

# Sort the scan flops by clock
set core_flops {}
set axil_flops {}
set clocks {}
foreach cell [all_registers -edge_triggered -clock clk] {
  set inst [sta::sta_to_db_inst $cell]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  lappend core_flops $inst
  dict lappend clocks $inst clk
}
foreach cell [all_registers -edge_triggered -clock axil_clk] {
  set inst [sta::sta_to_db_inst $cell]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  lappend axil_flops $inst
  dict lappend clocks $inst axil_clk
}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  if {![dict exists $clocks $inst] || [llength [dict get $clocks $inst]] != 1} {
    utl::error FLW 920 "[$inst getName] is not clocked by exactly one of clk and axil_clk"
  }
  dict unset clocks $inst
}
if {[dict size $clocks] > 0} {
  utl::error FLW 921 "[dict size $clocks] registers on clk or axil_clk are not scan flops"
}

# Group flops by the net on their clock pin, that is by the clock gate in
# front of them. Consecutive flops of a chain then share one branch of the
# tree, and only the steps between groups see the skew between branches.
proc clock_groups {flops} {
  set groups {}
  foreach inst $flops {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  return $groups
}

proc centre {flops} {
  set x 0
  set y 0
  foreach inst $flops {
    lassign [$inst getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  return [list [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]]
}

# List the flops group by group, the groups sorted by their centres along x
proc by_group {flops} {
  set ranked {}
  dict for {net members} [clock_groups $flops] {
    lappend ranked [list [lindex [centre $members] 0] $net $members]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -index 1 $ranked]] {
    lappend ordered {*}[lindex $item 2]
  }
  return $ordered
}

# Order a chain's groups north up its west half and back south down its east
# half, so both ends sit near the south edge, and each group's flops the same way
proc order_chain {flops} {
  set ranked {}
  dict for {net members} [clock_groups $flops] {
    lassign [centre $members] x y
    lappend ranked [list $x $y $net $members]
  }
  set ranked [lsort -integer -index 0 [lsort -index 2 $ranked]]
  set half [expr {[llength $ranked] / 2}]
  set west [lsort -integer -increasing -index 1 [lrange $ranked 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 1 [lrange $ranked $half end]]
  set chain {}
  foreach group $west {
    set members [lmap inst [lindex $group 3] {list $inst {*}[$inst getLocation]}]
    lappend chain {*}[lmap item [lsort -integer -increasing -index 2 [lsort -integer -index 1 $members]] {lindex $item 0}]
  }
  foreach group $east {
    set members [lmap inst [lindex $group 3] {list $inst {*}[$inst getLocation]}]
    lappend chain {*}[lmap item [lsort -integer -decreasing -index 2 [lsort -integer -index 1 $members]] {lindex $item 0}]
  }
  return $chain
}

# Cut the clk flops, listed group by group from west to east, into chains of
# equal length
set chains {}
set ordered [by_group $core_flops]
set total [llength $ordered]
for {set i 0} {$i < $core_chains} {incr i} {
  set first [expr {$i * $total / $core_chains}]
  set last [expr {($i + 1) * $total / $core_chains - 1}]
  lappend chains [order_chain [lrange $ordered $first $last]]
}
lappend chains [order_chain $axil_flops]

# Connect scan_in, the flops and scan_out of each chain
# Each flop passes its state inverted, because SDFH has only QN.
for {set i 0} {$i < $chain_count} {incr i} {
  set chain [lindex $chains $i]
  if {[llength $chain] == 0} {
    utl::error FLW 922 "scan chain $i is empty"
  }
  set scan_in [$block findBTerm "scan_in\[$i\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$i\]"]
    $scan_in connect $net
  }
  foreach inst $chain {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $net
    }
  }
  set scan_out [$block findBTerm "scan_out\[$i\]"]
  $scan_out disconnect
  $scan_out connect $net
}

# Drop the buffers and tie cells that drove scan_out before stitching
eliminate_dead_logic
set removed 0
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
  }
  if {$loads == 0} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        odb::dbNet_destroy [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "Scan stitch: $removed unused tie cells removed"

# Record chain membership for the scan shift simulation
set report_file [file join $::env(REPORTS_DIR) scan_chains.txt]
set report [open $report_file w]
puts $report "# Generated by flow/scan_stitch.tcl. Each line: chain, position from scan_in, clock, instance."
puts $report "# Every flop is an SDFH, which passes its state to the next SI inverted through QN."
for {set i 0} {$i < $chain_count} {incr i} {
  set clock [expr {$i < $core_chains ? "clk" : "axil_clk"}]
  set position 0
  foreach inst [lindex $chains $i] {
    puts $report "$i $position $clock [string map {\\ {}} [$inst getName]]"
    incr position
  }
}
close $report
puts "Scan stitch: [llength [lindex $chains 0]] to [llength [lindex $chains [expr {$core_chains - 1}]]] flops in chains 0 to 14, [llength [lindex $chains 15]] in chain 15"
puts "Scan stitch: chains written to $report_file"

# Count the steps between clock groups
set steps 0
foreach chain $chains {
  set previous ""
  foreach inst $chain {
    set net [[[$inst findITerm CLK] getNet] getName]
    if {$previous ne "" && $net ne $previous} {
      incr steps
    }
    set previous $net
  }
}
puts "Scan stitch: $steps steps between clock groups"
