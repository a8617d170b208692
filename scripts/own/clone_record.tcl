# Cloned-register record

set fanout_limit 32
set listed 20

# Check the inputs
foreach variable {OWN_ODB OWN_SYNTH_ODB OWN_PLACED_TABLE OWN_RECORDS} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "FAIL: clone_record: $variable is not given"
    exit 1
  }
}
set odb_file $::env(OWN_ODB)
set spef_file [expr {[info exists ::env(OWN_SPEF)] ? $::env(OWN_SPEF) : ""}]
foreach file [list $odb_file $::env(OWN_SYNTH_ODB) $::env(OWN_PLACED_TABLE) $spef_file] {
  if {$file ne "" && ![file exists $file]} {
    puts "FAIL: clone_record: $file does not exist"
    exit 1
  }
}
if {[llength $::env(CORNERS)] != 1} {
  puts "FAIL: clone_record: run with one corner (CORNERS=slow), not $::env(CORNERS)"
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
set tree_built [read_timing $spef_file]
set corner $::env(CORNERS)
set block [ord::get_db_block]

# List the flops that synthesis wrote
puts "Reading the synthesized flops from $::env(OWN_SYNTH_ODB)"
set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $::env(OWN_SYNTH_ODB)
set synth_flops {}
foreach inst [[[$synth_db getChip] getBlock] getInsts] {
  if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    dict set synth_flops [$inst getName] 1
  }
}
odb::dbDatabase_destroy $synth_db
puts "Synthesized flops: [dict size $synth_flops]"
if {[dict size $synth_flops] == 0} {
  puts "FAIL: clone_record: no flops in $::env(OWN_SYNTH_ODB)"
  exit 1
}

# Group the flops by clock and data nets
# A clone shares both nets with its original. A flop that synthesis did not
# write is listed too, whatever its nets.
set groups {}
set added {}
set flop_count 0
foreach inst [$block getInsts] {
  if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    continue
  }
  incr flop_count
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  dict lappend groups "$clock $data" $inst
  if {![dict exists $synth_flops [$inst getName]]} {
    lappend added $inst
  }
}
set clones {}
dict for {key members} $groups {
  if {[llength $members] > 1} {
    lappend clones $members
  }
}
foreach inst $added {
  set key "[[$inst findITerm CLK] getNet] [[$inst findITerm D] getNet]"
  if {[llength [dict get $groups $key]] == 1} {
    lappend clones [list $inst]
  }
}
puts "Flops in the database: $flop_count, not written by synthesis: [llength $added]"
puts "Groups sharing clock and data: [llength $clones]"

# Read the placed figures
puts "Reading the placed figures from $::env(OWN_PLACED_TABLE)"
set file [open $::env(OWN_PLACED_TABLE)]
if {![regexp {^# (\S+)$} [gets $file] -> placed_odb]} {
  puts "FAIL: clone_record: $::env(OWN_PLACED_TABLE) does not name its database"
  exit 1
}
set header [gets $file]
if {$header ne "register\tloads\tbuffers\tsinks\tslack_ps"} {
  puts "FAIL: clone_record: $::env(OWN_PLACED_TABLE) has the header '$header'"
  exit 1
}
set placed {}
while {[gets $file line] >= 0} {
  set fields [split $line \t]
  lassign $fields name loads buffers sinks slack
  if {[llength $fields] != 5 || ![string is integer -strict $sinks] || !([string is double -strict $slack] || $slack eq "none")} {
    puts "FAIL: clone_record: cannot read the line '$line' of $::env(OWN_PLACED_TABLE)"
    exit 1
  }
  dict set placed $name [list $name "" $loads $buffers $sinks [expr {$slack eq "none" ? "" : $slack}]]
}
close $file
if {[dict size $placed] == 0} {
  puts "FAIL: clone_record: $::env(OWN_PLACED_TABLE) lists no registers"
  exit 1
}
puts "Placed register outputs: [dict size $placed]"

# Count the final loads and buffer tree of every register output
set outputs [register_outputs]
set final {}
foreach row $outputs {
  dict set final [lindex $row 0] $row
}
puts "Final register outputs: [llength $outputs]"

proc final_slack {name} {
  global final
  if {![dict exists $final $name]} {
    return ""
  }
  if {[catch {slack_through [lindex [dict get $final $name] 1]} result]} {
    puts "FAIL: clone_record: $result"
    exit 1
  }
  return [lindex $result 0]
}

# Give each clone the placed figures that called for it
set clone_rows {}
set unexplained 0
foreach members $clones {
  set originals {}
  set copies {}
  foreach inst $members {
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $synth_flops [$inst getName]] && [llength $originals] == 0} {
      lappend originals $name
    } else {
      lappend copies $name
    }
  }
  set names [concat $originals $copies]

  # Add up the placed loads, and take the worst placed slack
  set loads 0
  set worst ""
  foreach name $names {
    if {[dict exists $placed $name]} {
      lassign [dict get $placed $name] - - count - - slack
      incr loads $count
      if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
        set worst $slack
      }
    }
  }
  set reason ""
  if {$loads > $fanout_limit} {
    set reason "$loads loads together, over $fanout_limit"
  } elseif {$worst ne "" && $worst < 0} {
    set reason "worst slack [format_slack $worst] ps"
  }

  # Take the final loads and slack of each member
  set after_loads {}
  set after_worst ""
  foreach name $names {
    lappend after_loads [expr {[dict exists $final $name] ? [lindex [dict get $final $name] 2] : 0}]
    set slack [final_slack $name]
    if {$slack ne "" && ($after_worst eq "" || $slack < $after_worst)} {
      set after_worst $slack
    }
  }
  if {$reason eq ""} {
    puts "Clone without cause: [join $names {, }] ($loads placed loads, worst placed slack [format_slack $worst] ps)"
    incr unexplained
  } else {
    puts "Clone: [join $names {, }] ($reason)"
  }
  lappend clone_rows [list \
    [literal [lindex $originals 0]] \
    [join [lmap name $copies {literal $name}] ", "] \
    $loads [format_slack $worst] [expr {$reason eq "" ? "none" : $reason}] \
    [join $after_loads " + "] [format_slack $after_worst]]
}

