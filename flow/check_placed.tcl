# Placed design checks

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(RESULTS_DIR)/3_place.odb"}]
read_db $odb_file
read_sdc $::env(RESULTS_DIR)/3_place.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
puts "Checking $odb_file"
set block [ord::get_db_block]
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL: $message"
}

# Scan the flow logs for constraints that match nothing
puts "Checking flow logs in $::env(LOG_DIR)"
set logs [glob -nocomplain -directory $::env(LOG_DIR) {[1-9]_*.log}]
if {[llength $logs] == 0} {
  fail "no flow logs found"
}
set unmatched 0
foreach log [lsort $logs] {
  set channel [open $log r]
  while {[gets $channel line] >= 0} {
    if {[regexp {\[(WARNING|ERROR) STA-\d+\] [a-z ]+ '[^']*' not found} $line]} {
      fail "[file tail $log]: $line"
      incr unmatched
    }
  }
  close $channel
}
puts "Flow logs: [llength $logs] read, $unmatched unmatched constraints"

# Look for unconstrained endpoints
puts "Checking for unconstrained endpoints"
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set report [sta::redirect_string_end]
puts -nonewline $report
if {[regexp {There (?:are|is) (\d+) unconstrained endpoint} $report -> count]} {
  fail "$count unconstrained endpoints"
} else {
  puts "Unconstrained endpoints: none"
}

# Check the macros
puts "Checking macros"
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 10} {
  fail "expected 10 SRAM macros, found [llength $macros]"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "$name lies outside the die"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    fail "$name is off the manufacturing grid at ($x, $y)"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
puts "Macros: [llength $macros] checked"

# Check that every supply pin reaches the grid
puts "Checking supplies"
source [file join [file dirname [info script]] layer_rc.tcl]
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "$net: $message"
  }
}

# Report the placed figures
puts "Placed figures"
set cells 0
set gates 0
set vt_counts {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match TAPCELL* $master] || [[$inst getMaster] isBlock]} {
    continue
  }
  incr cells
  if {[string match ICG* $master]} {
    incr gates
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
    dict incr vt_counts $vt
  }
}
set slvt_share [expr {100.0 * [dict get $vt_counts SL] / $cells}]
puts [format "  cells %d, clock gates %d, LVT %d, RVT %d, SLVT %d (%.1f%%)" $cells $gates \
  [dict get $vt_counts L] [dict get $vt_counts R] [dict get $vt_counts SL] $slvt_share]
if {$slvt_share >= 35.0} {
  fail [format "SLVT share %.1f%% is not under 35%%" $slvt_share]
}
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  puts [format "  %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min]]
}

if {[llength $failures] > 0} {
  puts "check_placed: [llength $failures] failures"
  exit 1
}
puts "check_placed: all checks passed"
