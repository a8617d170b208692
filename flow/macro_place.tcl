# tdec macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# Units in each band between the macro columns, from west to east
set bands {
  {u_loader}
  {u_inner u_gather_inner u_prefetch u_perm_pi2_rd u_qpp_pi2}
  {u_middle u_gather_middle_m u_gather_middle_a u_perm_pi2_wr u_perm_pi1_rd u_qpp_pi1 u_seq u_counters u_regs}
  {u_outer u_gather_outer_c0 u_gather_outer_c1 u_gather_outer_decision u_perm_pi1_wr u_reorder}
}

# Measure the cell area of each band
set band_areas {0.0 0.0 0.0 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set unit [lindex [split [$inst getName] /] 0]
  for {set i 0} {$i < 4} {incr i} {
    if {$unit in [lindex $bands $i]} {
      set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      lset band_areas $i [expr {[lindex $band_areas $i] + $area}]
      break
    }
  }
}
set band_total [tcl::mathop::+ {*}$band_areas]
if {$band_total == 0.0} {
  utl::error FLW 910 "no cells found under the unit instances"
}

# Find each macro by its unit instance
proc find_macro {block pattern} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  utl::error FLW 911 "no macro matches $pattern"
}

set chan_0 [find_macro $block u_chan_0/*]
set chan_1 [find_macro $block u_chan_1/*]
set m2i_even [find_macro $block u_mem_m2i_even/*]
set m2i_odd [find_macro $block u_mem_m2i_odd/*]
set i2m_even [find_macro $block u_mem_i2m_even/*]
set i2m_odd [find_macro $block u_mem_i2m_odd/*]
set o2m_even [find_macro $block u_mem_o2m_even/*]
set o2m_odd [find_macro $block u_mem_o2m_odd/*]
set m2o_even [find_macro $block u_mem_m2o_even/*]
set m2o_odd [find_macro $block u_mem_m2o_odd/*]

set chan_width [expr {double([[$chan_0 getMaster] getWidth]) / $dbu}]
set bank_width [expr {double([[$m2i_even getMaster] getWidth]) / $dbu}]
set macro_height [expr {double([[$chan_0 getMaster] getHeight]) / $dbu}]

# Share the logic width among the bands by their cell area
# Every band stays at least 16 um wide, so its rows are long enough for taps.
set logic_width [expr {$core_x1 - $core_x0 - $chan_width - 4 * $bank_width}]
set min_band 16.0
set spare [expr {$logic_width - 4 * $min_band}]
set band_widths [lmap area $band_areas {expr {$min_band + $spare * $area / $band_total}}]
puts "Macro placement: band widths [lmap width $band_widths {format %.1f $width}] um"

# Centre the macro columns vertically
# The two macros of a column stand 2.16 um apart. Abutted, their M4 supply
# pins met at the join and left the router spacing violations it never
# cleared (run r09).
set stack_gap 2.16
set column_y [expr {$core_y0 + ($core_y1 - $core_y0 - 2 * $macro_height - $stack_gap) / 2}]
set upper_y [expr {$column_y + $macro_height + $stack_gap}]

# Column positions
set chan_x [expr {$core_x0 + [lindex $band_widths 0]}]
set pi2_x [expr {$chan_x + $chan_width + [lindex $band_widths 1]}]
set pi1_x [expr {$pi2_x + 2 * $bank_width + [lindex $band_widths 2]}]

# Channel column, pins east toward the inner array
place_macro -macro_name [$chan_0 getName] -location [list $chan_x $column_y] -orientation MY
place_macro -macro_name [$chan_1 getName] -location [list $chan_x $upper_y] -orientation MY

# pi2 block: m2i pins west toward the inner array, i2m pins east toward the middle array
place_macro -macro_name [$m2i_even getName] -location [list $pi2_x $column_y] -orientation R0
place_macro -macro_name [$m2i_odd getName] -location [list $pi2_x $upper_y] -orientation R0
place_macro -macro_name [$i2m_even getName] -location [list [expr {$pi2_x + $bank_width}] $column_y] -orientation MY
place_macro -macro_name [$i2m_odd getName] -location [list [expr {$pi2_x + $bank_width}] $upper_y] -orientation MY

# pi1 block: o2m pins west toward the middle array, m2o pins east toward the outer array
place_macro -macro_name [$o2m_even getName] -location [list $pi1_x $column_y] -orientation R0
place_macro -macro_name [$o2m_odd getName] -location [list $pi1_x $upper_y] -orientation R0
place_macro -macro_name [$m2o_even getName] -location [list [expr {$pi1_x + $bank_width}] $column_y] -orientation MY
place_macro -macro_name [$m2o_odd getName] -location [list [expr {$pi1_x + $bank_width}] $upper_y] -orientation MY
