# Threshold-voltage ECO on the routed design

# Every flavor of an ASAP7 cell has the same footprint and pins, so these
# swaps leave placement and wiring as they are and need no routing.

set block [ord::get_db_block]
set db [ord::get_db]
set period 1000.0
set_propagated_clock [all_clocks]

# Extract a routed database in a session of its own and read the result
# extract_parasitics drops the router's patch wires from the database that
# it runs on, which left 23,394 M2 minimum-area violations in r09's GDS.
proc read_extracted {odb spef} {
  set script [file rootname $spef].tcl
  set file [open $script w]
  puts $file "read_db $odb"
  puts $file "define_process_corner -ext_model_index 0 X"
  puts $file "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $file "write_spef $spef"
  close $file
  exec $::env(OPENROAD_EXE) -no_init -no_splash -exit $script >@ stdout 2>@ stderr
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# Extract the parasitics for both corners, or estimate them before routing
set eco_spef $::env(RESULTS_DIR)/5_2_eco.spef
if {[design_is_routed]} {
  read_extracted $::env(RESULTS_DIR)/5_2_route.odb $eco_spef
} else {
  puts "ECO: the design is not routed, so parasitics are estimated from placement"
  estimate_parasitics -placement
}

# Collect the clock network from the clock ports up to the registers
global clock_cells
set clock_cells {}
set frontier {}
foreach port {clk axil_clk} {
  lappend frontier [[$block findBTerm $port] getNet]
}
while {[llength $frontier] > 0} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
      continue
    }
    if {[dict exists $clock_cells [$inst getName]]} {
      continue
    }
    dict set clock_cells [$inst getName] 1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend frontier [$output getNet]
      }
    }
  }
}
puts "ECO: [dict size $clock_cells] clock network cells are left alone"

# Name the flavor one step slower and one step faster
proc slower_flavor {master} {
  if {[regsub {_SL$} $master {_L} name]} { return $name }
  if {[regsub {_L$} $master {_R} name]} { return $name }
  return ""
}

proc faster_flavor {master} {
  if {[regsub {_R$} $master {_L} name]} { return $name }
  if {[regsub {_L$} $master {_SL} name]} { return $name }
  return ""
}

# Count the cells of each flavor
proc flavor_counts {} {
  set counts [dict create R 0 L 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_(R|L|SL)$} [[$inst getMaster] getName] -> flavor] && ![[$inst getMaster] isFiller]} {
      dict incr counts $flavor
    }
  }
  return $counts
}

# Time the whole design again after master swaps
# The timer keeps its worst slack and TNS incrementally, and they go stale
# once a flop's master is swapped (-1676.9 ps against +8.8 ps from
# report_checks after r22's capture-flop trial). A full update takes 11 to
# 15 s here, so only the summaries wait for one and the guards read the
# path ends.
set ::timing_stale 0
proc update_timing {} {
  if {$::timing_stale} {
    sta::find_timing_cmd 1
    set ::timing_stale 0
  }
}

# Read the worst setup slack from the path ends, as report_checks does
proc worst_setup_slack {} {
  set worst 1e30
  foreach path [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# Report hold per corner. The flow's constraints leave scan_en free, so the
# figures include its paths to the SE pins and the clock-gate test enables,
# which sign-off times in the shift mode.
proc report_state {label} {
  update_timing
  set counts [flavor_counts]
  set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
  puts [format "ECO %s: setup WNS %.1f ps, TNS %.1f ps, %d endpoints; hold WNS %.1f ps slow, %.1f ps fast, %d endpoints; RVT %d, LVT %d, SLVT %d (%.1f%%)" \
    $label [worst_slack -max] [total_negative_slack -max] [sta::endpoint_violation_count max] \
    [worst_slack -min -corner slow] [worst_slack -min -corner fast] [sta::endpoint_violation_count min] \
    [dict get $counts R] [dict get $counts L] [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $total}]]
}

# Swap an instance to another flavor of its cell
proc swap_flavor {inst name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    return 0
  }
  $inst swapMaster $master
  set ::timing_stale 1
  return 1
}

