# Delay chain trim

# The tree builder balances the ungated branches of clk against the gated
# ones with chains of delay buffers, and overshot by about 100 ps (run r09:
# the ungated registers 730 ps at the slow corner, the gated ones 620 to
# 650 ps, a 20-stage chain on one branch). Those chains toggle while the
# decoder idles, and the overshoot costs hold and port skew. Each chain
# loses as many stages from its end as its registers arrive late against
# the mean of all clk registers.

set trim_block [ord::get_db_block]

# Take one buffer out of a clock net, its loads moving to its input net.
# remove_buffers is not used, since a name that it does not find makes it
# strip every buffer of the design.
proc bypass_buffer {inst} {
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst getFirstOutput] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}

proc trim_is_register {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match DFF* $master] || [string match SDF* $master]}]
}

# Collect the register clock pins below a net, through buffers and gates
proc trim_sinks {net} {
  set sinks {}
  set nets [list $net]
  set seen {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[trim_is_register $inst]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend sinks [$iterm getName]
        }
        continue
      }
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match ICG* $master]} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $sinks
}

proc trim_mean {pin_names} {
  set sum 0.0
  set count 0
  foreach name $pin_names {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  if {$count == 0} {
    return ""
  }
  if {$count < [llength $pin_names]} {
    utl::error FLW 941 "[expr {[llength $pin_names] - $count}] clock pins not found in the timing graph"
  }
  return [expr {$sum / $count}]
}

# Mean arrival of every clk register
set clk_sinks [trim_sinks [[$trim_block findBTerm clk] getNet]]
set clk_mean [trim_mean $clk_sinks]
puts [format "Chain trim: %d clk registers, mean arrival %.1f ps" [llength $clk_sinks] $clk_mean]

# Find the delay chains of clk, each from its last stage back to its first
set chains {}
foreach inst [$trim_block getInsts] {
  set name [$inst getName]
  if {![string match *delaybuf_*_clk $name] || [string match *_axil_clk $name]} {
    continue
  }
  set output_net [[$inst getFirstOutput] getNet]
  set last 1
  foreach iterm [$output_net getITerms] {
    if {[$iterm isInputSignal] && [string match *delaybuf_* [[$iterm getInst] getName]]} {
      set last 0
    }
  }
  if {!$last} {
    continue
  }
  set chain [list $inst]
  set stage $inst
  while 1 {
    set input_net [[$stage findITerm A] getNet]
    set driver [$input_net getFirstOutput]
    if {$driver eq "NULL" || ![string match *delaybuf_* [[$driver getInst] getName]]} {
      break
    }
    if {[llength [$input_net getITerms]] != 2} {
      break
    }
    set stage [$driver getInst]
    set chain [linsert $chain 0 $stage]
  }
  lappend chains $chain
}

# Take the late stages off each chain
set trimmed {}
foreach chain $chains {
  set first [lindex $chain 0]
  set last [lindex $chain end]
  set length [llength $chain]
  set sinks [trim_sinks [[$last getFirstOutput] getNet]]
  set sink_mean [trim_mean $sinks]
  if {$sink_mean eq ""} {
    continue
  }
  set chain_in [get_property [get_pins [$first getName]/A] arrival_max_rise]
  set chain_out [get_property [get_pins [$last getName]/Y] arrival_max_rise]
  set stage_delay [expr {($chain_out - $chain_in) / $length}]
  set late [expr {$sink_mean - $clk_mean}]
  set count [expr {int(floor($late / $stage_delay))}]
  set count [expr {min(max($count, 0), $length)}]
  puts [format "Chain trim: %s, %d stages of %.1f ps, %d registers %.1f ps late, %d stages taken off" \
    [$first getName] $length $stage_delay [llength $sinks] $late $count]
  if {$count > 0} {
    lappend trimmed {*}[lrange $chain end-[expr {$count - 1}] end]
  }
}
foreach inst $trimmed {
  bypass_buffer $inst
}
estimate_parasitics -placement
puts [format "Chain trim: %d stages removed, clk registers now %.1f ps mean" \
  [llength $trimmed] [trim_mean $clk_sinks]]
