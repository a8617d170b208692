# Port register arrivals

set ::port_band 50.0

# Load the clock arrival procedures that the SDC sources, since a stage that
# reads the written SDC has none
if {[info commands ::clock_arrival::active_edge] eq ""} {
  source /opt/signoff/sdc.tcl
}

# Find the clk registers that a port path starts or ends at
# scan_en is left out. It reaches every scan flop and clock gate, and
# sign-off times it only in the shift mode, where its band around the mean
# arrival is 5% of the 10 ns period (500 ps) and not the functional 50 ps.
proc port_register_clock_pins {} {
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk axil_clk scan_en}} {
      lappend inputs $port
    }
  }
  set cells {}
  # Ports among the ends have no cell and are skipped
  set ends [concat [get_fanout -from $inputs -endpoints_only -flat] \
                   [get_fanin -to [all_outputs] -startpoints_only -flat]]
  foreach pin $ends {
    if {![catch {get_cells -quiet -of_objects $pin} cell] && $cell ne ""} {
      dict set cells [get_full_name $cell] 1
    }
  }
  set clock_pins {}
  foreach name [dict keys $cells] {
    set cell [get_cells $name]
    if {![string match DFF* [get_property $cell ref_name]] && ![string match SDF* [get_property $cell ref_name]]} {
      continue
    }
    set clock_pin [get_pins $name/CLK]
    set clock_names [lmap clock [get_property $clock_pin clocks] {get_property $clock full_name}]
    if {$clock_names eq {clk}} {
      lappend clock_pins $clock_pin
    }
  }
  return $clock_pins
}

proc port_arrivals {clock_pins {corner slow}} {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach pin $clock_pins {
    set vertex [lindex [$pin vertices] 0]
    set times [::clock_arrival::at_vertex $vertex [::clock_arrival::active_edge $vertex]]
    dict set arrivals [get_full_name $pin] [expr {[dict get $times clk $corner] * 1e12}]
  }
  return $arrivals
}

proc port_report {label arrivals {corner slow}} {
  set mean [mean_clock_arrival clk $corner]
  set values [dict values $arrivals]
  set over 0
  foreach value $values {
    if {abs($value - $mean) > $::port_band} {
      incr over
    }
  }
  puts [format "Port balance %s, %s corner: %d registers, %+.1f to %+.1f ps from the mean of all registers (%.1f ps), %d more than %.0f ps from it" \
    $label $corner [llength $values] [expr {[tcl::mathfunc::min {*}$values] - $mean}] \
    [expr {[tcl::mathfunc::max {*}$values] - $mean}] $mean $over $::port_band]

  # Name the three latest and the three earliest
  set ranked [lsort -real -stride 2 -index 1 $arrivals]
  foreach {name arrival} [concat [lrange $ranked 0 5] [lrange $ranked end-5 end]] {
    puts [format "  %+.1f ps %s" [expr {$arrival - $mean}] $name]
  }
}

# Group the registers outside a band around the mean by their leaf net
proc port_groups {arrivals low high} {
  set groups {}
  dict for {name arrival} $arrivals {
    if {$arrival >= $low && $arrival <= $high} {
      continue
    }
    set net_name [get_full_name [get_nets -of_objects [get_pins $name]]]
    dict lappend groups $net_name [list $name $arrival]
  }
  return $groups
}
