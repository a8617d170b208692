# Cloned-register record

set fanout_limit 32

# Read the databases, libraries and functional constraints
foreach variable {OWN_ODB OWN_SYNTH_ODB} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "FAIL: clone_record: no database given ($variable)"
    exit 1
  }
  if {![file exists $::env($variable)]} {
    puts "FAIL: clone_record: $::env($variable) does not exist"
    exit 1
  }
}
set odb_file $::env(OWN_ODB)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
puts "Reading $odb_file"
read_db $odb_file
read_sdc constraints/tdec_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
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

# Say so when nothing was cloned
if {[llength $clones] == 0} {
  puts "No register was cloned: every one of the $flop_count flops was written by synthesis, and no two share a clock and a data net"
  puts "PASS: 0 cloned registers in $flop_count flops"
  exit 0
}

# Give each clone the placed timing that called for it
puts "Timing the clones with placement parasitics"
# Propagate the clocks only through a built tree
set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
set tree_built 0
foreach iterm [$clock_net getITerms] {
  if {[regexp {^(BUF|INV|CLKBUF)} [[[$iterm getInst] getMaster] getName]]} {
    set tree_built 1
  }
}
if {$tree_built} {
  puts "Clocks: propagated through the built tree"
  set_propagated_clock [all_clocks]
} else {
  puts "Clocks: ideal, since the database has no clock tree"
}
estimate_parasitics -placement
set unexplained 0
foreach members $clones {
  set loads 0
  set worst ""
  foreach inst $members {
    set net [[$inst findITerm QN] getNet]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      incr loads [llength [$net getBTerms]]
    }
    set slack [get_property [get_pins [string map {\\ {}} [$inst getName]]/QN] slack_max]
    if {$slack ne "INF" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  set names [lmap inst $members {string map {\\ {}} [$inst getName]}]
  set reason ""
  if {$loads > $fanout_limit} {
    set reason "$loads loads together, over $fanout_limit"
  } elseif {$worst ne "" && $worst < 0} {
    set reason [format "worst slack %.1f ps" $worst]
  }
  if {$reason eq ""} {
    puts "Clone without cause: [join $names {, }] ($loads loads, worst slack [expr {$worst eq "" ? "none" : [format "%.1f ps" $worst]}])"
    incr unexplained
  } else {
    puts "Clone: [join $names {, }] ($reason)"
  }
}
if {$unexplained > 0} {
  puts "FAIL: $unexplained of [llength $clones] cloned registers have no placed timing that calls for them"
  exit 1
}
puts "PASS: [llength $clones] cloned registers, each with the placed timing that called for it"
