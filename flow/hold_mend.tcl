# Hold mend

# Put a delay cell on the pin of each endpoint that still misses hold, for up
# to four rounds. repair_timing -hold can stick on one endpoint and add a
# buffer an iteration without moving it (runs r10 to r12), so what it leaves
# is mended here. The slowest cell that the setup slack at the pin can carry
# is taken. Endpoints are read from the report, since the path objects of
# find_timing_paths crashed the timer once a repair had run. With a margin
# and a list of start points or end pins, only those paths are mended, up to
# the margin.
proc mend_hold {label prefix {margin 0} {starts {}} {ends {}}} {
  set count 0
  for {set round 0} {$round < 4} {incr round} {
    set missing {}
    sta::redirect_string_begin
    set only {}
    if {[llength $starts]} {
      lappend only -from $starts
    }
    if {[llength $ends]} {
      lappend only -to $ends
    }
    report_checks -path_delay min -corner fast -slack_max $margin -group_path_count 500 \
      -endpoint_path_count 1 -format end {*}$only
    set report [sta::redirect_string_end]
    foreach line [split $report \n] {
      if {![regexp {^(\S+/\S+) \(\S+\)\s+\S+\s+\S+\s+(-?\S+) \((VIOLATED|MET)\)} $line -> name slack]} {
        continue
      }
      set setup_room [get_property [get_pins $name] slack_max]
      if {![string is double -strict $setup_room]} {
        continue
      }
      foreach {room cell} {80.0 HB2xp67_ASAP7_75t_R 40.0 HB1xp67_ASAP7_75t_R 25.0 BUFx2_ASAP7_75t_R} {
        if {$setup_room >= $room} {
          lappend missing [list $name $cell]
          break
        }
      }
    }

    # Insert only after every path is read, since an insertion ends them
    foreach item $missing {
      lassign $item name cell
      insert_buffer -buffer_cell $cell -load_pins [get_pins $name] \
        -buffer_name ${prefix}_hold_delay_$count -net_name ${prefix}_hold_delay_net_$count
      incr count
    }
    puts "$label: round $round put delay cells on [llength $missing] hold endpoints"
    if {[llength $missing] == 0} {
      break
    }
  }
  return $count
}