# List the swappable instances on the violating paths of one check
proc path_instances {min_max corner limit {with_endpoint 1} {slack_max 0}} {
  global clock_cells
  set block [ord::get_db_block]
  set found {}
  set paths [find_timing_paths -path_delay $min_max -corner $corner -slack_max $slack_max \
    -group_path_count $limit -endpoint_path_count 1]
  foreach path $paths {
    set points [get_property $path points]
    set endpoint [get_property [lindex $points end] pin]
    foreach point $points {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" && !($with_endpoint && $pin eq $endpoint)} {
        continue
      }
      set cells [get_cells -quiet -of_objects $pin]
      if {[llength $cells] == 0} {
        continue
      }
      # The timer's names drop the escapes of the database's, so look the
      # instance up by object, not by name
      set inst [sta::sta_to_db_inst $cells]
      if {$inst eq "NULL"} {
        continue
      }
      set name [$inst getName]
      if {[dict exists $clock_cells $name] || [[$inst getMaster] isBlock]} {
        continue
      }
      dict set found $name $inst
    }
  }
  return $found
}

report_state "start"

# Raise the threshold of cells with room to spare
# A cell is swapped one step when its worst setup slack covers about 40% more
# delay on every cell of its worst path (a step costs 20 to 35% at the slow
# corner), plus a margin. Flops count too: an LVT scan flop leaks about 6.8
# times as much as its RVT twin at the slow corner, and the 16,000 flops gave
# a quarter of r11's idle power there. A flop also needs setup and hold room
# at its own data pins, since a higher threshold raises its setup and hold
# times.
proc raise_candidates {share margin hold_margin} {
  global clock_cells
  set period 1000.0
  set raise {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock] || [$master isFiller] || [dict exists $clock_cells $name]} {
      continue
    }
    if {![string match *_ASAP7_75t_* [$master getName]] || [regexp {^(TAP|TIE|DECAP|FILL|ICG)} [$master getName]]} {
      continue
    }
    set slower [slower_flavor [$master getName]]
    if {$slower eq ""} {
      continue
    }
    set slack ""
    set data_room $period
    set data_hold $period
    foreach iterm [$inst getITerms] {
      set pin [sta::find_pin $name/[[$iterm getMTerm] getName]]
      if {[$iterm isOutputSignal]} {
        set value [get_property $pin slack_max]
        if {[string is double -strict $value] && ($slack eq "" || $value < $slack)} {
          set slack $value
        }
      } elseif {[$master isSequential] && [$iterm isInputSignal] && ![$iterm isClocked]} {
        set value [get_property $pin slack_max]
        if {[string is double -strict $value] && $value < $data_room} {
          set data_room $value
        }
        set value [get_property $pin slack_min]
        if {[string is double -strict $value] && $value < $data_hold} {
          set data_hold $value
        }
      }
    }
    if {$slack eq "" || $slack > 1e6} {
      set slack $period
    }
    if {![$master isSequential] && $slack <= $share * ($period - $slack) + $margin} {
      continue
    }

    # A flop's step adds about 20 ps to its clock-to-output delay at the slow
    # corner, whatever the path behind it. Its hold times move by 5 ps at
    # most at the fast corner, and the scan inputs have only 15 ps or so.
    if {[$master isSequential] && ($slack <= 60.0 || $data_room <= 2 * $margin || $data_hold <= 10.0)} {
      continue
    }

    # Leave alone the loads of drivers near a hold miss, since a higher
    # threshold lowers the input capacitance and so speeds up the driver
    set hold_room $period
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm isClocked] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set value [get_property [sta::find_pin [[$driver getInst] getName]/[[$driver getMTerm] getName]] slack_min]
      if {[string is double -strict $value] && $value < $hold_room} {
        set hold_room $value
      }
    }
    if {$hold_room > ([$master isSequential] ? 10.0 : $hold_margin)} {
      dict set raise $name [list $inst [$master getName] $slower]
    }
  }
  return $raise
}

# Find the worst slew at the pins that a cell drives
proc driven_slew {inst} {
  set worst 0.0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set slew [get_property [sta::find_pin [[$load getInst] getName]/[[$load getMTerm] getName]] slew_max]
      if {[string is double -strict $slew]} {
        set worst [expr {max($worst, $slew)}]
      }
    }
  }
  return $worst
}

# Take back the raises of cells that drive a pin above the slew guard
# A raised driver of a long net adds about a third to its slew. In r25 the
# raises took a loader net from 344 to 464 ps and two root-gate reset nets
# over the 320 ps limit that sign-off applies. Only the setup passes' raises
# are taken back, before any cell is lowered for setup or slowed for hold.
set ::slew_guard 300.0
set ::raised {}
proc restore_slew {} {
  update_timing
  set restored 0
  dict for {name original} $::raised {
    set inst [[ord::get_db_block] findInst $name]
    if {[[$inst getMaster] getName] ne $original && [driven_slew $inst] > $::slew_guard} {
      swap_flavor $inst $original
      incr restored
    }
  }
  puts [format "ECO: restored %d raised cells that drive pins above %.0f ps of slew" $restored $::slew_guard]
}

