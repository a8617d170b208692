# Register fanout

set limit 32
set listed 10

# Read the database and libraries
if {![info exists ::env(OWN_ODB)] || $::env(OWN_ODB) eq ""} {
  puts "FAIL: register_fanout: no database given (OWN_ODB)"
  exit 1
}
set odb_file $::env(OWN_ODB)
if {![file exists $odb_file]} {
  puts "FAIL: register_fanout: $odb_file does not exist"
  exit 1
}
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
puts "Reading $odb_file"
read_db $odb_file
set block [ord::get_db_block]

# Say whether the netlist is routed
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  puts "Netlist: routed"
} else {
  puts "Note: $odb_file is not routed, so these are the loads of the placed netlist and repair after placement can still change them"
}

# Count the loads on every register output
set registers [all_registers -edge_triggered -cells]
if {[llength $registers] == 0} {
  puts "FAIL: register_fanout: no registers found in $odb_file"
  exit 1
}
set flops {}
foreach cell $registers {
  set inst [sta::sta_to_db_inst $cell]
  if {![[$inst getMaster] isBlock]} {
    lappend flops $inst
  }
}
puts "Counting loads of [llength $flops] flops"
set fanouts {}
foreach inst $flops {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    set loads [llength [$net getBTerms]]
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        incr loads
      }
    }
    set pin [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
    lappend fanouts [list $pin $loads [string map {\\ {}} [$net getName]]]
  }
}
if {[llength $fanouts] == 0} {
  puts "FAIL: register_fanout: no connected register outputs found"
  exit 1
}
set fanouts [lsort -integer -decreasing -index 1 $fanouts]

# List the worst registers
puts "Worst register outputs (loads, pin, net):"
foreach item [lrange $fanouts 0 [expr {$listed - 1}]] {
  lassign $item pin loads net
  puts [format "  %4d  %s  (%s)" $loads $pin $net]
}
set over {}
foreach item $fanouts {
  if {[lindex $item 1] > $limit} {
    lappend over $item
  }
}
set worst [lindex $fanouts 0 1]
set stage [expr {$routed ? "routed" : "placed, not routed"}]
if {[llength $over] > 0} {
  foreach item $over {
    puts "Over the limit: [lindex $item 0] drives [lindex $item 1] loads"
  }
  puts "FAIL: worst register fanout $worst loads, over $limit on [llength $over] outputs ($stage)"
  exit 1
}
puts "PASS: worst register fanout $worst loads of [llength $fanouts] register outputs, limit $limit ($stage)"
