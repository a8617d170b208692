# Register fanout procs

# Broadcasts named in the specification
set broadcast_groups {
  step               {^u_seq/(step\[|half\$)}
  pass               {^u_seq/(pass\[|phase\[|lead\[|(inner|middle|outer)_(kind|pass_start|first_pass)\$)}
  "window select"    {^u_seq/in_half\$|^u_(inner|middle|outer)/u_control/\w+_half[\[$]}
  "permutation select" {^u_perm_\w+/(fetch_lane|fetch_odd|address_quarter|address_odd)[\[$]}
  "core reset"       {^reset_delay\[}
}

proc broadcast_group {name} {
  foreach {group pattern} $::broadcast_groups {
    if {[regexp $pattern $name]} {
      return $group
    }
  }
  return ""
}

proc register_unit {name} {
  switch -regexp -matchvar match -- $name {
    {^u_seq/} { return sequencer }
    {^u_(inner|middle|outer)/} { return "[lindex $match 1] array" }
    {^u_prefetch/} { return "channel prefetch" }
    {^u_loader/} { return "frame loader" }
    {^u_qpp_(pi[12])/} { return "[lindex $match 1] addresses" }
    {^u_perm_(pi[12])_rd/} { return "[lindex $match 1] read network" }
    {^u_perm_(pi[12])_wr/} { return "[lindex $match 1] write network" }
    {^u_gather_} { return "row gather" }
    {^u_reorder/} { return "reorder buffer" }
    {^u_counters/} { return counters }
    {^u_regs/} { return "register block" }
    {^u_cg_(\w+)/} { return "[lindex $match 1] clock gate" }
    default { return "top level" }
  }
}

# Read parasitics, functional constraints and clocks
# The constraints come after the parasitics, because the port budgets measure
# the mean clock arrival at the registers while the file is read.
proc read_timing {spef} {
  set block [ord::get_db_block]
  set tree_built 0
  foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    if {[regexp {^(BUF|INV|CLKBUF)} [[[$iterm getInst] getMaster] getName]]} {
      set tree_built 1
    }
  }
  if {$spef ne ""} {
    puts "Parasitics: extracted, from $spef"
    read_spef -corner [lindex $::env(CORNERS) 0] $spef
  } else {
    puts "Parasitics: estimated from placement"
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
  }

  # Hold scan_en low for functional mode. The flow frees it only so that
  # placement repairs the hold of the shift paths.
  unset -nocomplain ::env(TDEC_SCAN_EN_FREE)
  set ::clock_tree_built $tree_built
  read_sdc constraints/tdec_func.sdc
  if {$tree_built} {
    puts "Clocks: propagated through the built tree"
    set_propagated_clock [all_clocks]
  } else {
    puts "Clocks: ideal, since the database has no clock tree"
  }
  return $tree_built
}

# Count the buffers and inverters behind a net, and the pins and ports they reach
proc buffer_tree {net} {
  set buffers 0
  set sinks 0
  set nets [list $net]
  set seen {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    incr sinks [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        incr sinks
        continue
      }
      incr buffers
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return [list $buffers $sinks]
}

# List every flop output as {register pin loads buffers sinks}
# Loads are the input pins and ports on the flop's own output net.
proc register_outputs {} {
  set rows {}
  foreach pin [all_registers -edge_triggered -output_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {[[[$iterm getInst] getMaster] isBlock] || $net eq "NULL"} {
      continue
    }
    set loads [llength [$net getBTerms]]
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        incr loads
      }
    }
    lassign [buffer_tree $net] buffers sinks
    lappend rows [list [get_full_name [$pin instance]] $pin $loads $buffers $sinks]
  }
  return [lsort -index 0 $rows]
}

# Pick the named broadcasts and the largest buffer trees, largest first
proc pick_broadcasts {rows count} {
  set picked {}
  set rank 0
  foreach row [lsort -integer -decreasing -index 4 $rows] {
    set group [broadcast_group [lindex $row 0]]
    if {$group eq "" && $rank < $count} {
      set group "tree size"
    }
    if {$group ne ""} {
      lappend picked [linsert $row end $group]
    }
    incr rank
  }
  return $picked
}

# Worst setup slack through a pin in ps, and the endpoint of that path
# report_checks gives one path per path group. A pin with no constrained
# path gives an empty slack.
proc slack_through {pin} {
  sta::redirect_string_begin
  report_checks -through $pin -path_delay max -format end
  set report [sta::redirect_string_end]
  set slack ""
  set endpoint ""
  foreach line [split $report \n] {
    if {[regexp {^(\S+) \(\S+\)\s+-?[\d.]+\s+-?[\d.]+\s+(-?[\d.]+) \((MET|VIOLATED)\)$} $line -> end value]} {
      if {$slack eq "" || $value < $slack} {
        set slack $value
        set endpoint $end
      }
    }
  }
  if {$slack eq "" && ![string match "*No paths found*" $report]} {
    error "cannot read the paths through [get_full_name $pin]:\n$report"
  }
  return [list $slack $endpoint]
}

proc format_slack {slack} {
  if {$slack eq ""} {
    return none
  }
  return [format %+.1f $slack]
}

proc literal {text} {
  if {$text eq ""} {
    return none
  }
  return "``$text``"
}

# Lay out a simple reStructuredText table
proc rst_table {header rows} {
  set widths [lmap cell $header {string length $cell}]
  foreach row $rows {
    set column 0
    foreach cell $row {
      lset widths $column [expr {max([lindex $widths $column], [string length $cell])}]
      incr column
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set lines [list $rule]
  foreach row [linsert $rows 0 $header] {
    set cells {}
    foreach cell $row width $widths {
      lappend cells [format %-*s $width $cell]
    }
    lappend lines [string trimright [join $cells "  "]]
    if {[llength $lines] == 2} {
      lappend lines $rule
    }
  }
  lappend lines $rule
  return [join $lines \n]
}

proc count_of {number singular plural} {
  return "[digits $number] [expr {$number == 1 ? $singular : $plural}]"
}

proc digits {number} {
  return [regsub -all {\d(?=(\d{3})+$)} $number {&,}]
}

# Wrap a paragraph at 76 columns
proc wrap {text} {
  set lines {}
  set line ""
  foreach word [split $text] {
    if {$line ne "" && [string length "$line $word"] > 76} {
      lappend lines $line
      set line $word
    } else {
      set line [string trimleft "$line $word"]
    }
  }
  lappend lines $line
  return [join $lines \n]
}

# Write a record to each of its paths
proc write_record {paths text} {
  foreach path $paths {
    file mkdir [file dirname $path]
    set file [open $path w]
    puts -nonewline $file $text
    close $file
    puts "Wrote $path"
  }
}
