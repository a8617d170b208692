# Port register balance

# Sign-off holds the clock arrival of every clk register on a port path
# within 50 ps of their mean. The tree builder left the gated stream
# registers and the scan chain ends about 100 ps ahead of the ungated
# registers (run r09, 104 of 258 over). Each early register gets delay
# cells on a branch of its own below its leaf buffer, so that it arrives
# within a band below the latest one. Only gated or scan registers are
# early here, so the added cells do not toggle while the decoder idles.

set ::port_band 50.0
set port_stage_cell BUFx2_ASAP7_75t_L

# Find the clk registers that a port path starts or ends at
# scan_en is left out, since sign-off holds it constant in each mode.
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

proc port_arrivals {clock_pins} {
  set arrivals {}
  foreach pin $clock_pins {
    dict set arrivals [get_full_name $pin] [get_property $pin arrival_max_rise]
  }
  return $arrivals
}

proc port_report {label arrivals} {
  set values [dict values $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set over 0
  foreach value $values {
    if {abs($value - $mean) > $::port_band} {
      incr over
    }
  }
  puts [format "Port balance %s: %d registers, %.1f to %.1f ps, mean %.1f ps, %d more than %.0f ps from it" \
    $label [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean $over $::port_band]
}

set port_pins [port_register_clock_pins]
if {[llength $port_pins] == 0} {
  utl::error FLW 940 "no port registers found on clk"
}
set port_stage_delay 20.0
set port_stages 0
set arrivals [port_arrivals $port_pins]
port_report "before" $arrivals

# Give each early group on a leaf net one delay chain
for {set round 0} {$round < 3} {incr round} {
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set target [expr {$latest - 0.6 * $::port_band}]
  set groups {}
  dict for {name arrival} $arrivals {
    set short [expr {$target - $arrival}]
    if {$short < 0.5 * $port_stage_delay} {
      continue
    }
    set net_name [get_full_name [get_nets -of_objects [get_pins $name]]]
    dict lappend groups $net_name [list $name $short]
  }
  if {[dict size $groups] == 0} {
    break
  }
  set inserted 0
  dict for {net_name members} $groups {
    set shortest [tcl::mathfunc::min {*}[lmap member $members {lindex $member 1}]]
    set count [expr {int(floor($shortest / $port_stage_delay + 0.5))}]
    set first [lindex $members 0 0]
    set pins [lmap member $members {get_pins [lindex $member 0]}]
    for {set i 0} {$i < $count} {incr i} {
      set net [get_full_name [get_nets -of_objects [get_pins $first]]]
      insert_buffer -buffer_cell $port_stage_cell -net $net -load_pins $pins \
        -buffer_name port_delay_$port_stages -net_name port_delay_net_$port_stages
      incr port_stages
      incr inserted
    }
  }
  estimate_parasitics -placement
  set arrivals [port_arrivals $port_pins]
  port_report "round $round, $inserted cells" $arrivals
  if {$inserted == 0} {
    break
  }
}