# Take the worst fanout and broadcast slack of each stage
# These are the figures that would call for a clone.
proc stage_figures {rows timed} {
  set widest [lindex [lsort -integer -decreasing -index 2 $rows] 0]
  set worst ""
  foreach row [pick_broadcasts $rows $::listed] {
    set name [lindex $row 0]
    set slack [expr {$timed ? [final_slack $name] : [lindex $row 5]}]
    if {$slack ne "" && ($worst eq "" || $slack < [lindex $worst 1])} {
      set worst [list $name $slack]
    }
  }
  return [list [lindex $widest 2] [literal [lindex $widest 0]] [format_slack [lindex $worst 1]] [literal [lindex $worst 0]]]
}
puts "Timing the broadcasts of both stages"
set stage_rows [list \
  [list placed [file tail $placed_odb] {*}[stage_figures [dict values $placed] 0]] \
  [list final [file tail $odb_file] {*}[stage_figures $outputs 1]]]
foreach row $stage_rows {
  puts "  [lindex $row 0]: worst fanout [lindex $row 2] loads, worst broadcast slack [lindex $row 4] ps"
}

# Write the record
set title [expr {$run eq "" ? "Cloned registers" : "Cloned registers, $run"}]
set made [expr {$run eq "" ? $odb_file : "run $run with make own-clones OWN_RUN=$run"}]
set parasitics [expr {$spef_file eq "" ? "placement parasitics" : [file tail $spef_file]}]
set introduction "A clone is a flop of the final netlist that synthesis did not write, or a flop that shares its clock and data nets with another. Each clone needs a cause in the placed database, either more than $fanout_limit loads on the original and its clones together or a negative setup slack through them. The placed database ([file tail $placed_odb]) is timed with placement parasitics and ideal clocks, and the final one ([file tail $odb_file]) with $parasitics and [expr {$tree_built ? "its clock tree" : "ideal clocks"}]. Both are timed at the $corner corner under the functional constraints, and slack is in ps."
set stages "The table gives the worst register fanout of each stage, and its worst setup slack through the broadcasts of the register fanout record (the step and pass registers, the window and permutation selects, the core reset and the $listed largest buffer trees)."
lassign [lindex $stage_rows 0] - - placed_loads - placed_slack
set judgement "At placement the worst register drives $placed_loads loads, and the worst slack through a broadcast is $placed_slack ps"
if {[llength $clones] > 0} {
  append judgement "."
} elseif {$placed_loads <= $fanout_limit && ($placed_slack eq "none" || $placed_slack >= 0)} {
  append judgement ", so nothing called for a clone."
} else {
  append judgement ", so placement could have called for a clone."
}
set text ".. Generated by scripts/own/clone_record.tcl from $made.\n\n"
append text "$title\n[string repeat = [string length $title]]\n\n"
append text "[wrap $introduction]\n\n"
if {[llength $clones] == 0} {
  set source [expr {$run eq "" ? "this database" : "run $run"}]
  append text "[wrap "No register of $source is cloned. The [digits $flop_count] flops of the final netlist are all among the [digits [dict size $synth_flops]] that synthesis wrote, and no two share a clock and a data net."]\n\n"
} else {
  append text "[wrap "The final netlist holds [count_of $flop_count flop flops], and synthesis did not write [llength $added] of them. The table lists [count_of [llength $clones] group groups] of flops that share a clock and a data net or have no twin in synthesis, and [count_of $unexplained "group has" "groups have"] no placed cause. The placed loads add up those of every member found in the placed database."]\n\n"
  append text "[rst_table {original clone "placed loads" "placed slack ps" cause "final loads" "final slack ps"} $clone_rows]\n\n"
}
append text "[wrap $stages]\n\n"
append text "[rst_table {stage database "worst loads" register "broadcast slack ps" register} $stage_rows]\n\n"
append text "[wrap $judgement]\n"
write_record $::env(OWN_RECORDS) $text

# Give the verdict
if {$unexplained > 0} {
  puts "FAIL: $unexplained of [llength $clones] cloned registers have no placed timing that calls for them"
  exit 1
}
if {[llength $clones] == 0} {
  puts "No register was cloned: every one of the $flop_count flops was written by synthesis, and no two share a clock and a data net"
  puts "PASS: 0 cloned registers in $flop_count flops; placed worst fanout [lindex $stage_rows 0 2], worst broadcast slack [lindex $stage_rows 0 4] ps"
  exit 0
}
puts "PASS: [llength $clones] cloned registers, each with the placed timing that called for it"
