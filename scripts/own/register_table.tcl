# Register figures table

# Check the inputs
foreach variable {OWN_ODB OWN_TABLE} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "FAIL: register_table: $variable is not given"
    exit 1
  }
}
set odb_file $::env(OWN_ODB)
set spef_file [expr {[info exists ::env(OWN_SPEF)] ? $::env(OWN_SPEF) : ""}]
foreach file [list $odb_file $spef_file] {
  if {$file ne "" && ![file exists $file]} {
    puts "FAIL: register_table: $file does not exist"
    exit 1
  }
}
if {[llength $::env(CORNERS)] != 1} {
  puts "FAIL: register_table: run with one corner (CORNERS=slow), not $::env(CORNERS)"
  exit 1
}

# Read the database and its timing
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file dirname [info script]]/registers.tcl
puts "Reading $odb_file"
read_db $odb_file
read_timing $spef_file

# Count the loads and buffer tree of every register output
set outputs [register_outputs]
if {[llength $outputs] == 0} {
  puts "FAIL: register_table: no connected register outputs found in $odb_file"
  exit 1
}
puts "Counted the loads of [llength $outputs] register outputs"

# Write the table with the worst setup slack through each output
# A pin's slack_max is the worst slack of the paths through it, the figure
# that report_checks -through gives, in a fraction of the time.
set partial $::env(OWN_TABLE).partial
set file [open $partial w]
puts $file "# $odb_file"
puts $file "register\tloads\tbuffers\tsinks\tslack_ps"
set timed 0
foreach row $outputs {
  lassign $row name pin loads buffers sinks
  set slack [get_property $pin slack_max]
  if {[string is double -strict $slack] && abs($slack) < 1e6} {
    set slack [format %.1f $slack]
    incr timed
  } else {
    set slack none
  }
  puts $file "$name\t$loads\t$buffers\t$sinks\t$slack"
}
close $file
if {$timed == 0} {
  puts "FAIL: register_table: no register output of $odb_file is timed"
  exit 1
}
file rename -force $partial $::env(OWN_TABLE)
puts "Wrote [llength $outputs] register outputs, $timed of them timed, to $::env(OWN_TABLE)"
puts [format "Worst setup slack of the design: %+.1f ps" [sta::worst_slack -max]]
