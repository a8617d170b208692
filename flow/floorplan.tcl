# tdec outline

source [file join [file dirname [info script]] scan_swap.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measure the scan-replaced cells and the macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size the core for the starting utilization and aspect ratio
# The macro columns are two macros high plus about 20 um above and below,
# which sets the least core height.
set utilization $::env(TDEC_START_UTILIZATION)
set aspect $::env(TDEC_ASPECT)
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set height [expr {sqrt($core_area / $aspect)}]
set min_height [expr {2 * 42.0 + 2 * 20.0}]
if {$height < $min_height} {
  utl::warn FLW 902 "core height [format %.1f $height] um is below the macro columns' $min_height um"
  set height $min_height
}
set width [expr {$core_area / $height}]

# Snap to sites and rows
set site_width 0.054
set row_height 0.270
set width [expr {ceil($width / $site_width) * $site_width}]
set height [expr {ceil($height / $row_height) * $row_height}]

# Take the core fixed at RTL freeze, once it is set
if {[info exists ::env(TDEC_CORE_SIZE)]} {
  lassign $::env(TDEC_CORE_SIZE) width height
}

# Keep a margin of four rows, which is also a whole number of sites
set margin [expr {4 * $row_height}]
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
puts [format "Outline: cells %.0f um2, macros %.0f um2, core %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $width $height [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]

# Rebuild rows and tracks on the new outline
initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]] \
  -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)