# Raise in passes. The first two assume that every cell of a path steps up
# (about 40% more delay each), so that a cell with room for two steps takes
# both. The later passes ask for less room, since most cells of a path do
# not step up together; the restore rounds then take back the swaps of that
# pass on the paths that come within the setup margin. Swaps wait until
# every slack is read, since each one sends timing out of date. In r11's
# final layout, after the first two passes, 7,900 LVT cells and 3,000 SLVT
# cells still had 150 ps of setup slack or more, and SLVT leaks several
# times as much as LVT.
set setup_margin 10.0
set pass 0
foreach share {0.4 0.4 0.25 0.15 0.08 0.04} {
  set raise [raise_candidates $share 25.0 25.0]
  set swapped {}
  dict for {name change} $raise {
    lassign $change inst original slower
    if {![dict exists $::raised $name]} {
      dict set ::raised $name $original
    }
    swap_flavor $inst $slower
    dict set swapped $name $original
  }
  puts "ECO: pass $pass (share $share) raised [dict size $swapped] cells one threshold step"
  for {set round 0} {$round < 8} {incr round} {
    if {[worst_setup_slack] >= $setup_margin} {
      break
    }
    set restored 0
    dict for {name inst} [path_instances max slow 2000 1 $setup_margin] {
      if {[dict exists $swapped $name]} {
        swap_flavor $inst [dict get $swapped $name]
        dict unset swapped $name
        incr restored
      }
    }
    puts [format "ECO: pass %d round %d restored %d cells on setup paths under %.0f ps" $pass $round $restored $setup_margin]
    if {$restored == 0} {
      break
    }
  }
  incr pass
}
restore_slew
report_state "after raising"

# Lower the threshold on the paths that still miss setup
set slvt_cap 0.30
for {set round 0} {$round < 8 && [sta::endpoint_violation_count max] > 0} {incr round} {
  set counts [flavor_counts]
  set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
  set lowered 0
  dict for {name inst} [path_instances max slow 200] {
    set faster [faster_flavor [[$inst getMaster] getName]]
    if {$faster ne "" && ([string match *_SL $faster] == 0 || [dict get $counts SL] < $slvt_cap * $total)} {
      incr lowered [swap_flavor $inst $faster]
      if {[string match *_SL $faster]} {
        dict incr counts SL
      }
    }
  }
  puts "ECO: round $round lowered $lowered cells on failing setup paths"
  if {$lowered == 0} {
    break
  }
}
report_state "after threshold swaps"

# Slow the cells of paths that miss hold, where setup allows
# A threshold step needs no new wiring, while a hold buffer costs a detailed
# route of the whole block (70 minutes in r11). The capture flop is left
# alone, since its hold time may rise with its threshold, and so is a driver
# whose pins are above three quarters of the slew guard.
proc output_slack {inst} {
  set slack 1000.0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set value [get_property [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
    if {[string is double -strict $value] && $value < $slack} {
      set slack $value
    }
  }
  return $slack
}

for {set round 0} {$round < 4 && [sta::endpoint_violation_count min] > 0} {incr round} {
  set slowed {}
  dict for {name inst} [path_instances min fast 500 0] {
    set slower [slower_flavor [[$inst getMaster] getName]]
    if {$slower ne "" && [output_slack $inst] >= 60.0 && [driven_slew $inst] <= 0.75 * $::slew_guard} {
      dict set slowed $name [list $inst $slower]
    }
  }
  dict for {name change} $slowed {
    swap_flavor {*}$change
  }
  puts "ECO: round $round slowed [dict size $slowed] cells on failing hold paths"
  if {[dict size $slowed] == 0} {
    break
  }
}
report_state "after slowing hold paths"

# Try the capture flop of each path that still misses hold in its other
# flavors. A flop's hold time and its clock pin change with its threshold,
# either way: in r11's final layout an RVT capture flop took a scan-input
# hold miss from -5.5 to -1.4 ps, and an SLVT one to -9.0 ps. A flavor is
# kept only where it improves the flop's worst hold slack, adds no hold
# endpoint and keeps setup above the margin.
proc flop_hold_slack {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm isClocked]} {
      continue
    }
    set value [get_property [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]] slack_min]
    if {[string is double -strict $value] && $value < $worst} {
      set worst $value
    }
  }
  return $worst
}

