# SRAM pin-edge keep-outs

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set depth [expr {round(5.0 * $dbu)}]

# Find the strip in front of each macro's pin edge
# fakeram pins sit on the left edge, so a mirrored macro faces east.
set strips {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    lappend strips [list [$box xMax] [$box yMin] [expr {[$box xMax] + $depth}] [$box yMax]]
  } else {
    lappend strips [list [expr {[$box xMin] - $depth}] [$box yMin] [$box xMin] [$box yMax]]
  }
}

# Collect the taps and end caps in each row
set fixed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    continue
  }
  set box [$inst getBBox]
  dict lappend fixed [$box yMin] [list [$box xMin] [$box xMax]]
}

# Block each row's share of the strips, around the fixed cells
# The detailed placer rejects a fixed cell that lies under a blockage, so
# the blockages are cut around the taps and end caps row by row.
set count 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set y0 [$row_box yMin]
  set y1 [$row_box yMax]
  set cells [expr {[dict exists $fixed $y0] ? [lsort -integer -index 0 [dict get $fixed $y0]] : {}}]
  foreach strip $strips {
    lassign $strip sx0 sy0 sx1 sy1
    if {$y1 <= $sy0 || $y0 >= $sy1} {
      continue
    }
    set x0 [expr {max($sx0, [$row_box xMin])}]
    set x1 [expr {min($sx1, [$row_box xMax])}]
    foreach cell $cells {
      lassign $cell cx0 cx1
      if {$cx1 <= $x0 || $cx0 >= $x1} {
        continue
      }
      if {$cx0 > $x0} {
        odb::dbBlockage_create $block $x0 $y0 $cx0 $y1
        incr count
      }
      set x0 [expr {max($x0, $cx1)}]
    }
    if {$x1 > $x0} {
      odb::dbBlockage_create $block $x0 $y0 $x1 $y1
      incr count
    }
  }
}
puts "Keep-out: $count blockages in front of [llength $strips] SRAM pin edges"
