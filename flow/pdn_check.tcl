# Power grid tracks and connectivity

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m7 [$tech findLayer M7]
set dbu [$block getDbUnitsPerMicron]

# Count the M7 signal tracks that the straps cover
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] eq $m7} {
        lappend straps [list [$wire xMin] [$wire xMax]]
      }
    }
  }
}
set tracks [[$block findTrackGrid $m7] getGridX]
set spacing [$m7 getSpacing]
set half_width [expr {[$m7 getWidth] / 2}]
set covered 0
foreach x $tracks {
  foreach strap [lsort -unique $straps] {
    lassign $strap x0 x1
    if {$x > $x0 - $spacing - $half_width && $x < $x1 + $spacing + $half_width} {
      incr covered
      break
    }
  }
}
puts [format "Power grid: %d M7 straps cover %d of %d M7 tracks (%.1f%%)" \
  [llength [lsort -unique $straps]] $covered [llength $tracks] [expr {100.0 * $covered / [llength $tracks]}]]

# Check every supply net
source [file join [file dirname [info script]] layer_rc.tcl]
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