set capture {}
foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 200 -endpoint_path_count 1] {
  set cells [get_cells -quiet -of_objects [get_property [lindex [get_property $path points] end] pin]]
  if {[llength $cells] == 0} {
    continue
  }
  set inst [sta::sta_to_db_inst $cells]
  if {$inst ne "NULL" && [[$inst getMaster] isSequential] && ![dict exists $clock_cells [$inst getName]]} {
    dict set capture [$inst getName] $inst
  }
}
set kept 0
dict for {name inst} $capture {
  set original [[$inst getMaster] getName]
  if {![regexp {^(.*)_(R|L|SL)$} $original -> base flavor]} {
    continue
  }
  set best $original
  set best_slack [flop_hold_slack $inst]
  set setup_floor [expr {min($setup_margin, [worst_setup_slack])}]
  set endpoints [sta::endpoint_violation_count min]
  foreach other {R L SL} {
    if {$other eq $flavor || ![swap_flavor $inst ${base}_$other]} {
      continue
    }
    set slack [flop_hold_slack $inst]
    if {$slack > $best_slack && [sta::endpoint_violation_count min] <= $endpoints && [driven_slew $inst] <= $::slew_guard \
        && [worst_setup_slack] >= $setup_floor} {
      set best ${base}_$other
      set best_slack $slack
    }
  }
  swap_flavor $inst $best
  if {$best ne $original} {
    incr kept
  }
}
puts "ECO: [dict size $capture] capture flops of hold misses tried, $kept changed flavor"
report_state "after capture flops"

# Find the gcells that a box covers
proc gcell_span {box origin pitch} {
  lassign $origin x0 y0
  lassign $pitch dx dy
  return [list [expr {([$box xMin] - $x0) / $dx}] [expr {([$box yMin] - $y0) / $dy}] \
    [expr {([$box xMax] - 1 - $x0) / $dx}] [expr {([$box yMax] - 1 - $y0) / $dy}]]
}

# Read a net's wire as its list of opcodes and values
proc wire_code {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set code {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    lappend code [$wire getOpcode $i] [$wire getData $i]
  }
  return $code
}

# Give a net back the guides that were set aside
proc restore_guides {net guides} {
  foreach guide $guides {
    lassign $guide layer via_layer box congested jumper connected
    set restored [odb::dbGuide_create $net $layer $via_layer $box $congested]
    $restored setIsJumper $jumper
    $restored setIsConnectedToTerm $connected
  }
}

