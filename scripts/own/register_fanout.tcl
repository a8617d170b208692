# Register fanout

set limit 32
set listed 20

# Check the inputs
foreach variable {OWN_ODB OWN_RECORDS} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "FAIL: register_fanout: $variable is not given"
    exit 1
  }
}
set odb_file $::env(OWN_ODB)
set spef_file [expr {[info exists ::env(OWN_SPEF)] ? $::env(OWN_SPEF) : ""}]
foreach file [list $odb_file $spef_file] {
  if {$file ne "" && ![file exists $file]} {
    puts "FAIL: register_fanout: $file does not exist"
    exit 1
  }
}
if {[llength $::env(CORNERS)] != 1} {
  puts "FAIL: register_fanout: run with one corner (CORNERS=slow), not $::env(CORNERS)"
  exit 1
}
set run [expr {[info exists ::env(OWN_RUN)] ? $::env(OWN_RUN) : ""}]

# Read the database and its timing
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file dirname [info script]]/registers.tcl
puts "Reading $odb_file"
read_db $odb_file
read_timing $spef_file
set corner $::env(CORNERS)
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
set stage [expr {$routed ? "routed" : "placed, not routed"}]

# Count the loads and buffer tree of every register output
set outputs [register_outputs]
if {[llength $outputs] == 0} {
  puts "FAIL: register_fanout: no connected register outputs found in $odb_file"
  exit 1
}
puts "Counted the loads of [llength $outputs] register outputs"

# Pick the largest fanouts and the broadcasts
set largest [lrange [lsort -integer -decreasing -index 2 $outputs] 0 [expr {$listed - 1}]]
set broadcasts [pick_broadcasts $outputs $listed]
puts "Listing $listed registers by loads and [llength $broadcasts] broadcasts"

# Time the listed registers
puts "Timing the paths through each listed register"
set timing {}
foreach row [concat $largest $broadcasts] {
  lassign $row name pin
  if {![dict exists $timing $name]} {
    if {[catch {slack_through $pin} result]} {
      puts "FAIL: register_fanout: $result"
      exit 1
    }
    dict set timing $name $result
  }
}

# Lay out the two tables
set fanout_rows {}
puts "Largest fanout (loads, buffers, sinks, slack ps, register):"
foreach row $largest {
  lassign $row name pin loads buffers sinks
  lassign [dict get $timing $name] slack endpoint
  puts [format "  %4d %4d %5d %8s  %s" $loads $buffers $sinks [format_slack $slack] $name]
  lappend fanout_rows [list [literal $name] [register_unit $name] $loads $buffers $sinks [format_slack $slack] [literal $endpoint]]
}
set broadcast_rows {}
set worst_broadcast ""
puts "Broadcasts (loads, buffers, sinks, slack ps, register, listed as):"
foreach row $broadcasts {
  lassign $row name pin loads buffers sinks group
  lassign [dict get $timing $name] slack endpoint
  puts [format "  %4d %4d %5d %8s  %s (%s)" $loads $buffers $sinks [format_slack $slack] $name $group]
  lappend broadcast_rows [list [literal $name] [register_unit $name] $group $loads $buffers $sinks [format_slack $slack] [literal $endpoint]]
  if {$slack ne "" && ($worst_broadcast eq "" || $slack < [lindex $worst_broadcast 1])} {
    set worst_broadcast [list $name $slack]
  }
}

# Judge the fanout
set over {}
foreach row $outputs {
  if {[lindex $row 2] > $limit} {
    lappend over $row
  }
}
lassign [lindex $largest 0] worst_name worst_pin worst
lassign [lindex $broadcasts 0] widest_name widest_pin widest_loads widest_buffers widest_sinks
set worst_slack [format_slack [lindex $worst_broadcast 1]]

# Write the record
set title [expr {$run eq "" ? "Register fanout" : "Register fanout, $run"}]
set made [expr {$run eq "" ? $odb_file : "run $run with make own-fanout OWN_RUN=$run"}]
set parasitics [expr {$spef_file eq "" ? "placement parasitics" : "the extracted parasitics ([file tail $spef_file])"}]
set database [expr {$run eq "" ? "[file tail $odb_file]" : "[file tail $odb_file] of run $run"}]
set introduction "These figures come from the [expr {$routed ? "routed" : "placed"}] database $database with $parasitics, timed at the $corner corner under the functional constraints. Loads are the input pins and ports on the register's own output net. The buffer tree is every buffer and inverter that the output reaches through buffers and inverters alone. Its sinks are the pins and ports at the ends of the tree, which give the real size of a broadcast. Slack is the worst setup slack in ps of the paths through the register's output, and the endpoint is where the worst of them ends."
if {[llength $over] > 0} {
  set verdict "[count_of [llength $over] "register output drives" "register outputs drive"] more than $limit loads, the worst $worst ([literal $worst_name])."
} else {
  set verdict "The worst of the [digits [llength $outputs]] register outputs drives $worst loads ([literal $worst_name]), within the limit of $limit."
}
set listing "The step and pass registers of the sequencer, the window and permutation selects and the core reset are listed in full, with the $listed registers whose buffer trees reach the most sinks (listed as tree size)."
set widest "The largest broadcast is [literal $widest_name], which reaches [digits $widest_sinks] sinks through $widest_buffers buffers and inverters."
if {$worst_broadcast eq ""} {
  set slowest "No path through a broadcast is constrained."
} else {
  set slowest "The worst slack through a broadcast is $worst_slack ps ([literal [lindex $worst_broadcast 0]])."
}
set text ".. Generated by scripts/own/register_fanout.tcl from $made.\n\n"
append text "$title\n[string repeat = [string length $title]]\n\n"
append text "[wrap $introduction]\n\n[wrap $verdict]\n\n"
append text "Largest fanout\n--------------\n\n"
append text "[rst_table {register unit loads buffers sinks "slack ps" endpoint} $fanout_rows]\n\n"
append text "Broadcasts\n----------\n\n"
append text "[wrap "$listing $widest $slowest"]\n\n"
append text "[rst_table {register unit "listed as" loads buffers sinks "slack ps" endpoint} $broadcast_rows]\n"
write_record $::env(OWN_RECORDS) $text

# Give the verdict
if {[llength $over] > 0} {
  foreach row $over {
    puts "Over the limit: [lindex $row 0] drives [lindex $row 2] loads"
  }
  puts "FAIL: worst register fanout $worst loads, over $limit on [llength $over] outputs ($stage)"
  exit 1
}
puts "PASS: worst register fanout $worst loads of [llength $outputs] register outputs, limit $limit ($stage); largest broadcast $widest_sinks sinks through $widest_buffers buffers; worst broadcast slack $worst_slack ps"