# Repair what is left of hold with buffers, and route only their nets
# Only on request (make eco). Every other cell is locked while the new
# buffers are legalized, and the wires of the buffers' nets are rebuilt.
if {[sta::endpoint_violation_count min] > 0 && [design_is_routed] && [env_var_equals TDEC_ECO_HOLD_BUFFERS 1]} {
  set eco_start [clock milliseconds]
  unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getPlacementStatus]
  }
  global_route -start_incremental
  if {[catch {repair_timing -hold -hold_margin 10 -max_buffer_percent 2} message]} {
    if {![string match *RSZ-0060* $message]} {
      error $message
    }
    puts "ECO: hold repair stopped at its buffer limit"
  }

  # Mend what the repair leaves
  source $::env(TDEC_FLOW)/hold_mend.tcl
  mend_hold ECO eco

  set added {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
      if {[dict get $before [$inst getName]] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
    } else {
      lappend added $inst
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq "PLACED"} {
      $inst setPlacementStatus PLACED
    }
  }

  # Drop the old wires of every net that a new buffer touches
  set rewired {}
  foreach inst $added {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [dict exists $rewired [$net getName]]} {
        continue
      }
      dict set rewired [$net getName] 1
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  puts "ECO: [llength $added] hold buffers added, [dict size $rewired] nets to route again"
  global_route -end_incremental

  # Mark the gcells within one gcell of the new guides
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set origin [list [lindex $xs 0] [lindex $ys 0]]
  set pitch [list [expr {[lindex $xs 1] - [lindex $xs 0]}] [expr {[lindex $ys 1] - [lindex $ys 0]}]]
  set near {}
  foreach name [dict keys $rewired] {
    foreach guide [[$block findNet $name] getGuides] {
      lassign [gcell_span [$guide getBox] $origin $pitch] i0 j0 i1 j1
      for {set i [expr {$i0 - 1}]} {$i <= $i1 + 1} {incr i} {
        for {set j [expr {$j0 - 1}]} {$j <= $j1 + 1} {incr j} {
          dict set near $i,$j 1
        }
      }
    }
  }

  # Set aside the guides of routed nets that stay away from them
  # The router assigns tracks to every net that has guides, and its repair
  # iterations may rip up any of them, while a net without guides keeps its
  # wires. r11's ECO route assigned all 512,681 wires again and was at 30% of
  # its first iteration after 21 minutes. Guides of nearby nets stay, so that
  # the router can move them out of the way of the new wires.
  set aside {}
  set codes {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $rewired [$net getName]]} {
      continue
    }
    set guides {}
    set close 0
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] $box \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
      lassign [gcell_span $box $origin $pitch] i0 j0 i1 j1
      for {set i $i0} {!$close && $i <= $i1} {incr i} {
        for {set j $j0} {$j <= $j1} {incr j} {
          if {[dict exists $near $i,$j]} {
            set close 1
            break
          }
        }
      }
    }
    if {$close} {
      dict set codes [$net getName] [wire_code $net]
    } elseif {[llength $guides] > 0} {
      dict set aside [$net getName] $guides
      $net clearGuides
    }
  }
  set category [$block findMarkerCategory DRC]
  set drc_before [expr {$category eq "NULL" ? "unknown" : [$category getMarkerCount]}]
  puts "ECO: guides kept on [dict size $codes] nearby nets, set aside on [dict size $aside] nets"

  # Route with the flow's options and a short iteration limit
  # The limit must stay below 17, since from there on the router's schedule
  # rips up every net of a worker, with guides or without.
  set route_args {}
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  set route_command [list detailed_route -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt \
    -droute_end_iter 8 -verbose 1 {*}$route_args]

  # Route again without the nets that stop the router with DRT-1231
  # DRT-1231 names a pin whose access points, found again in this session,
  # all lie outside the router's window, while an old wire of an untouched
  # net reaches the pin there. Those nets lose their wires and get their
  # guides back. pin_access then starts the router afresh from the database,
  # because a second detailed_route in the same session carried state over
  # from the failed one and reported violations that the layout did not have.
  set dropped {}
  for {set attempt 1} {1} {incr attempt} {
    set start [clock milliseconds]
    if {$attempt == 1} {
      set failed [catch {tee -variable route_log $route_command} message]
    } else {
      set failed [catch {pin_access {*}$route_args} message]
      if {!$failed} {
        set failed [catch {tee -variable route_log [linsert $route_command 1 -no_pin_access]} message]
      }
    }
    puts [format "ECO: route attempt %d took %.1f minutes" $attempt [expr {([clock milliseconds] - $start) / 60000.0}]]
    if {!$failed} {
      break
    }
    if {![string match *DRT-1231* $message] || $attempt == 3} {
      error "ECO: the hold buffer route failed on attempt $attempt: $message"
    }
    set fresh 0
    foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log] {
      if {[string match PIN/* $pin]} {
        set term [$block findBTerm [string range $pin 4 end]]
      } else {
        set term [$block findITerm $pin]
      }
      if {$term eq "NULL" || [$term getNet] eq "NULL" || [dict exists $dropped [[$term getNet] getName]]} {
        continue
      }
      set net [$term getNet]
      dict set dropped [$net getName] $pin
      incr fresh
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      if {[dict exists $aside [$net getName]]} {
        restore_guides $net [dict get $aside [$net getName]]
        dict unset aside [$net getName]
      }
      puts "ECO: wires of [$net getName] dropped after DRT-1231 at $pin"
    }
    if {$fresh == 0} {
      error "ECO: DRT-1231 again on nets whose wires were dropped: [dict values $dropped]"
    }
  }

  # Put the guides back and report the route
  dict for {name guides} $aside {
    restore_guides [$block findNet $name] $guides
  }
  set moved 0
  dict for {name code} $codes {
    if {![dict exists $dropped $name] && [wire_code [$block findNet $name]] ne $code} {
      incr moved
    }
  }
  puts "ECO: [expr {[dict size $rewired] + [dict size $dropped]}] nets routed again, $moved nearby nets moved by the repair"
  puts "ECO: [drt::detailed_route_num_drvs] router violations after the hold buffers, $drc_before before"
  puts [format "ECO: hold buffers and their route took %.1f minutes" [expr {([clock milliseconds] - $eco_start) / 60000.0}]]

  # Time the repaired design on its new parasitics
  orfs_write_db $::env(RESULTS_DIR)/5_3_eco.odb
  read_extracted $::env(RESULTS_DIR)/5_3_eco.odb $eco_spef
  set ::timing_stale 1
}
report_state "end"

# List what is left
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay min -corner fast -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay min -corner slow -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
report_power -corner slow
